.. ============================================================================
.. signoff_4.rst
.. Whole rebuild with two columns of cuts at the macros
.. ============================================================================

=====================================================================
Run signoff_4: rebuild with two columns of cuts at the macros
=====================================================================

1. Change
=========

``make signoff FLOW_VARIANT=signoff4 FLOW_CORES=7`` from an empty variant
folder. The flow is that of commit be507cb: against run signoff_3 the macro
grid's stacks have two columns of cuts in place of four. The sign-off
command ran at commit e54ea2a, whose bench adds a wrong-depth check to the
``axil`` run; the flow reads no bench file. Synthesis to GDS took 80
minutes, 35 of them in detailed routing and 18 in the ECO stage.

2. Flow
=======

.. code-block:: text

   global route  M2 32.98%  M3 35.02%  M4 20.57%  M5 16.19%  M6 6.67%  M7 0.80%  overflow 0
   cts           clk registers 276.2 to 303.1 ps, mean 288.0 ps (SS, placement estimate)
   detailed route  Number of violations = 0
   eco: routed  setup     10.1 ps (0 failing)  hold      4.7 ps (0 failing)
   eco: 4 nets to route again
   eco: eco     setup      9.0 ps (0 failing)  hold      4.9 ps (0 failing)

The grid change moved placement, since the macro stacks block fewer
tracks. The ECO stage repaired hold up to its 5 ps margin and its route
ran clean at the first attempt.

3. Sign-off
===========

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 30 pins over; worst _46687_/B2 0.3404 ns (at most 0.32), _46773_/A1 0.3403 ns (at most 0.32)
                      (and TT, FF and shift alike, 28 to 32 pins)
   FAIL  ir           fail drop/VDD: 3.1557 % (at most 3), 19.9 mV at u_window.lanes[7].u_bin_lane.u_prob_state_ram.u_regfile (176.18, 16.08)
                      fail drop/VSS: 3.0546 % (at most 3), 19.2 mV at u_window.lanes[4].u_bin_lane.u_prob_state_ram.u_regfile (92.324, 16.08)
   FAIL  drc          fail pending/rule/M7.W.2: nothing fails under the pending row ocd_engine:drc:rule/M7.W.2: remove the row
   OPEN  goals        fail bench_cycles_per_node: 8.0179 (at most 8)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL ocd_engine (not signed off): 25 passed; failed: ir, drc, electrical; open: goals

The failures fall into three classes.

* Design, power grid. Two columns of cuts clear M7.W.2, and the drc row
  is removed. The drop is back to run signoff_1's figures to the last
  digit (3.1557% and 3.0546%), although the straps are 1.2 um wide here
  and 0.8 um there. The drop at the register files is therefore set by the
  stacks between their M4 bars and the straps, and four columns (signoff_3,
  2.34%) halved it. More cuts are needed without a landing on M7 wider than
  640 nm: a tighter column pitch, or more stacks on each bar.
* Design, data slew. The net ``net7939`` of placement buffer
  ``place7941`` (``BUFx6f_ASAP7_75t_L``) has 71 loads and reaches 340 ps
  at its far pins against Liberty's 320 ps. Placement repair sized it, and
  neither the tree step's nor the ECO's repair of timing repairs slew.
* Project, pending row. The drc row must go, and is removed.

The worst slacks, from the command's figures, are given below (ps).

====== ====== ========= ========
Mode   Corner Setup     Hold
====== ====== ========= ========
func   SS     +10.2     +10.1
func   TT     +188.0    +11.9
func   FF     +276.0    +4.9
shift  SS     +1,118.7  +11.1
shift  FF     +1,149.1  +4.9
====== ====== ========= ========

4. Project checks
=================

The project checks ran on ``6_final.odb`` with the flow's extracted SPEF.

======================================== ====================== ========== ======
Check                                    Measured               Limit      Result
======================================== ====================== ========== ======
Insertion delay, SS / FF                 306.3 / 192.4          350        pass
Skew with macro pins, SS / FF            43.7 / 34.4            80         pass
Worst port register from its clock mean  13.4                   30         pass
Clock-tree pin slew, SS / TT / FF        98.0 / 83.2 / 80.1     60         fail
Hold buffers, share of cell area         5.13%                  under 10%  pass
SLVT share of cells                      14.37%                 25%        pass
Utilization at the floorplan             52.71%                 53 +- 1    pass
Scan flush, 8 chains                     no miss                no miss    pass
Four-state reset check                   pass                              pass
======================================== ====================== ========== ======

The clock-tree slew fails at the output of the AXI tree's first buffer,
``clkbuf_0_axi_clk``, and at the 24 inputs that it drives (25 pins at SS):
16 of the builder's level-4 buffers and 8 copies that the split hung beside
them. The split rule of commit 53e705d copied no buffer fed by the divider
gate, so that first net could not be split in turn (section 5).



5. After the run
================

Probe cts19 (``runs/cts_probes.rst``) ran the tree step on this run's
placement with the split rule also copying the buffer that the divider gate
feeds. In the placement estimate the pins over 60 ps fell from 33 to 11, but
the gate's output then drives four buffers: its slew rose to 114.8 ps and
the copies' inputs to 150.9 ps. The rule was not kept. A stronger gate, or a
buffer between the gate and the AXI tree, is the next attempt.

6. Not checked
==============

The hand-off views were written but not read into a test top. The DRC deck
ran on 61 of the die's 304 windows.

.. image:: signoff_4.png

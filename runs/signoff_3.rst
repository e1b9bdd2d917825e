.. ============================================================================
.. signoff_3.rst
.. Whole rebuild with the clock slew repair and the ECO retry
.. ============================================================================

=====================================================================
Run signoff_3: rebuild with the clock slew repair and the ECO retry
=====================================================================

1. Change
=========

``make signoff FLOW_VARIANT=signoff3 FLOW_CORES=7`` from an empty variant
folder, at commit 4b3e2a1. Against run signoff_2 (commit e0cb8cd) the tree
step splits slow tree nets between their drivers and copies beside them,
keeps macro buffers off slow tree pins, and uses BUFx24 for paired macro
pins and BUFx12f taps (``runs/cts_probes.rst``); the ECO stage routes again
when its detailed route stops on DRT-1231. The RTL, the outline and the
grid are those of signoff_2 (M9 straps 1.2 um wide, up to four columns of
cuts at the macros). Synthesis to GDS took 92 minutes, 39 of them in
detailed routing and 25 in the ECO stage; the sign-off command took 12
minutes.

2. Flow
=======

.. code-block:: text

   global route  M2 32.99%  M3 35.08%  M4 20.70%  M5 16.32%  M6 6.49%  M7 0.92%  overflow 0
   cts           tree round 1 to 4: 31, 29, 16, 6 nets split; macro round 1 to 3: 9, 2, 3
                 4,641 hold buffers (margin 15 ps), 4 balance buffers, 1 trunk repeater
                 clk registers 276.1 to 299.3 ps, mean 287.2 ps (SS, placement estimate)
   detailed route  Number of violations = 0
   eco: routed  setup      2.3 ps (0 failing)  hold     -0.3 ps (1 failing)
   eco: 4 nets to route again
   [ERROR DRT-1231] Pin u_window.lanes\[1\].pattern\[2\]\[0\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped at u_window.lanes\[1\].pattern\[2\]\[0\]$_DFF_P_/SE; net scan_enable_0_308 is routed again
   eco: eco     setup      2.3 ps (0 failing)  hold      1.8 ps (0 failing)

The tree step gave the same figures as probe cts18 on signoff_2's
placement, since placement is unchanged. The ECO's retry was needed again:
its first detailed route stopped on an untouched scan-enable pin, and the
second routed clean.

3. Sign-off
===========

.. code-block:: text

   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row ocd_engine:electrical:port_buffers: remove the row
   FAIL  drc          fail rule/M7.W.2: 179 of 'Max. horizontal width of M7 : 640nm' at (88.66, 28.37) in ocd_engine,
                      (93.88, 28.37) in ocd_engine, (91.18, 29.14) in ocd_engine and 176 more; stock blocks have none
   FAIL  ir           fail pending/*: nothing fails under the pending row ocd_engine:ir: remove the row
   OPEN  goals        fail bench_cycles_per_node: 8.0179 (at most 8)
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL ocd_engine (not signed off): 25 passed; failed: ir, drc, electrical; open: goals

The failures fall into two classes.

* Project, pending rows. The drop is now 2.34% on VDD and 2.29% on VSS
  (14.8 mV), under the 3% limit, and every scan port has its buffer, so
  the rows for both misses of signoff_1 must go. They are removed.
* Design, power grid. The four-column via stacks from the macros' M4 bars
  to the M9 straps land 1.07 um wide on M7 (``via6_7_1200_96_1_4_340_80``,
  from 90.643 to 91.717 um), over the deck's 640 nm limit on M7's
  horizontal width. Two columns land 0.39 um wide, as in run signoff_1,
  whose drc passed. The grid is back to two columns (commit be507cb), not
  yet confirmed by sign-off.

The worst slacks, from the command's figures, are given below (ps).

====== ====== ========= ========
Mode   Corner Setup     Hold
====== ====== ========= ========
func   SS     +6.1      +7.1
func   TT     +162.4    +6.0
func   FF     +247.8    +3.3
shift  SS     +1,121.3  +6.1
shift  FF     +1,150.6  +3.2
====== ====== ========= ========

The worst setup path runs from the input ``occ_ready`` to
``u_output.entry_data[169]``, within its port budget. The worst hold path
runs from ``scan_in[2]`` to the first flop of chain 2,
``u_atlas.summary[1][772]`` (+3.2 ps in shift at FF): the chains are cut
from one serpentine walk over the die, so a chain's first flop can lie far
from its port, and the long wire's slew raises the flop's hold time.

4. Project checks
=================

The project checks ran on ``6_final.odb`` with the flow's extracted SPEF.

======================================== ====================== ========== ======
Check                                    Measured               Limit      Result
======================================== ====================== ========== ======
Insertion delay, SS / FF                 300.5 / 192.2          350        pass
Skew with macro pins, SS / FF            49.5 / 34.9            80         pass
Worst port register from its clock mean  11.3                   30         pass
Clock-tree pin slew, SS / TT / FF        54.6 / 44.8 / 43.0     60         pass
Hold buffers, share of cell area         4.82% (4,727)          under 10%  pass
SLVT share of cells                      14.44%                 25%        pass
Utilization at the floorplan             52.71%                 53 +- 1    pass
Scan flush, 8 chains                     no miss                no miss    pass
Four-state reset check                   pass                              pass
======================================== ====================== ========== ======

.. code-block:: text

   func SS: 7197 flop and 40 macro clock pins, parasitics extracted (6_final.spef)
     latest     300.5 ps  u_window.lanes[7].u_bin_lane.u_prob_state_ram.u_regfile/wclk  PASS
   func SS: skew 49.5 ps  PASS
     flops      7197 pins, 258.0 to 292.4 ps
     macros       40 pins, 251.0 to 300.5 ps
   func SS: 9150 pins, worst 54.6 ps at clkbuf_0_axi_clk/A (BUFx12f_ASAP7_75t_L), limit 60 ps, 0 over  PASS
   func TT: 9150 pins, worst 44.8 ps at clkbuf_macro_23/A (BUFx8_ASAP7_75t_L), limit 60 ps, 0 over  PASS

Against run signoff_1 the insertion delay fell from 325.9 to 300.5 ps at
SS, within the plan's build target of 310 ps, the skew from 75.8 to
49.5 ps, and the worst tree pin slew from 122.2 to 54.6 ps. The sign-off
command's own clock checks passed (register pin slew 25.6 ps at TT, port
skew 18.0 ps).

5. Not checked
==============

The hand-off views were written but not read into a test top. The scan
flush and the four-state check ran as the project's own scripts, not in
the sign-off command. The DRC deck ran on 61 of the die's 304 windows, as
the command chooses them.

.. image:: signoff_3.png
.. image:: signoff_3_clock.png

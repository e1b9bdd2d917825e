.. ============================================================================
.. signoff_14.rst
.. Closing run of release 1.2
.. ============================================================================

=====================================================
Run signoff_14: closing run of release 1.2
=====================================================

1. Changes
==========

Run signoff_14 is one ``make signoff FLOW_VARIANT=signoff14
FLOW_CORES=12`` in a clean clone of commit 1e455e8. Against run signoff_13
it moves each macro pin buffer beside its pin, so that the gate at the
macro's inner end drives the run along the macro into the buffer's input,
and ``tb/models`` gains the ``ICGx5`` model for the scan flush. It took 73
minutes from synthesis to GDS on 12 threads and 25 minutes more for the
sign-off command, the project checks, the scan flush and the four-state
check, with the hand-off views after them.

2. Tool lines
=============

.. code-block:: text

   cts_finish: 15 macros behind a tap buffer, 9 direct
   cts_finish: 6 balance buffers ahead of the divider gate (at least 1), AXI mean -9.7 ps (SS) and 4.5 ps (FF) ahead of clk
   Total          3343097        686976           20.55%             0 /  0 /  0
   eco: routed  setup      4.3 ps (0 failing)  hold     -7.5 ps (29 failing)
   eco: eco     setup      4.4 ps (0 failing)  hold      5.7 ps (0 failing)
   clock_insertion_ps SS 306.6 limit 350 PASS
   clock_skew_ps SS 46.8 limit 80 PASS
   clock_slew_ps func SS 50.4 limit 60 over 0 PASS
   SCAN FLUSH PASS (43 s)

In the clone's own sign-off run the command failed its goals and record
groups only, because commit 1e455e8 still listed the power goal in
``signoff/pending`` and ``runs/signoff.csv`` held release 1.1's power and
synthesis cell count. With the row removed, ``--record`` on this run's
database re-recorded ``runs/signoff.csv``, and ``--release`` gave the
verdict of section 5. The worst paths of the sign-off command are listed
below.

.. code-block:: text

   setup/func/SS   +8.3 ps   occ_ready to u_regs.activity_count[3][16]$_SDFFCE_PN0P_/D
   hold/func/FF   +10.5 ps   bs_tdata[59] to u_frontend.beat_data[59]$_SDFFE_PP0P_/D
   hold/shift/FF  +10.5 ps   bs_tdata[59] to u_frontend.beat_data[59]$_SDFFE_PP0P_/D

3. Results
==========

The results of release 1.1 and of this run are listed below, at SS unless
the row says otherwise.

=========================================== ================ ================
Figure                                      signoff_12       signoff_14
=========================================== ================ ================
power, sustained workload (mW)              145.76           67.80
macros, 1.5 mW per macro included (mW)      131.08           53.40
clock network (mW)                          5.73             5.31
worst setup, func (ps)                      +15.7            +8.3
worst hold, func FF / shift FF (ps)         +9.2 / +8.9      +10.5 / +10.5
insertion, SS / FF (ps)                     311.9 / 187.6    306.6 / 187.3
skew with macro pins, SS / FF (ps)          54.4 / 26.6      46.8 / 25.2
worst tree pin slew, SS / TT / FF (ps)      51.4/48.0/46.6   50.4/47.4/48.0
macro pin midpoints from clk flops, SS (ps) -17.1 to +17.7   -7.9 to +20.6
port registers from their mean (ps)         12.0             14.1
hold buffers (% of cell area)               4.39             4.45
SLVT share (% of cells)                     10.53            14.38
static drop, worst rail (%)                 1.21             0.55
synthesis cells                             51,219           53,369
placed cells, cell area (um2)               52,428, 7,269    53,546, 7,310
=========================================== ================ ================

The macro pin row is the offset range of the clock arrival table, written
by ``scripts/clock_checks.py`` (``make clock-arrival-table``, part of ``make
checks``) in both runs. Each of the 40 macro clock pins is taken at the
midpoint of its early and late arrival with extracted parasitics, less the
mean midpoint of the ``clk`` flops (7,243 flops at 254.6 ps in this run).
Macro pins are left out of that mean.

The latest sink is an AXI reset synchronizer register at 306.6 ps, within
the plan's 310 ps build target. The power figure rests on the macros'
typical views and their clock-pin energy, so it is an estimate. The gated
clock nets carry the workload's activity, as every pin does: the power
step left no pin unannotated, and the pin buffers' outputs toggle at 2.1e8
to 4.2e8 per second against 1.7e9 for ``clk``.

4. Gates and macro paths
========================

Every gate enable's setup and hold, from ``make gate-slacks`` on this run's
database and SPEF (mode func), are listed below by kind, in ps. The
divider's gate is given for comparison.

========================= ============ ============= ==============
Gates                     Clock pin    Enable setup  Enable hold
                          (SS)         (SS)          (FF)
========================= ============ ============= ==============
atlas bank ``clk``, 8     187 to 215   860 to 905    78.4 to 107.3
map and probability       206 to 223   562 to 836    61.4 to 86.5
``rclk``, 16
map and probability       206 to 223   430 to 517    99.4 to 148.0
``wclk``, 16
divider                   208          878           91.3
========================= ============ ============= ==============

The worst enable hold is +61.4 ps at FF, and every enable has at least
430 ps of setup at SS, so no enable is near the gate's own checks. The
worst flop-to-macro and macro-to-flop slacks (``make macro-slacks``) before
and after the gates are listed below, in ps.

======================================= ============ ============
Path                                    signoff_12   signoff_14
======================================= ============ ============
macro inputs, setup at SS               +16.9        +10.8
macro inputs, hold at FF                +9.7         +11.1
macro outputs, setup at SS              +110.5       +178.7
macro outputs, hold at FF               +200.4       +195.0
macro late arrival from clk mean, SS    -19.9..+17.9 -10.4..+20.1
======================================= ============ ============

The last row is written by ``scripts/macro_slacks.tcl`` on each run's
database and SPEF. It gives one figure for each of the 24 macros, which is
the late arrival averaged over the macro's clock pins less the mean late
arrival of the ``clk`` registers (275.8 ps at SS and 173.4 ps at FF in this
run). It is not the per-pin midpoint offset of section 3, which is why its
range differs from the -7.9 to +20.6 ps given there. The offsets that go
with the least slacks below are of the same kind.

The least input setup is at atlas bank 2 (+10.8 ps at SS, 8.7 ps before
the mean), and the least input hold at lane 3's probability register file
(+11.1 ps at FF, 13.5 ps after the mean). The gates' extra delay is taken
up by tapping them higher in the tree, so the macro pins stay within the
registers' spread.

5. Verdict
==========

``signoff run signoff/ocd_engine.toml --release`` on this run's database,
at commit 009684e, which holds the release's pending list and sign-off
record, gave the verdict below.

.. code-block:: text

   SIGNOFF PASS ocd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6. Not checked
==============

The sign-off's DRC deck ran on 61 of the die's 304 windows. The drop is
static, with every M9 strap as a source. The macro enable rates and the
gates' passed edges come from the RTL bench (``make gate-activity``), not
from the routed netlist.

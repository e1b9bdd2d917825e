.. ============================================================================
.. signoff_13.rst
.. First full run with gated macro clocks
.. ============================================================================

======================================================
Run signoff_13: first full run with gated macro clocks
======================================================

1. Changes
==========

Run signoff_13 is one ``make signoff FLOW_VARIANT=signoff13
FLOW_CORES=12`` in a clean clone of commit da3fd62. Against release 1.1
it gates each of the 40 macro clock pins by its own port's access
(specification, section 3.5), fixes the gates at the inner end of their
macros before placement, removes the builder's wire buffer from the root
net, and hangs each macro's gates on the register tree directly or behind a
``BUFx16f`` tap buffer (``runs/gate_probes.rst``, probe gate7). Each pin's
``BUFx12f`` stood beside its gate at the macro's inner end. It took 70
minutes from synthesis to GDS on 12 threads and 20 minutes more for the
rest of ``make signoff``.

2. Tool lines
=============

.. code-block:: text

   cts_finish: wire buffers taken off the root net: wire9039
   cts_finish: 15 macros behind a tap buffer, 9 direct
   cts_finish: 6 balance buffers ahead of the divider gate (at least 1), AXI mean -8.9 ps (SS) and 4.9 ps (FF) ahead of clk
   Total          3343097        687229           20.56%             0 /  0 /  0
   eco: routed  setup     -3.0 ps (1 failing)  hold    -16.5 ps (36 failing)
   eco: eco     setup      1.0 ps (0 failing)  hold      5.3 ps (0 failing)
   SIGNOFF FAIL ocd_engine (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   clock_slew_ps func SS 87.8 limit 60 over 8 FAIL
   SCAN FLUSH FAIL: no model for clock gates ['ICGx5_ASAP7_75t_L'] in .../tb/models

The sign-off command failed only on its goals and record groups: the power
goal passed (67.807 mW, at most 80), so its row in ``signoff/pending`` had
to go, and ``runs/signoff.csv`` still held release 1.1's power and
synthesis cell count. Every other group passed, setup at +0.5 ps (func,
SS, ``occ_ready`` to an AXI counter register) and hold at +6.4 ps (func and
shift, FF).

3. Results
==========

The results against release 1.1 are listed below, at SS unless the row
says otherwise.

=========================================== ================ ================
Figure                                      signoff_12       signoff_13
=========================================== ================ ================
power, sustained workload (mW)              145.76           67.81
macro power, 1.5 mW per macro included (mW) 131.08           53.40
clock tree power (mW)                       5.73             5.31
worst setup, func (ps)                      +15.7            +0.5
worst hold, FF (ps)                         +8.9             +6.4
insertion, SS / FF (ps)                     311.9 / 187.6    311.9 / 193.4
skew with macro pins, SS / FF (ps)          54.4 / 26.6      52.6 / 31.4
macro pins, SS (ps)                         up to 295.8      264.7 to 297.4
worst tree pin slew, SS (ps)                51.4             87.8 (over)
hold buffers (% of cell area)               4.39             4.52
SLVT share (% of cells)                     10.53            14.43
static drop, worst rail (%)                 1.21             0.55
synthesis cells                             51,219           53,369
=========================================== ================ ================

The power figure rests on the macros' typical views and their clock-pin
energy, so it is an estimate. The gated clock nets carry the workload's
own activity: the power step left no pin unannotated, and the pin buffers'
outputs toggle at 2.1e8 to 4.2e8 per second against 1.7e9 for ``clk``
(``clkbuf_macro_0.Y`` 2.79e8, ``clkbuf_macro_11.Y`` 4.21e8).

4. Cause and fix
================

The eight pins over the slew limit were the four atlas banks of the north
block (62.7 to 87.8 ps at SS with the context map ``rclk`` pins of lanes 0
to 3 between 62.7 and 66.1 ps). Their buffers stood at the inner end of the
macros and drove the run along the macro, up to 42 um, into a 25 fF pin.
The next run puts each buffer beside its pin and lets the gate drive that
run into the buffer's small input. The scan flush found no model for the
``ICGx5`` cell, which ``tb/models`` now holds.

5. Not checked
==============

The hand-off views were written and read back (0 differences over 1 ps),
but the run is not a release candidate, so they are not kept.

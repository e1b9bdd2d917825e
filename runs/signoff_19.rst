.. ============================================================================
.. signoff_19.rst
.. First run of release 1.5's RTL, stopped in placement repair
.. ============================================================================

=================================================
Run signoff_19: release 1.5's RTL, stopped at 3_4
=================================================

1. Run
======

Run signoff_19 is one ``make signoff FLOW_VARIANT=signoff19 FLOW_CORES=12``
from a clean clone of commit 5262699, which holds release 1.5's RTL
(``STATUS`` done set at the edge where busy falls, and the walker's change
of buffer in eight cycles) with release 1.4's constraints and flow.

2. Result
=========

Synthesis gave 52,002 cells at ``LOOKAHEAD`` 3 with the macros (52,056 in
release 1.4). The floorplan, global placement and the scan stitch passed.
The run stopped in the placement's resize step (3_4), in the hook that
takes the output ports' drivers to their pins (``flow/port_drivers.tcl``):
the resizer's repair of long input nets stopped with RSZ-3006 as it
inserted a buffer before the loads of a net whose load was the driver of
``occ_data[42]``. That hook held each driver cell from repair before it
repaired the drivers' input nets, so a net that repair split at a held
load stopped the step. Release 1.4's netlist put no such split at a
driver, so its runs passed the same hook. The run's folder and log were
lost with its machine; the message above is as noted from the log before
that.

3. Change
=========

The drivers are now held from repair only after their input nets have
been repaired, their port nets still before, and the hook stops with an
error if that repair resized a driver (commit 483ed6f). Run signoff_20
builds release 1.5 with it.

4. Not checked
==============

No stage after 3_4 ran, so the run gives no timing, routing or sign-off
figure, and it has no layout picture.

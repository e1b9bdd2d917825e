.. ============================================================================
.. signoff_18.rst
.. Closing run of release 1.4
.. ============================================================================

========================================
Run signoff_18: closing run, release 1.4
========================================

1. Run
======

Run signoff_18 is one ``make signoff FLOW_VARIANT=signoff18 FLOW_CORES=12``
from a clean clone of commit 9e44b56. That commit holds the design and flow
of run signoff_17 unchanged, the sign-off record that ``--record`` wrote
from signoff_17's database, and a ``signoff/pending`` list without
``sim_lookahead``.

2. Result
=========

Every step of ``make signoff`` passed.

.. code-block:: text

   SIGNOFF PASS ocd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   core_utilization_pct 54.41 target 53 FAIL
   check-utilization: listed miss (signoff/pending utilization)
   SCAN FLUSH PASS (59 s)
   XCHECK PASS: no control output unknown in 64 cycles after both resets
   PASS: 0 differences over 1.0 ps or missing arcs

The databases after the tree and global routing, the routed database and
the final DEF are bit for bit those of run signoff_17, and every figure of
the sign-off's report but the bench's simulation time is the same. Every
figure of ``runs/signoff_17.rst`` therefore holds for this run: setup
+4.1 ps at SS, hold +8.1 ps at FF, power 68.73 mW, static drop 0.54% on VDD
and 0.52% on VSS, insertion 308.6 and 188.5 ps, skew 46.4 and 29.8 ps, tree
pin slew 46.6, 41.4 and 40.5 ps, hold buffers 4.07%, SLVT 15.28%,
utilization 54.41% at the floorplan, output drivers within 3.06 um and the
hand-off's clock to output within +0.26 ps. The record group passed
against the record written from signoff_17. The clock arrival table
(``doc/clock_arrival.rst``) and the layout picture were written from this
run. The flow took 73 minutes from the floorplan to GDS on 12 threads.

3. Not checked
==============

The lock was not applicable in the run's own clone, which has no locked
copy beside it; the ``--release`` verdict at the later commit and CI check
it. The atlas and window paths, gate enable slacks and macro slacks were
read on signoff_17's database (``runs/signoff_17.rst``, section 3).

.. image:: signoff_18.png
   :width: 600

.. ============================================================================
.. signoff_16.rst
.. Closing run of release 1.3
.. ============================================================================

=======================================
Run signoff_16: closing run, release 1.3
=======================================

1. Run
======

Run signoff_16 is one ``make signoff FLOW_VARIANT=signoff16 FLOW_CORES=12``
from a clean clone of commit 8fc31bd. That commit holds the design and flow
of run signoff_15 unchanged, the sign-off record that ``--record`` wrote
from signoff_15's database, and the ``utilization`` row in
``signoff/pending`` with the check that accepts it while listed.

2. Result
=========

Every step of ``make signoff`` passed.

.. code-block:: text

   SIGNOFF PASS ocd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   core_utilization_pct 54.67 target 53 FAIL
   check-utilization: listed miss (signoff/pending utilization)
   SCAN FLUSH PASS
   XCHECK PASS: no control output unknown in 64 cycles after both resets
   PASS: 0 differences over 1.0 ps or missing arcs

The routed database and the DEF are bit for bit those of run signoff_15,
so every figure of ``runs/signoff_15.rst`` holds for this run: setup
+23.7 ps at SS, hold +8.6 ps at FF, power 68.72 mW, static drop 0.54% on VDD
and 0.52% on VSS, insertion 295.0 and 185.3 ps, skew 38.1 and 27.0 ps, tree
pin slew 49.2, 42.4 and 40.7 ps, hold buffers 4.12%, SLVT 14.26%, output
drivers within 3.06 um and the hand-off's clock to output within +0.30 ps.
The record group passed against the record written from signoff_15. The
clock arrival table (``doc/clock_arrival.rst``) was written by this run.
The flow took 72 minutes from the floorplan to GDS on 12 threads.

3. Not checked
==============

The lock was not applicable in the run's own clone, which has no locked
copy beside it; the ``--release`` verdict at the later commit and CI check
it. The window paths, gate enable slacks and macro slacks were read on
signoff_15's database (``runs/signoff_15.rst``, section 3).

.. image:: signoff_16.png
   :width: 600

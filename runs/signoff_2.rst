.. ============================================================================
.. signoff_2.rst
.. Clean rebuild with the drop and scan port fixes, stopped at the ECO
.. ============================================================================

===========================================================
Run signoff_2: rebuild with the grid and scan port fixes
===========================================================

1. Change
=========

``make signoff FLOW_VARIANT=signoff2`` on 7 threads, from a clean build
folder, at commit e0cb8cd: 1.2 um M9 straps and up to four columns of cuts
at the macros (commit 8db4bf4), and a buffer at every scan port. A first
attempt at commit 8db4bf4 stopped in global placement, where the scan port
buffers looked up their ports under a corrupted name (a control character
in the substitution); commit e0cb8cd passes the port's name instead.

2. Result
=========

Placement, the clock tree and routing ran clean. Global routing ended
without overflow and detailed routing without a violation. The ECO stage
found one hold miss on its extracted parasitics, added a hold buffer and
routed two nets again, and its detailed route then stopped:

.. code-block:: text

   eco: routed  setup      2.4 ps (0 failing)  hold     -2.8 ps (1 failing)
   eco: 2 nets to route again
   [ERROR DRT-1231] Pin u_atlas.summary\[1\]\[100\]$_DFF_P_/SE does not have access point
   Error: fillcell.tcl, 16 DRT-1231

The pin belongs to a locked flop whose net was not touched. Three remedies
were tried on this database, and the router stopped on the same pin after
each: computing the pin access again before the route, removing the wires
of every net of the cells within 2 um of a new or moved cell (76 nets), and
keeping a site clear on each side of the new cells. None is kept in the
flow. Since the flow's own detailed route had reached that pin with no
violation, the ECO session's router appears to compute that flop's access
differently from the route step's session. The ECO stage
worked in run route_1 (one hold buffer, two nets) and found nothing to do
in run signoff_1, but it is not robust: where its repair places a cell
beside a pin with few access points, ``make signoff`` stops here. The
next attempt is to run the ECO's route with the route step's own settings
and session order (pin access as in global routing, then the incremental
guides), or to fix the last hold misses in the route step itself.

3. The ECO stage again, with the retry
======================================

The ECO stage now routes again when its detailed route stops on DRT-1231:
the net of the pin that the router names loses its wires too, and the route
starts over, at most ``ECO_ROUTE_ATTEMPTS`` (6) times. ``make
flow-do-5_3_fillcell FLOW_VARIANT=signoff2`` ran the stage once more on this
run's routed database, on 7 threads:

.. code-block:: text

   eco: routed  setup      2.4 ps (0 failing)  hold     -2.8 ps (1 failing)
   eco: 2 nets to route again
   [ERROR DRT-1231] Pin u_atlas.summary\[1\]\[100\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped at u_atlas.summary\[1\]\[100\]$_DFF_P_/SE; net scan_enable_0_171 is routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: eco     setup      2.9 ps (0 failing)  hold      7.9 ps (0 failing)

The second attempt routed clean in 15.7 minutes, and the whole stage with
fill took 26 minutes (peak 22.6 GB). The one hold miss was on the path from
``scan_in[4]`` through its port buffer to the chain's first flop, 80 um across
and 110 um up from it (113 ps of slew at its scan input). The new hold buffer went
beside the port, far from the flop that the router named.

4. Not run
==========

The GDS, the sign-off command and the project checks were not run on
this build, so the drop and port-buffer fixes are not yet confirmed by
sign-off.

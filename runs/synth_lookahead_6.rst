.. ============================================================================
.. synth_lookahead_6.rst
.. Trial synthesis at every window depth, release 1.5's RTL
.. ============================================================================

====================================================
Run synth_lookahead_6: window depths 2 to 6, 1.5 RTL
====================================================

1. Change
=========

``STATUS`` done is set at the edge where busy falls, and the atlas walker
starts a new buffer at its lowest written group (*ocd_engine: Octree
Occupancy Decoder Engine*, section 6.4). The RTL of commit 7c67549, which
is that of commit 483ed6f, was synthesized flat with ``make synth
LOOKAHEAD=N FLOW_VARIANT=laN`` at 2, 4, 5 and 6, three syntheses side by
side in a clean clone beside a detailed routing run, with the flow's
settings of release 1.4. The count at 3 is that of run signoff_20's own
synthesis of commit 483ed6f.

2. Result
=========

The counts below are Yosys's and include the 24 macros.

=========== ======== ============ ====================
LOOKAHEAD   Cells    Area (um2)   Release 1.4 (cells)
=========== ======== ============ ====================
2           50,662   12,938.8     50,271
3           52,002   13,469.2     52,080
4           58,730   14,156.8     57,470
5           62,678   14,818.5     65,933
6           69,643   15,564.3     71,453
=========== ======== ============ ====================

Release 1.4's counts are those of run synth_lookahead_5. Within 3 to 6,
which the throughput target allows, 3 still comes nearest 50,000 cells
(2,002 above), so the engine stays at 3. Yosys ran 2.3 to 3.8 minutes a
synthesis.

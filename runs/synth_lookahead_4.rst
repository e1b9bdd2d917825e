.. ============================================================================
.. synth_lookahead_4.rst
.. Trial synthesis at every window depth with reads in write cycles
.. ============================================================================

==========================================================
Run synth_lookahead_4: window depths 2 to 6, write buffers
==========================================================

1. Change
=========

Reads in write cycles add a one-entry map write buffer, a copy path for the
writer's word and the early rule 1 patch to each lane of the window. The
RTL of release 1.3's window was synthesized flat with ``make synth
LOOKAHEAD=N FLOW_VARIANT=laN`` at every value from 2 to 6, with the flow's
settings of release 1.2.

2. Result
=========

The counts below are Yosys's and include the 24 macros.

=========== ======== ============
LOOKAHEAD   Cells    Area (um2)
=========== ======== ============
2           46,704   12,753.3
3           54,307   13,537.0
4           58,856   14,209.3
5           65,164   14,879.6
6           73,178   15,712.3
=========== ======== ============

Within 3 to 6, which the throughput target allows, 3 comes nearest 50,000
cells (4,307 above), so the engine stays at 3. The count at 3 is 938 cells
above release 1.2's 53,369. At 2 the count is 3,296 below 50,000, but the
throughput target excludes 2.

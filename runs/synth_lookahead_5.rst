.. ============================================================================
.. synth_lookahead_5.rst
.. Trial synthesis at every window depth with the walk during the drain
.. ============================================================================

==============================================================
Run synth_lookahead_5: window depths 2 to 6, walk during drain
==============================================================

1. Change
=========

The atlas walker may start on a buffer while the word queue drains into it
(specification, section 6.4), which adds a compare of the queue's head
with the held node's limit word and four gating terms. The RTL of commit
cb8df38 was synthesized flat with ``make synth LOOKAHEAD=N
FLOW_VARIANT=laN`` at 2, 4, 5 and 6, four syntheses side by side in a clean
clone, with the flow's settings of release 1.3. The count at 3 is that of
run signoff_17's own synthesis of the same commit.

2. Result
=========

The counts below are Yosys's and include the 24 macros.

=========== ======== ============ ====================
LOOKAHEAD   Cells    Area (um2)   Release 1.3 (cells)
=========== ======== ============ ====================
2           50,271   12,917.6     46,704
3           52,080   13,469.2     54,307
4           57,470   14,116.3     58,856
5           65,933   14,959.5     65,164
6           71,453   15,606.3     73,178
=========== ======== ============ ====================

The walker's terms are a few tens of cells, yet the counts moved by up to
3,567 cells (at 2) and the area at 3 fell by 68 um2. ABC's mapping of the
flat netlist differs from run to run of a changed RTL by that much, so a
count is good to a few percent only. Within 3 to 6, which the throughput
target allows, 3 still comes nearest 50,000 cells (2,080 above), so the
engine stays at 3.

Each synthesis took 13 to 14 minutes (784 to 834 s of the flow's own
timing).

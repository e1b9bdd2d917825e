.. ============================================================================
.. slice_timing.rst
.. Verification of STATUS at completion and cube changes
.. ============================================================================

==========================================================
Run slice_timing: STATUS at completion and cube changes
==========================================================

1. Change
=========

In release 1.4, ``neighbor_atlas`` cleared ``slice_active`` and raised a
one-cycle ``slice_done`` pulse at the completion edge, and ``axil_regs``
set ``slice_finished`` from that pulse one ``clk`` edge later. ``STATUS``
bit 1 read ``slice_finished``, so for one cycle neither busy nor done was
set, and a read whose handshake fell on the AXI edge in that cycle
returned 0x000. From commit 426850b, ``slice_done`` is set at the edge
where ``slice_active`` falls and held until the next start, and ``STATUS``
bit 1 reads it directly.

At ``LOOKAHEAD`` 2 the walker took nine cycles from the last issue of a
cube to the first issue of the next, because it left ``WALK_IDLE``
through a scan whose only result was the new buffer's lowest written
group. Where results leave alternately 8 and 10 cycles apart, the next
slot comes free eight cycles after an issue, so a cycle was lost and two
results one apart left 19 cycles apart. From the same commit, the walker
goes from ``WALK_IDLE`` straight to ``WALK_GROUP`` at that group when the
buffer holds a written word, and to ``WALK_SCAN`` as before when it holds
none.

The figures after the change were taken with the targets below at commit
e7a99ab, whose RTL is that of a794039. The figures before were taken with
the same targets, bench and cases on a copy of that tree whose ``rtl``
folder was replaced by release 1.4's, from commit c515291.

2. STATUS at completion
=======================

``make status-edges`` runs ``tb/slice_timing_tb.sv`` at ``LOOKAHEAD`` 2,
3 and 6 in both phases of ``axi_clk``. A one-node slice at the root is
started and ``STATUS`` is read back to back until well after completion.
The slice is run eight times with the root node offered one edge later
each time, so the read handshakes fall on every AXI edge from h-4 to
h+123, where h is the edge of the root node's handshake. Each phase runs
again with a second ``CONTROL.start`` queued between the start and the
reads. Its handshake falls between h-14 and h-7, it must be answered
SLVERR while busy is set, and the root node is offered ten edges later
so that the reads keep their offsets. A run fails on a read that shows
neither busy nor done, or both, and the target fails when the ``STATUS``
reads with the refused start differ from those without it.

The reads gave the values below at every ``LOOKAHEAD`` run, with and
without the refused start. Busy reads low from h+20 on both RTLs.

=============== ============ ============ ============ ============
Read handshake  Release 1.4  Release 1.4  a794039      a794039
                axiphase 0   axiphase 1   axiphase 0   axiphase 1
=============== ============ ============ ============ ============
h-4 to h+19     0x001        0x001        0x001        0x001
h+20            0x000        0x000        0x002        0x002
h+21 to h+123   0x002        0x002        0x002        0x002
=============== ============ ============ ============ ============

The report of release 1.4's RTL at ``LOOKAHEAD`` 2 read as follows, and
the runs with the refused start failed at the same offset::

    STATUS LOOKAHEAD 2 axiphase 0: busy falls at h+20, read handshakes:
      h-4 to h+19    001
      h+20           000
      h+21 to h+123  002
    FAIL cycle 3290: STATUS 000 at h+20 (edge 3082), neither busy nor done
    status-edges: FAIL

At a794039 every run passed (``status-edges: PASS``). ``NODE_COUNT``,
``CYCLE_COUNT``, ``IDLE_COUNT`` and ``STALL_COUNT``, read the same way,
equalled their values long after completion from h+20 on, on both RTLs,
so no count was read out of step with busy.

3. Result rate at cube changes
==============================

``make cube-rate`` runs the five single-depth slices below at
``LOOKAHEAD`` 2 to 6, with a node offered in every cycle, the bitstream
always valid and ``occ_ready`` held high. ``model/make_timing_cases.py``
writes the cases, and every occupancy is compared with the model.

================ ====== =====================================================
Case             Nodes  Cubes at depth 7
================ ====== =====================================================
cube_rate_1      885    8, 17 and 32, dense blocks of 287 to 301 nodes
cube_rate_2      906    7, 10 and 11, dense blocks of 296 to 307 nodes
cube_rate_3      920    16, 30 and 47, dense blocks of 291 to 318 nodes
cube_rate_queue  757    9 (330 nodes), 10 (two nodes), 11 (local code 63,
                        codes 64 to 447 and 40 more)
cube_rate_single 602    20 and 23 (300 nodes each), 21 and 22 (one node
                        each)
================ ====== =====================================================

The first nodes of a slice wait for the loader, so the results are
checked in a window that opens at the first result leaving 18 cycles (the
latency) or more after the handshake of the second cube's first node.
Earlier results belong to nodes issued before the first cube closed. In
the window, two results one apart (results i and i + 2) may leave at most
18 cycles apart at ``LOOKAHEAD`` 2, and consecutive results at most 8
cycles apart at 3 to 6. At 2 the window opened between results 16 and 31
and held at least 579 results in every case.

The worst figures in the window are given below. The gap at 3 to 6 is
the worst over the four sizes.

================ ======================== =========== ============ ============
Case             Pair at 2, release 1.4   Pair at 2,  Gap at 3     Gap at 3
                                          a794039     to 6, 1.4    to 6,
                                                                   a794039
================ ======================== =========== ============ ============
cube_rate_1      19 (586, 588; cube 17    18          8            8
                 to 32)
cube_rate_2      19 (301, 303; cube 7     18          8            8
                 to 10)
cube_rate_3      19 (316, 318; cube 16    18          8            8
                 to 30)
cube_rate_queue  19 (328, 330; cube 9     18          8            8
                 to 10)
cube_rate_single 18                       18          8            8
================ ======================== =========== ============ ============

Each of the four cases failed on one pair alone. One lost cycle in about
900 nodes moves the window's figure at 2 by 0.001 at most (9.000 to
9.001 on release 1.4, 8.999 to 9.001 at a794039), and it stays 8.000
cycles per node at 3 to 6 on both RTLs. The report of release 1.4's RTL
read as follows::

    cube_rate_2: results 301 and 303 19 cycles apart (edges 2760 and 2779 of the slice, cubes 7 and 10)
    cube_rate_2 LOOKAHEAD 2: worst pair 19 cycles, results 301 and 303 (edges 2760 and 2779, cubes 7 and 10), limit 18, 1 over
    cube-rate: FAIL

At a794039 it read::

    cube_rate_2 LOOKAHEAD 2: worst pair 18 cycles, results 31 and 33 (edges 330 and 348, cubes 7 and 7), limit 18, 0 over
    cube-rate: PASS

``make walk-drain`` passed on both RTLs. Rule 1 held the walker back 13
times at ``LOOKAHEAD`` 3 at a794039, against 6 times on release 1.4's
RTL, and no other rule acted.

4. Mutants
==========

``make slice-timing-mutants`` builds one copy of the RTL for each mutant
below, each a perl substitution that must change a set number of lines
and leave its mark. Each copy runs the status test in both phases and the
five rate cases at ``LOOKAHEAD`` 2. ``tb/slice_timing_mutants.py`` names
the runs that must fail on each mutant and the message that each of
their failures must carry, and every other run must pass. The unmutated
copy passed every run.

=========== ================================================ ================================
Mutant      Change                                           Result
=========== ================================================ ================================
status_late ``STATUS`` bit 1 read through a register set by  caught: STATUS 000 at h+20 in
            ``slice_done`` (release 1.4's read)              both phases
count_late  ``CYCLE_COUNT`` counts a copy of                 caught: CYCLE_COUNT one short
            ``slice_active`` one cycle late                  at h+20 in both phases
walk_scan   the walker leaves ``WALK_IDLE`` through          caught: a 19-cycle pair in
            ``WALK_SCAN`` (release 1.4's walker)             four cases, none in
                                                             cube_rate_single
=========== ================================================ ================================

The two mutants that restore release 1.4's logic failed on the same
reads and the same pairs as release 1.4's RTL. A copy whose line count
does not match, which is left without results, and results that pass or
fail on another message were each seen to fail the table.

On four threads, ``make status-edges`` took 58 s with its three builds,
``make cube-rate`` 44 s with the two builds that it does not share, and
``make slice-timing-mutants`` 54 s with its four copies. On release 1.4's
RTL the first two took 92 s together, with every build.

5. Not reproduced and not checked
=================================

On release 1.4's RTL a cycle was lost at one of the two changes of cube
in each three-cube case, and in ``cube_rate_queue`` at the change from
the dense cube to the two-node cube. The change after the queue's drain,
into cube 11 of ``cube_rate_queue``, and the changes around the one-node
cubes of ``cube_rate_single`` never lost a cycle on that RTL. These cases
guard the fix there but showed no failure before it.

The status test covers a one-node slice at the root, which completes on
the decode of its last depth. A slice that ends on a depth without nodes,
a slice of several depths and a core reset across completion were not
read at every edge. The refused start falls before completion, never at
the completion edge. With the refused start, the counts are held only to
the bench's own rule, because the later root node adds ten cycles to
``CYCLE_COUNT`` and ``IDLE_COUNT``. The rate cases run at full rate only,
with no gap in the input and no held output, and no proof shows that
every change of the walker's buffer takes at most eight cycles. The
mutants run at ``LOOKAHEAD`` 2 alone. ``make lookahead-sweep``, the other
bench runs and the layout were not run for this record.

.. ============================================================================
.. walk_drain.rst
.. Verification of the walk during the queue drain
.. ============================================================================

==============================================
Run walk_drain: walk during the drain, checks
==============================================

1. Change
=========

In release 1.3 the workload at ``LOOKAHEAD`` 2 took 9.000853 cycles per
node. The lookahead sweep charged all three cycles above nine to the
walker, which stayed idle on a cube's buffer until the word queue had
drained into it. From commit cb8df38 the walker may start on the buffer
during the drain, under four rules (specification, section 6.4): a node is
walked only while the queue's head lies beyond its limit word (rule 1), and
while the queue drains the walker neither moves to the collect register
(rule 2) nor takes a node from the input register (rule 3), and no walk
ends (rule 4). The specification and the design review (section 8, WD-1 to
WD-5) were written before the RTL. The checks below were run on that RTL.

2. Throughput
=============

``make lookahead-sweep`` on commit cb8df38 gave the figures below. Every
bench run passed at 2 and 3, and the workload at 4 to 6.

=========== ======= ================= ========= ======================
LOOKAHEAD   Budget  Cycles per node   Latency   Cycles above budget
=========== ======= ================= ========= ======================
2           9       9.000000          18        0
3           8       8.000000          18        0
4           8       8.000000          18        0
5           8       8.000000          18        0
6           8       8.000000          18        0
=========== ======= ================= ========= ======================

No cycle was charged to the read ports, the write buffer, the bit window,
the walker or idle input at any size. The target then failed only because
``sim_lookahead`` still stood in ``signoff/pending``, which the same commit
removed. ``make lookahead-bench-all`` ran every bench run at 4, 5 and 6, at
commit cb8df38 and again at 3809e63 with the walk checker compiled in: 34
of 36 passed each time, and ``small_large`` failed at 5 and 6 on the locked
bench's four-entry queue check alone, as in release 1.3.

The cycle model (specification, section 10.1) was changed so that a node of
a cube that waited in the queue waits only for the queued words up to its
limit word. The workload's figures did not change. Its ``single`` scene at
``LOOKAHEAD`` 3 without the one-node list gives 8.0006 cycles per node with
16, 32 and 64 queue words alike, where the waiting walker gave 8.0006,
8.0039 and 8.0136.

3. Directed cases
=================

``model/make_walk_drain_cases.py`` writes four slices of depth 6 in which a
cube waits in the queue behind two busy buffers and drains while the walker
comes to its buffer. The first node's limit word is the last queued word.
The cases add a cube closed while it waits (``walk_drain_closed``), a word
in the collect register during the drain (``walk_drain_collect``) and a
word loaded during the drain (``walk_drain_input``) to the plain case
(``walk_drain_hold``). ``tb/walk_drain_tb.sv``, a second bench that shares
the core reset bench's port tasks (``tb/engine_bench.svh``), runs each case
at full rate and again with ``occ_ready`` held low for 80 cycles from the
37th occupancy, and checks every occupancy against the model. The walk
checker (``tb/walk_drain_check.sv``) fails a run if a node issues from the
draining buffer while any queued word lies at or below the word of its
limit code, which it computes from the issued code, and counts the cycles
in which each rule held the walker back.

``make walk-drain`` passed in 23 s, with the rule counts below over the
eight runs at each size.

=========== ======== ======== ======== ======== ===========
LOOKAHEAD   Rule 1   Rule 2   Rule 3   Rule 4   Violations
=========== ======== ======== ======== ======== ===========
2           0        0        0        0        0
3           6        0        0        0        0
=========== ======== ======== ======== ======== ===========

All six holds of rule 1 fall in the runs with ``occ_ready`` held. The queue
drains into the older cube's buffer once that cube's last node has been
fetched, and the walker must first walk the cube in between, so it comes
to the draining buffer only in the drain's last cycles, when most queued
words are written. The drain stalls only for the fetches and walker reads
of that buffer and stays ahead. Rules 2 to 4 act only when the walker has
found every written node while a word is still queued, which no run
reaches. At 2, the second node of the cube in between waits for the older
cube's last slot, so the drain has ended when the walker arrives, and rule
1 is not reached either. These bins are listed with their reasons in
``tb/walk_drain.py``, and the target fails if one of them is ever hit.
``make walk-drain-judge-probe`` feeds the judge a result with one hit of
rule 2 written in and passes only if the judge fails it. The walk checker
is also compiled into the sweep builds, where no run hits a rule.

4. Mutants
==========

``make walk-drain-mutants`` builds one copy of the RTL for each mutant
below and runs the directed cases at 2 and 3. It took 79 s on four threads.

================= ========================================== ==============================
Mutant            Change                                     Result
================= ========================================== ==============================
rule1_off         rule 1 left out                            caught at 3 by the checker
limit_below       rule 1 with the head below the limit word  caught at 3 by the checker
rule2_off         rule 2 left out                            no change in any run
rule3_off         rule 3 left out                            no change in any run
rule4_off         rule 4 left out                            no change in any run
old_rule          the walker waits for the whole drain       caught: no rule hit at 3, and
                                                             9.000853 at 2 in the sweep
================= ========================================== ==============================

With rule 1 left out, a node issues one or two cycles early, but its fetch
comes after the last queued word is written, so the occupancies stay right
and only the walk checker sees it. The three rules that no run reaches stay
in the RTL as guards (design review, WD-2 to WD-4).

5. Not checked
==============

No formal proof shows that rules 2 to 4 can never act. The window model has no walker, and the cycle model has no
bank ports, so neither covers the drain's stalls.

.. ============================================================================
.. write_cycles.rst
.. Verification of reads in write cycles
.. ============================================================================

===============================================
Run write_cycles: reads in write cycles, checks
===============================================

1. Change
=========

Up to release 1.2 a lane issued no map or probability read in its write
cycle, so at ``LOOKAHEAD`` 2 a node's first reads in lanes 4 and 6 met the
previous node's writes and waited, and the workload took 9.5006 cycles per
node. From commit c73d4d3 a lane reads in its write cycles (specification,
section 9.3). A probability read of the written row serves its slots from
the writer's word, rule 3 covers reads issued in the write cycle, every map
write that meets a map read in its cycle waits one cycle in a one-entry
buffer of the lane, and no lane read is issued while the core reset is set.
The checks below were run on that RTL. The window model was extended and
run first (commit acd13e9).

2. Window model
===============

``make model`` runs the Murphi model with two and then three slots, on four
threads. The model returns a poison value for a table read of a row written
in the same cycle and fails if it reaches a slot, a staged word or a bin.

======= ============ ============ ======= ===================================
Slots   States       Rules fired  Time    Result
======= ============ ============ ======= ===================================
2       3,350,450    5,228,567    25 s    no error, 18 of 18 cover points
3       8,395,311    14,590,746   78 s    no error, 22 of 22 cover points
======= ============ ============ ======= ===================================

Four broken copies of the model were run once and not kept. Rule 3 left off
a read issued in the write cycle, a map write that is never held, and a
probability read that takes the table's data each fail at both sizes. A map
port that is not blocked in the cycle of a held write fails at three slots
and passes at two, where no map read is ever wanted in that cycle. The
liveness property, that a pipeline with no write pending or held can be
reached from every state, passed at two slots in 104 s and at three in
436 s, outside ``make model``.

3. Throughput and latency
=========================

``make lookahead-sweep`` builds the RTL at every ``LOOKAHEAD`` from 2 to 6,
runs the workload at each and every bench run at 2 and 3, and charges every
cycle above the budget (nine cycles per node at 2, eight above) to one
cause. The results are listed below.

=========== ============ ========= ======= ======================
LOOKAHEAD   Cycles/node  Latency   Above   Bench runs
=========== ============ ========= ======= ======================
2           9.000853     18        3       12 of 12 pass
3           8.000000     18        0       12 of 12 pass
4           8.000000     18        0       workload passes
5           8.000000     18        0       workload passes
6           8.000000     18        0       workload passes
=========== ============ ========= ======= ======================

At 2 the three cycles above nine are all charged to the walker, none to the
read ports, the write buffer, the bit window or idle input. They fall before
occupancy 1592 (depth 8), where the walker waited while the word queue
drained into a new cube's buffer and then scanned that cube, issuing the
node three cycles after its slot was freed while the node port offered
nodes. At two slots the delay is never made up, since a node spends nine
cycles from issue to its first bin and nine more until its slot is freed.
The same target on release 1.2's RTL gave 9.500569 cycles per node (1,759
cycles above nine from the read ports and 2 from the walker) and failed,
which is the target seen failing on a bad input. The nine-cycle figure is
therefore missed by three cycles. The target accepts that miss only while
the pending list names it.

Every bench run at 4, 5 and 6 (``make lookahead-bench-all``, outside ``make
test``) gives 34 of 36 passes. The ``small_large`` run fails at 5 and 6 on
its output queue checks alone ("5 occupancies left back to back after
occ_ready was held low, the output queue holds 4"), because the locked bench
expects a queue of four entries and the queue holds ``LOOKAHEAD`` entries
above 4. No wrong occupancy is reported.

4. Forwarding coverage
======================

``make write-cycle-coverage`` runs the bench runs and nine coverage seeds at
``LOOKAHEAD`` 2 and 3 and fills bins for a map read in a write cycle
(another row, the same row and entry, the same row and another entry), a
probability read of the written row and of another row, each by lane and
forwarding distance, rule 3 on a read issued in the write cycle, and a held
write with read data in flight, with the staged word, with rule 3 and with a
waiting read. Every reachable bin is hit. The bins below are listed in the
coverage file as unreachable, with their reason.

- A held write with the next cycle's map read waiting, at 2 and 3. Patterns
  arrive at least two cycles apart and a lane writes once in eight cycles,
  so the read that caused the hold is the only request.
- A held write with the staged word taken, with rule 1 on the staged entry,
  or with rule 3, at 2. With two slots the read that causes the hold is the
  next node's first read, which has no word yet.

The locked coverage run of seed 5 (``make hazard-coverage``) now misses two
rare bins of read data at distance 2 (rule 1 in lane 1 and rule 2 in lane
3), which seeds 1, 3, 4, 8 and 9 reach. ``make hazard-coverage-seeds``
judges the bins on seeds 5 and 1 together and passes. The locked target
stays in ``make test`` as a listed miss.

5. Core reset
=============

``make core-reset-tables`` resets the core domain alone in mid-traffic at
``LOOKAHEAD`` 2 and 3, in the cycle of a held write, of a write with a map
read, of a write alone and of no write, and at random, then reads back all
1,536 table rows over AXI and compares them with the reference model after
exactly the bins decoded. The result is 112 episodes with no mismatch.
``make core-reset-probe`` lets map reads issue during the reset and fails
with six mismatching episodes.

6. Read check and mutants
=========================

The RTL assertion that no data of a read that met a write of its row is
used held in every run above. ``make read-write-probe`` records the
probability read of the written row as a read in flight, and the workload
stops on the assertion of lane 0's probability port.

``make window-mutants`` applies twelve mutants of the changed logic, each at
``LOOKAHEAD`` 2 and 3, and runs every bench run and the core reset bench.
It took 9 min 22 s on three jobs and is not part of ``make test``.

============================== ===================================================
Mutant                         Result at 2 and 3
============================== ===================================================
rule 3 without served slots    caught, wrong occupancy (workload)
probability copy off           caught, read check assertion
writer's word without update   caught, wrong occupancy
map write never held           caught, read check assertion
held write dropped             caught, wrong occupancy
lane reads during reset        caught by the core reset bench alone
early rule 1 patch off         caught, wrong occupancy
arriving map data loaded       caught, wrong occupancy
held entry index inverted      caught, wrong occupancy
write gate without held write  caught, gate check assertion
map read in the held cycle     no change of behaviour
prob_pending without served    no change of behaviour
============================== ===================================================

The last two change no behaviour. No map request ever waits, because
patterns arrive at least two cycles apart, and a writer's own issued flag
keeps the probability gate open in every write cycle. ``tb/window_invariants.sv``
asserts both facts in every build of the target, and each of its
assertions was seen failing on a probe mutant. Dropping the reset term from
the map or probability read enable alone is caught by nothing, since a read
in the reset's first cycle is never used; only the term on arriving
patterns is observable.

The sign-off command's function groups (``--only
design,bench,coverage,mutants``) pass on this RTL. Its mutants catch 26 of
30 over all modules and 17 of 20 in control logic. The survivors are the
reset term of one lane's map request (caught by the core reset bench, which
the command does not run), a clock gate's test enable, the map read gate's
pending flag inverted (a gate open more often) and the arithmetic decoder's
window constant (27, as before) over all modules, and in control logic the
load condition of one lane's held entry index, whose value is the same in
the cycle before the write, the core reset of a map pending flag, and
``prob_pending`` stuck at 1.

7. Not run
==========

The window mutants and the coverage runs do not exercise the map request
path, which no longer acts, since every map read is issued at the arrival
of its patterns. The held-write path is exercised in every node. The model
has no resets, so the reset rule rests on the core reset bench alone.

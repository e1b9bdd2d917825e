.. ============================================================================
.. signoff_20.rst
.. Full run of release 1.5's RTL
.. ============================================================================

==============================================
Run signoff_20: release 1.5's RTL, full run
==============================================

1. Change
=========

Run signoff_20 is one ``make signoff FLOW_VARIANT=signoff20 FLOW_CORES=12``
from a clean clone of commit 483ed6f. Its RTL sets ``STATUS`` done at the
edge where busy falls and lets the atlas walker start a new buffer at its
lowest written group (*ocd_engine: Octree Occupancy Decoder Engine*,
section 6.4). Its flow holds the output port drivers from repair only after
their input nets are repaired, which run signoff_19 lacked
(``runs/signoff_19.rst``). The rest of the RTL, the constraints and the flow
are those of release 1.4 (run signoff_18).

2. Result
=========

Every flow stage, the project's checks, the scan flush, the four-state
check and the hand-off read-back passed. The sign-off command failed its
mutant check over all modules alone, and its record group passed against
release 1.4's record.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 706 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL ocd_engine (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   core_utilization_pct 54.41 target 53 FAIL
   check-utilization: listed miss (signoff/pending utilization)
   SCAN FLUSH PASS (63 s)
   XCHECK PASS: no control output unknown in 64 cycles after both resets
   PASS: 0 differences over 1.0 ps or missing arcs

The routed database missed setup by 7.1 ps at two endpoints and hold by
5.2 ps at eleven before the ECO stage. The ECO swapped the threshold
voltage of two cells and inserted 22 hold buffers, and left +2.5 ps of
setup and +4.7 ps of hold in its own timing. The figures against release
1.4 are listed below.

=========================================== ================ ================
Figure                                      signoff_18       signoff_20
=========================================== ================ ================
worst setup, func SS (ps)                   +4.1             +2.5
worst hold, func FF / shift FF (ps)         +9.5 / +8.1      +9.4 / +9.4
insertion, SS / FF (ps)                     308.6 / 188.5    307.8 / 193.2
skew with macro pins, SS / FF (ps)          46.4 / 29.8      48.3 / 31.3
worst tree pin slew, SS / TT / FF (ps)      46.6/41.4/40.5   48.6/43.6/44.0
macro pin midpoints from clk flops, SS (ps) -13.0 to +19.3   -21.0 to +16.2
port registers from their mean (ps)         13.7             14.0
hold buffers (% of cell area)               4.07             4.21
SLVT share (% of cells)                     15.28            15.57
utilization at the floorplan (%)            54.41            54.41
power, workload at SS (mW)                  68.73            68.77
static drop, VDD / VSS (%)                  0.54 / 0.52      0.54 / 0.52
synthesis cells                             52,056           51,978
placed cells, cell area (um2)               54,041, 7,593    54,655, 7,646
wire length (um)                            424,990          426,856
line / branch coverage (%)                  99.47 / 98.72    99.47 / 98.71
mutants, all / control                      26 of 30, 17/20  25 of 30, 17/20
scan flops                                  7,646            7,645
hand-off clock to output, SS / FF (ps)      +0.26 / +0.26    +0.27 / +0.27
output driver to its pin (um)               3.06             3.06
=========================================== ================ ================

The worst setup path at SS now runs from ``u_atlas.fetch1_valid`` into the
chip enable of atlas bank 2, the macro whose clock pin arrives earliest
(21.0 ps before the registers' mean). The least slacks of the macro inputs
and clock gate enables, from ``make macro-slacks`` and ``make
gate-slacks``, are listed below in ps.

=============================== ============ ============
Slack                           signoff_17   signoff_20
=============================== ============ ============
macro input setup, SS           +7.1         +2.5
macro input hold, FF            +13.2        +11.8
lane gate enable setup, SS      481.6        566.1
atlas gate enable setup, SS     860.7        873.8
AXI divider gate setup, SS      892.1        825.1
lane gate enable hold, FF       55.8         52.9
atlas gate enable hold, FF      79.3         64.9
AXI divider gate hold, FF       83.9         114.0
=============================== ============ ============

3. Mutants
==========

The draw over all modules follows the text of each expression. The
walker's idle state tested ``buffer_taken[walk_buffer] &
~buffer_walked[walk_buffer]``, which release 1.5 writes as the existing
signal ``walk_unwalked``, so the mutant that the draw took from it
(``buffer_taken[0]`` stuck at 0, caught in release 1.4) is gone. The draw
moved up by one place and took a new mutant at its end: in lane 6 of the
window, bit 1 of ``stage_source`` stuck at 1 in the compare that selects
the candidate probability word. The command's run of the same draw on
release 1.4's RTL (commit 9e44b56, ``--only design,bench,mutants``) listed
the same four survivors as before and the walker's mutant caught.

The five survivors over all modules change no output in any bench run:

- the reset term of lane 4's map read request, which acts only while a map
  request waits, and none ever waits because patterns arrive at least two
  cycles apart;
- a clock gate's test enable held at 1 and lane 0's ``map_pending``
  inverted, which only open a macro clock gate in more cycles;
- a constant bit in the reset write of the decoder's first window word,
  which the first load after every reset or start overwrites before it is
  read;
- the new lane 6 mutant. The candidate word depends on ``stage_source``
  only in a cycle in which the lane loads its staged word and also selects
  its next probability. Bins 1 to 7 of a node follow bin 0 on consecutive
  cycles, a lane stages the next node's word at its own write or at the
  latest in the cycle of bin 0, and a re-read after a rule 3 hit returns
  two cycles after the lane's write, at least four cycles before that
  cycle, so lanes 2 to 7 never stage in it.

No run of the locked bench with other seeds caught either of the two
newest survivors. The command's mutated build passed with the lane 6
mutant on in ``+test=coverage`` at seeds 1 to 9, ``stalls`` at seeds 3 to
8, ``resets`` at seeds 1, 2 and 5, and ``hazards``, ``small_large``,
``workload``, ``underrun`` and ``tree`` at another seed, and with the lane
4 reset term on in ``resets`` at seeds 1 to 40 in both phases of
``axi_clk``. A build of the RTL that prints every cycle in which a
lane stages in its selection cycle showed it in lane 0 alone, over the
twelve bench runs and the coverage runs of seeds 1 and 5. ``make
window-invariants``, part of ``make test``, now asserts in every bench run
of the sign-off that lanes 2 to 7 never stage in that cycle
(``no_stage_in_select_cycle``) and passes all twelve runs, and ``make
window-invariants-probe`` shows the assertion failing first on a copy of
the RTL in which lane 6 stages only in that cycle, a copy that the bench
alone passes. The assertion holds in the runs and is no proof. A run of
the command's function groups (``--only design,bench,mutants``) with
``patience = 4`` in an uncommitted copy of the configuration, which
multiplies the command's time-outs, left the same five survivors. Its proof of the lane 6 mutant ran under a
limit of 20 s of CPU time. Neither
the design nor the draw was changed, so the check stays failed and is
listed in ``signoff/pending``.

4. Not checked
==============

The lock was not applicable in the run's own clone, which has no locked
copy beside it. The window paths were not read on this database. The
flow's timing at global route was not judged before detailed routing. The
flow took 81 minutes from the floorplan to GDS on 12 threads, beside
``make test`` and three syntheses for part of the time.

.. image:: signoff_20.png
   :width: 600

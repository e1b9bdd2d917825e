.. ============================================================================
.. gate_probes.rst
.. Tree-step probes of the macro clock gates
.. ============================================================================

=====================================================
Probes gate1 to gate7: the macro clock gates' branch
=====================================================

1. Setting
==========

The probes took the RTL with a clock gate at each of the 40 macro clock
pins (commit 3879f38) through synthesis and placement on 8 threads, and
then through the tree step of the flow with the macro branch changed from
probe to probe. Probes gate3 to gate7 share the placement of gate2. Each
was judged on the tree step's log and on the project's clock checks run on
its database with the platform's wire figures (``make
check-clock-insertion check-clock-skew check-clock-slew
CHECK_SPEF=``), which read slew about 1.8 times and skew about 1.15 times
the routed values in release 1.1. Release 1.1's own tree step (run
signoff_12) read 378.8 ps of insertion, 62.5 ps of skew and 92.7 ps of
slew at SS on the same checks.

2. Placement
============

In probe gate1 the gates were placed freely. A gate sits at its macro's
clock pin, and the atlas banks' gate enable registers followed them to 136
to 145 um from the south edge, where no other register lay above 127 um.
The builder's H-tree then spanned 106 um of height against 90 um, and every
path gained a level (registers' mean 311.9 ps at the step against 278.9 ps
in signoff_12). ``flow/gate_place.tcl`` now fixes each gate at the inner
end of its macro's pin edge before global placement. In probe gate2 the
highest register stands at 126.6 um, as in release 1.1 (126.9 um).

The builder's clock net repair then put a ``BUFx6f`` SLVT wire buffer on
the run from the root buffer (``RSZ-0048``), which the trunk step did not
expect. It added about 13 ps to the registers' mean and hid the first H-tree net
from the step that buffers its far clusters. The tree step now removes it
and lets the trunk repeaters drive the run.

3. Macro branch
===============

The probes of the branch are listed below. Macro pins are given after the
target of the tree step's own estimate (flow wire figures, 10 ps before the
registers' mean before the first-net buffers).

======== ================================================ ============= ========== ==========
Probe    Macro branch                                     Pins after    Skew, SS   Worst
                                                          target (ps)   (ps)       slew (ps)
======== ================================================ ============= ========== ==========
gate2    gate at a tree net up to 100 um away, driving    -2.1 to 61.6  76.9       145.7
         the wire to its ``BUFx8``
gate3    ``BUFx12f`` tap buffer only out of reach, gates  17.8 to 63.0  99.8       101.4
         at the pins
gate4    the same with a ``BUFx16f`` tap for every macro  -3.4 to 59.7  not run    not run
gate5    tap only out of reach, ``BUFx16f`` taps,         7.8 to 51.2   78.6       134.9
         ``BUFx12f`` pin buffers
gate7    tap or direct by cost, gate and buffer at the    7.4 to 48.3   80.7       88.9
         inner end, tap wire at most 75 um (kept)
======== ================================================ ============= ========== ==========

In gate2 the gate drove up to 90 um of wire, and the buffers' inputs read
up to 145.7 ps. Gate4 put twelve tap buffers on one split net, which slowed
it, and was stopped at the tree step. In gate5 the tap wires to the north
row's far pins ran 91 to 99 um, and the gates' clock pins read 125 to 135
ps. Gate7 moved gate and buffer to the end of the macro nearest the logic,
so the pin buffer drives the run along the macro, and capped the tap wire
at 75 um. Its gates and pin buffers stay within release 1.1's slew levels.
Probe gate7 still carried a 13 ps allowance in the AXI balance for the
routed offset of runs signoff_9 and signoff_12. With the macro pins now the
latest sinks it made the AXI registers the earliest ones and widened the
skew, so it was dropped before the closing run.

4. Not checked
==============

The probes were not routed, and their timing is the tree step's repair
only (worst setup +0.5 to +2.3 ps, hold buffers 4,081 to 4,293). Gate6
repeated gate5's choices and was stopped.

# ocd_engine

`ocd_engine` is the octree occupancy decoder engine of a point-cloud decoder
chip. It takes occupied octree nodes in Morton order and the slice's
arithmetic-coded bitstream, and returns the 8-bit child occupancy of every
node, decoding one bin per cycle (one node every eight cycles, 106 M nodes/s
at 850 MHz). It is a flat ASAP7 block of about 50,000 cells and 24 SRAM
macros, implemented with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Routed design, run signoff_3](runs/signoff_3.png)

The design is **not signed off**. The latest whole sign-off run on a routed
GDS (run signoff_3) passed 25 of the command's checks and failed one of
the design's: DRC, with 179 markers of M7's 640 nm width limit at the via
stacks that join the macros' power bars to the M9 straps. The grid is back
to the two columns of cuts that passed in run signoff_1 (commit be507cb),
which no sign-off run has yet confirmed. The other two failing checks only
asked for the removal of pending rows whose misses of signoff_1 (the
static drop, now 2.34%, and two scan ports without buffers) are fixed; the
rows are gone. The throughput goal stands on the pending list. Every open
item is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 7a98fa0 with `LOOKAHEAD` = 3: 48,653 cells at
synthesis (run signoff_1). The outline is 181.440 x 151.200 um (die), with a
core of 179.280 x 146.880 um at 52.7% utilization at the floorplan, scan
flops, taps and macros counted (run signoff_1). Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that made it. Timing figures rest on the macros'
typical-only views with a 10% derate, so they are estimates. Setup and hold
are the sign-off command's, in func and shift at SS, TT and FF with
extracted parasitics and 5% OCV.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cells, LOOKAHEAD set nearest 50,000 | about 50,000 | 48,653 at LOOKAHEAD 3 (54,071 at 4) | signoff_3, synth_lookahead_2 | met |
| Cycles per node, sustained workload | 8.0 | 8.0179 | signoff_3 (bench `test=workload`) | missed, pending |
| Latency from handshake or cube close | 18 cycles | 18 | signoff_3 (bench) | met |
| Setup, every mode and corner | no negative slack | +6.1 ps (func, SS) | signoff_3 | met |
| Hold, every mode and corner | no negative slack | +3.2 ps (shift, FF) | signoff_3 | met |
| Insertion delay, port to every flop and macro pin | at most 350 ps | 300.5 ps SS, 192.2 ps FF | signoff_3 (`make checks`) | met |
| Tree built for | at most 310 ps at SS | 300.5 ps | signoff_3 (`make checks`) | met |
| Skew with macro clock pins | at most 80 ps | 49.5 ps SS, 34.9 ps FF | signoff_3 (`make checks`) | met |
| Port registers from their clock's mean | within 30 ps | 11.3 ps | signoff_3 (`make checks`) | met |
| Clock slew at every tree pin | 60 ps (SDC) | 54.6 ps SS, 44.8 ps TT, 43.0 ps FF | signoff_3 (`make checks`) | met |
| Hold buffers | under 10% of cell area | 4.82% | signoff_3 (`make checks`) | met |
| SLVT share of cells | at most 25% | 14.44% | signoff_3 (`make checks`) | met |
| Utilization at the start | 53% | 52.71% at the floorplan | signoff_3 (`make checks`) | met |
| Static IR drop per rail, 1.5 mW per macro added | at most 3% | 2.34% VDD, 2.29% VSS | signoff_3 | met |
| Global-route overflow | 0 | 0 | signoff_3 | met |
| DRC, beyond a stock block's classes | none | 179 markers of M7.W.2 at the macros' power via stacks | signoff_3 | missed; grid back to two columns of cuts since, pending |
| Scan flush of 8 chains | no miss | no miss, 899 and 900 flops | signoff_3 (`make scan-flush`) | met |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff_3 | met |
| RTL line and branch coverage | 90% | 99.8%, 99.2% | signoff_3 | met |
| Window model check | no error | no error, 9,290,271 states | `make model` | met |

Five drawn mutants survive the bench (run signoff_3). Three cannot show at
the ports under any input: a constant bit in the reset write of the
decoder's first window word (the first load after every reset or start
overwrites that word before it is read), lane 6's stage-source compare in
the cycles when lane 6 feeds the decoder (lane 6 never loads a staged word
then), and `~slice_start` in the decoder's word-ready term (`slice_start`
only rises while no slice is active). Each was simulated on 19 bench runs,
whose logs matched those without it cycle for cycle. Two change only what
the specification (*ocd_engine: Octree Occupancy Decoder Engine*, sections
6.1 and 6.4) leaves open: `fetch2_valid` stuck at 1 in the atlas buffer
release frees a buffer one or two cycles later (the workload ends 3 cycles
later), and the depth compare in the atlas cube check changes the timing of
occupancies after a node error, which are undefined until the next start.
The `axil` run now also sends a node of the wrong depth and checks that it
sets `STATUS.node_error`; a copy of the RTL without the depth term in the
node error fails it.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3 and, for `make model` only, Rumur (Debian package
`rumur`).

## Use

The test command is `make test`. It runs the model's unit tests, every
testbench run, the forwarding coverage and the four-state reset check, and
checks that the committed test cases match their generator.

| Target | What it does |
|---|---|
| `make test` | model tests, bench runs, forwarding coverage, four-state reset check |
| `make model` | Murphi model check of the lookahead window (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sim` | every bench run of `design.json` in Verilator |
| `make sim-lookahead` | workload at LOOKAHEAD 2 and 3 |
| `make synth`, `make place`, `make cts`, `make route` | the flow through one stage |
| `make gds` | the flow to GDS, with the ECO stage before fill |
| `make signoff` | every stage from a clean build to GDS, then `signoff`, `make checks`, the scan flush, the four-state check and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/handoff/` |
| `make place-check` | the flow through global placement with the floorplan and scan checks (CI) |
| `make scan-flush` | shifts patterns through every scan chain of the latest database |
| `make checks` | insertion delay, skew, clock arrival table, clock slew, hold-buffer share, SLVT share, utilization |

`signoff run signoff/ocd_engine.toml` runs the sign-off; CI runs it with
`--only lock,design,bench,mutants,coverage` and `--early` on the placed database
(see `.ci/run`).

## Own checks

The checks below cover what `signoff` does not measure. Each is seen to fail
on a bad input.

| Check | Script |
|---|---|
| Insertion delay, skew, clock arrival table, clock slew | `scripts/clock_sinks.tcl`, `scripts/clock_checks.py` |
| Hold-buffer share per macro input group | `scripts/hold_buffers.tcl` |
| SLVT share | `scripts/slvt_share.tcl` |
| Utilization | `scripts/utilization.tcl` |
| Scan flush of every chain | `scripts/scan_flush.py` |
| Four-state reset check | `tb/reset_x_tb.sv` (`make xcheck`) |
| Floorplan, pins, macros, chains and layers | `scripts/check_floorplan.tcl` |

## Documents

`doc/specification.rst` is the specification; `doc/implementation.rst`
gives the floorplan, power grid, scan and clock tree; `doc/integration.rst`
gives the hand-off views and notes for chip integration;
`doc/clock_arrival.rst` is the table of clock arrival at every macro pin and
port register (run signoff_3); `doc/interface.rst` specifies the ports and registers;
`doc/design_review.rst` keeps the review findings and their tests; `runs/`
holds the run table and a record of each run.

# ocd_engine

`ocd_engine` is the octree occupancy decoder engine of a point-cloud decoder
chip. It takes occupied octree nodes in Morton order and the slice's
arithmetic-coded bitstream, and returns the 8-bit child occupancy of every
node, decoding one bin per cycle (one node every eight cycles, 106 M nodes/s
at 850 MHz). It is a flat ASAP7 block of about 50,000 cells and 24 SRAM
macros, implemented with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![Placed design, run place_4](runs/place_4.png)

The design is **not signed off**. The RTL, the testbench, the models and the
flow through placement are in place; clock tree synthesis, routing, GDS and
the first whole sign-off run are the next work. Every open item is listed in
`signoff/pending`.

## Targets and results

Each figure names the run that made it. Timing figures rest on the macros'
typical-only views with a 10% derate, so they are estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Cells at trial synthesis, LOOKAHEAD set nearest 50,000 | about 50,000 | 48,103 at LOOKAHEAD 3 (54,071 at 4) | synth_lookahead_2 | met |
| Cycles per node, sustained workload | 8.0 | 8.0179 | bench `test=workload` at commit 88b35da | missed, pending |
| Latency from handshake or cube close | 18 cycles | 18 | bench `test=workload`, `test=tree` at commit 88b35da | met |
| Placed setup slack at SS, 5% OCV, 35 ps uncertainty | about -59 ps or better | +42.9 ps | place_4 (commit 73505da) | met at placement |
| Global-route overflow after placement | 0 | 0 | place_3 (LOOKAHEAD 4) | met; not run on place_4 |
| Utilization at the start | 53% | 52.8% at trial synthesis, 55.4% placed with taps | place_4 | pending |
| SLVT share of cells | at most 25% | 13.5% placed | place_4 | met at placement |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off mutants at commit 88b35da | met |
| RTL line and branch coverage | 90% | passed | sign-off coverage at commit 88b35da | met |
| Window model check | no error | no error, 9,290,271 states | `make model` | met |
| Insertion delay, port to every flop and macro pin | at most 350 ps | not measured | none | open |
| Skew with macro clock pins | at most 80 ps | not measured | none | open |
| Hold buffers | under 10% of cell area | not measured | none | open |
| Static IR drop per rail | at most 3% | not measured | none | open |
| Setup and hold in func and shift at SS and FF | no negative slack | not measured | none | open |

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
| `make synth`, `make place` | the flow through synthesis or detailed placement |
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

`doc/specification.rst` is the specification, with the floorplan and
clocking; `doc/interface.rst` specifies the ports and registers;
`doc/design_review.rst` keeps the review findings and their tests; `runs/`
holds the run table and a record of each run.

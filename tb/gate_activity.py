#!/usr/bin/env python3
# ============================================================================
# gate_activity.py
# Judges the edge counts of every gated macro clock pin
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COUNTS = ("free_edges", "free_accesses", "free_opens", "free_passes",
          "reset_edges", "reset_opens", "reset_passes", "late_passes")

LINE = re.compile(r"^GATE ACTIVITY (\S+) " + " ".join(rf"{name} (\d+)" for name in COUNTS) + r"\s*$")
ATLAS_PIN = re.compile(r"^ocd_tb\.dut\.u_atlas\.bank\[([0-7])\]\.u_atlas_bank\.u_clk_activity$")
LANE_PIN = re.compile(r"^ocd_tb\.dut\.u_window\.lanes\[([0-7])\]\.u_bin_lane\.u_(context_map|prob_state)_ram"
                      r"\.u_(rclk|wclk)_activity$")

KINDS = ("atlas clk", "map rclk", "map wclk", "prob rclk", "prob wclk")

# Passed edges allowed per access
# Measured on the workload and reset runs of this check, after the edge
# share below, a bank passes up to 4.0 edges per access and a register-file
# read port up to 1.9. A fetch opens the four banks of its buffer for both of
# its cycles but reads only the banks that hold its words, and a read
# request keeps its gate open while its lane writes. A write gate opens with
# its writes alone (0.9), since these runs make no AXI table access, which
# opens every lane's write gate. The bank factor holds for this traffic
# only, because a bank's share of a fetch depends on the tree: the hazards
# and small_large runs reach 6.4 and 8.1 and are not judged here.
PASSES_PER_ACCESS = {"atlas clk": 6, "map rclk": 3, "map wclk": 2, "prob rclk": 3, "prob wclk": 2}

# Passed edges allowed beyond those, as a share of the free edges, for opens
# without an access around slice starts and reset releases. A gate stuck
# open passes every edge, which stays under the bound only at an access
# rate above (1 - EDGE_SHARE) / factor, 16% for a bank and 33% for a read
# port, against at most 6% and 15% in the workload.
EDGE_SHARE = 0.02


def pin_of(path):
    match = ATLAS_PIN.match(path)
    if match:
        return "atlas clk", f"atlas bank {match[1]} clk"
    match = LANE_PIN.match(path)
    if match:
        kind = ("map " if match[2] == "context_map" else "prob ") + match[3]
        return kind, f"lane {match[1]} {kind}"
    return None, None


def expected_pins():
    pins = {f"atlas bank {bank} clk": "atlas clk" for bank in range(8)}
    for lane in range(8):
        for kind in KINDS[1:]:
            pins[f"lane {lane} {kind}"] = kind
    return pins


def read_log(path, failures):
    run = path.stem
    pins = {}
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        failures.append(f"FAIL {run}: log not readable ({error})")
        return run, pins
    for line in text.splitlines():
        if not line.startswith("GATE ACTIVITY"):
            continue
        match = LINE.match(line)
        kind, name = pin_of(match[1]) if match else (None, None)
        if not name:
            failures.append(f"FAIL {run}: line not understood: {line.strip()}")
            continue
        if name in pins:
            failures.append(f"FAIL {run}: {name} reported twice")
            continue
        pins[name] = dict(zip(COUNTS, (int(value) for value in match.groups()[1:])), kind=kind)
    for name in expected_pins():
        if name not in pins:
            failures.append(f"FAIL {run}: no counts for {name}")
    return run, pins


def judge(run, pins, failures):
    edges = {counts["free_edges"] for counts in pins.values()}
    if len(edges) > 1:
        failures.append(f"FAIL {run}: the pins count different clock edges ({sorted(edges)})")
    print(f"Gate activity in run {run}")
    print(f"{'pin':18s} {'edges':>7s} {'accesses':>8s} {'passed':>7s} {'bound':>7s} {'per access':>10s} "
          f"{'reset passes':>12s} {'late':>5s}  verdict")
    for name, kind in expected_pins().items():
        if name not in pins:
            continue
        counts = pins[name]
        edges = counts["free_edges"]
        accesses = counts["free_accesses"]
        passed = counts["free_passes"]
        bound = PASSES_PER_ACCESS[kind] * accesses + EDGE_SHARE * edges
        faults = []
        if edges == 0 or accesses == 0:
            faults.append(f"nothing to judge ({edges} edges, {accesses} accesses after the core reset)")
        if passed > bound:
            faults.append(f"{passed} passed edges, over the bound of {bound:.0f} for {accesses} accesses")
        if passed != counts["free_opens"] or counts["reset_passes"] != counts["reset_opens"]:
            faults.append(f"the pin passed {passed} + {counts['reset_passes']} edges where its gate inputs "
                          f"allow {counts['free_opens']} + {counts['reset_opens']}")
        if counts["late_passes"]:
            faults.append(f"{counts['late_passes']} edges passed after the first edge of a core reset")
        ratio = f"{passed / accesses:10.2f}" if accesses else f"{'-':>10s}"
        print(f"{name:18s} {edges:7d} {accesses:8d} {passed:7d} {bound:7.0f} {ratio} "
              f"{counts['reset_passes']:12d} {counts['late_passes']:5d}  {'FAIL' if faults else 'pass'}")
        failures.extend(f"FAIL {run} {name}: {fault}" for fault in faults)

    print(f"Rates per gate type in run {run} (mean over the pins, range in parentheses)")
    print(f"{'type':10s} {'passed edges':>24s} {'accesses':>24s}")
    for kind in KINDS:
        members = [counts for counts in pins.values() if counts["kind"] == kind and counts["free_edges"]]
        if not members:
            continue
        passed = [counts["free_passes"] / counts["free_edges"] for counts in members]
        accessed = [counts["free_accesses"] / counts["free_edges"] for counts in members]
        print(f"{kind:10s} {rate_text(passed):>24s} {rate_text(accessed):>24s}")


def rate_text(rates):
    return f"{100 * sum(rates) / len(rates):5.1f}% ({100 * min(rates):4.1f}-{100 * max(rates):4.1f}%)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path)
    options = parser.parse_args()

    failures = []
    for path in options.logs:
        run, pins = read_log(path, failures)
        judge(run, pins, failures)
        print()

    for failure in failures:
        print(failure)
    print("GATE ACTIVITY FAIL" if failures else "GATE ACTIVITY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

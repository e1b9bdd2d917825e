#!/usr/bin/env python3
# ============================================================================
# hazard_listed.py
# Empty forwarding bins of a run against its pending row
# ============================================================================

import argparse
import re
import sys

RULES   = (1, 2, 3)
TARGETS = ("slot", "staged", "flight")
LANES   = 8

HEADER  = ["rule", "target", "distance"] + [word for lane in range(LANES) for word in ("lane", str(lane))]
VERDICT = re.compile(r"forwarding coverage has (\d+) empty reachable bins and (\d+) faulty hits$")


class Rejected(Exception):
    pass


def bin_name(key):
    rule, target, distance, lane = key
    return f"rule {rule} {target} distance {distance} lane {lane}"


# The pending row names its bins as "read data at distance D (rule R in lane
# L, ...)", read data being the flight target of the log's table.
LISTED     = re.compile(r"read data at distance (\d+) \(([^)]*)\)")
LISTED_BIN = re.compile(r"rule ([123]) in lane ([0-7])")


def listed_bins(pending, row):
    texts = [line[len(row):] for line in open(pending) if line.startswith(row + " ")]
    if len(texts) != 1:
        raise Rejected(f"{pending} has {len(texts)} rows {row}, not one")
    phrases = LISTED.findall(texts[0])
    if not phrases:
        raise Rejected(f"the row {row} names no bins as 'read data at distance D (rule R in lane L, ...)'")

    bins = set()
    for distance, names in phrases:
        for name in names.split(", "):
            match = LISTED_BIN.fullmatch(name)
            if not match:
                raise Rejected(f"the row {row} has '{name}' where a bin 'rule R in lane L' belongs")
            bins.add((int(match[1]), "flight", int(distance), int(match[2])))
    return bins


def read_table(lines):
    starts = [number for number, line in enumerate(lines) if line.startswith("Forwarding coverage")]
    if len(starts) != 1:
        raise Rejected(f"{len(starts)} coverage tables, not one")
    number = starts[0] + 1
    if number >= len(lines) or lines[number].split() != HEADER:
        raise Rejected("the coverage table has no column header")

    # Table rows
    table = {}
    for number in range(number + 1, len(lines)):
        line = lines[number]
        if line.startswith("Bins marked"):
            break
        fields = line.split()
        if (len(fields) != 3 + LANES or not fields[0].isdigit() or int(fields[0]) not in RULES
                or fields[1] not in TARGETS or not fields[2].isdigit()
                or not all(cell == "-" or cell.isdigit() for cell in fields[3:])):
            raise Rejected(f"line {number + 1} of the log does not parse as a table row: {line.rstrip()}")
        key = (int(fields[0]), fields[1], int(fields[2]))
        if key in table:
            raise Rejected(f"line {number + 1} repeats rule {key[0]} {key[1]} distance {key[2]}")
        if "-" in fields[3:] and set(fields[3:]) != {"-"}:
            raise Rejected(f"line {number + 1} marks some lanes unreachable but not all")
        table[key] = fields[3:]
    else:
        raise Rejected("the coverage table has no 'Bins marked' line after it")

    # Every rule, target and distance once
    distances = range(1, max((key[2] for key in table), default=0) + 1)
    missing = [(rule, target, distance) for rule in RULES for target in TARGETS for distance in distances
               if (rule, target, distance) not in table]
    if not table:
        raise Rejected("the coverage table has no rows")
    if missing:
        rule, target, distance = missing[0]
        raise Rejected(f"the coverage table has no row rule {rule} {target} distance {distance} "
                     f"({len(missing)} missing)")
    return table, number


def read_log(path):
    lines = open(path).read().splitlines()
    table, end = read_table(lines)

    # Totals of the log itself
    marked = re.fullmatch(r"Bins marked - cannot be reached \((\d+)\):.*", lines[end])
    totals = [line for line in lines if line.startswith("Empty reachable bins: ")]
    verdicts = [VERDICT.search(line) for line in lines if "forwarding coverage has" in line]
    if not marked:
        raise Rejected(f"line {end + 1} does not parse: {lines[end]}")
    if len(totals) != 1 or not re.fullmatch(r"Empty reachable bins: \d+", totals[0]):
        raise Rejected("no single line 'Empty reachable bins: N'")
    if len(verdicts) != 1 or not verdicts[0]:
        raise Rejected("no single line 'forwarding coverage has N empty reachable bins and M faulty hits'")

    empty = {(*key, lane) for key, cells in table.items() for lane, cell in enumerate(cells) if cell == "0"}
    unreachable = sum(cells.count("-") for cells in table.values())
    checks = [
        (unreachable == int(marked[1]), f"{unreachable} bins marked -, the log gives {marked[1]}"),
        (len(empty) == int(totals[0].split()[-1]), f"{len(empty)} empty bins in the table, the log gives {totals[0]}"),
        (len(empty) == int(verdicts[0][1]), f"{len(empty)} empty bins in the table, the verdict gives {verdicts[0][1]}"),
        (verdicts[0][2] == "0", f"the verdict gives {verdicts[0][2]} faulty hits"),
        (not any(line.startswith("Hits outside") for line in lines), "hits outside the window's slots or lanes"),
        ("HAZARD COVERAGE FAIL" in lines, "no line 'HAZARD COVERAGE FAIL'"),
    ]
    for good, message in checks:
        if not good:
            raise Rejected(message)

    # Nothing else failed
    benches = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not benches or any(line != "BENCH PASS" for line in benches):
        raise Rejected(f"bench verdicts {benches or 'missing'}, not BENCH PASS")
    errors = [line for line in lines if re.search(r"%Error|Assertion failed", line) and not VERDICT.search(line)]
    if errors:
        raise Rejected(f"another error: {errors[0]}")
    return table, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--row", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        listed = listed_bins(args.pending, args.row)
        table, empty = read_log(args.log)
    except (OSError, Rejected) as error:
        print(f"hazard_listed: FAIL, {error}")
        return 1

    for key in sorted(empty & listed):
        print(f"hazard_listed: {bin_name(key)} is empty, listed in {args.row}")
    for key in sorted(empty - listed):
        print(f"hazard_listed: FAIL, {bin_name(key)} is empty and not listed in {args.row}")
    for key in sorted(listed - empty):
        cells = table.get(key[:3], ["-"] * LANES)
        state = "is not a reachable bin" if cells[key[3]] == "-" else f"has {cells[key[3]]} hits"
        print(f"hazard_listed: FAIL, {bin_name(key)} is listed in {args.row} but {state}")
    if empty != listed:
        return 1
    print(f"hazard_listed: {args.log}: the {len(empty)} empty reachable bins are exactly the listed ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# hazard_seeds.py
# Forwarding coverage summed over coverage runs
# ============================================================================

import re
import sys

ROW = re.compile(r"^\s*([123])\s+(slot|staged|flight)\s+(\d+)\s+((?:\s*(?:\d+|-)){8})\s*$")


def read_table(path):
    table = {}
    in_table = False
    faults = False
    for line in open(path):
        if line.startswith("Forwarding coverage"):
            in_table = True
            continue
        if line.startswith("Hits outside"):
            faults = True
        if not in_table:
            continue
        match = ROW.match(line)
        if match:
            key = (int(match.group(1)), match.group(2), int(match.group(3)))
            table[key] = match.group(4).split()
        elif line.startswith("Bins marked"):
            break
    return table, faults


def main(paths):
    if not paths:
        print("hazard-coverage-seeds: no logs given")
        return 1
    total = {}
    for path in paths:
        try:
            table, faults = read_table(path)
        except OSError as error:
            print(f"hazard-coverage-seeds: {error}")
            return 1
        if not table:
            print(f"hazard-coverage-seeds: no coverage table in {path}")
            return 1
        if faults:
            print(f"hazard-coverage-seeds: hits outside the window's slots or lanes in {path}")
            return 1
        if total and set(table) != set(total):
            print(f"hazard-coverage-seeds: {path} has other bins than the first log")
            return 1
        for key, cells in table.items():
            sums = total.setdefault(key, [0 if cell != "-" else "-" for cell in cells])
            for lane, cell in enumerate(cells):
                if (cell == "-") != (sums[lane] == "-"):
                    print(f"hazard-coverage-seeds: bin {key} lane {lane} is reachable in one log only")
                    return 1
                if cell != "-":
                    sums[lane] += int(cell)

    empty = 0
    print(f"Forwarding coverage over {len(paths)} runs")
    print("rule  target  distance" + "".join(f"{'lane ' + str(lane):>10}" for lane in range(8)))
    for key in sorted(total):
        cells = total[key]
        empty += sum(1 for cell in cells if cell == 0)
        print(f"{key[0]:4d}  {key[1]:6s}  {key[2]:8d}  " + "".join(f"{cell:>10}" for cell in cells))
    print(f"Empty reachable bins: {empty}")
    if empty:
        print("HAZARD SEEDS FAIL")
        return 1
    print("HAZARD SEEDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ============================================================================
# walk_drain.py
# Walk drain bench runs, rule counts and mutant table
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_bench import run_one  # noqa: E402

RULES = (1, 2, 3, 4)

# Rules that no run can reach, by LOOKAHEAD, with the reason. The queue
# drains only after the walker has ended the older cube's walk, and the
# walker must walk the cube in between before it comes to the draining
# buffer. By then most queued words are written, and the drain, stalled
# only by the fetches and walker reads of that buffer, stays ahead of it.
BEHIND_DRAIN = ("the walker never finds every written node while a word is queued, "
                "since it comes to the draining buffer late and the drain stays ahead")
UNREACHABLE = {
    (2, 1): "at two slots the second node of the cube in between waits for the older cube's "
            "last slot, so the drain has ended when the walker comes to the buffer",
    (2, 2): BEHIND_DRAIN, (2, 3): BEHIND_DRAIN, (2, 4): BEHIND_DRAIN,
    (3, 2): BEHIND_DRAIN, (3, 3): BEHIND_DRAIN, (3, 4): BEHIND_DRAIN,
}


# ----------------------------------------------------------------------------
# Runs of one build
# ----------------------------------------------------------------------------

def parse_log(text):
    rules = {int(rule): int(count) for rule, count in re.findall(r"^WALK DRAIN RULE (\d) (\d+)$", text, re.M)}
    violations = re.search(r"^WALK DRAIN VIOLATIONS (\d+)$", text, re.M)
    failures = [line for line in text.splitlines()
                if line.startswith("FAIL cycle") or line.startswith("WALK CHECK FAIL")]
    return rules, int(violations[1]) if violations else None, failures


def run(options):
    period = json.loads(Path(options.design).read_text())["clocks"][0]["period_ns"]
    log_dir = Path(options.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    for plusargs in options.plusargs:
        name, verdict, seconds, _, _, log = run_one(options.binary, plusargs, period, log_dir, options.timeout)
        rules, violations, failures = parse_log(log.read_text(errors="replace"))
        if violations is None and verdict == "BENCH PASS":
            verdict = "no checker report"
        how = []
        if violations:
            how.append("checker")
        if any(line.startswith("FAIL cycle") for line in failures):
            how.append("occupancy" if any("occupancy" in line for line in failures) else "bench")
        if verdict != "BENCH PASS" and not how:
            how.append(verdict)
        results.append({"run": name, "passed": verdict == "BENCH PASS", "how": how, "rules": rules,
                        "violations": violations, "first": failures[0] if failures else "",
                        "seconds": round(seconds, 2)})
    Path(options.result).write_text(json.dumps(results, indent=1) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Rule counts of the unmutated RTL
# ----------------------------------------------------------------------------

def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError):
        return None


def judge(options):
    failed = False
    totals = {}
    print(f"{'LOOKAHEAD':>9s} {'run':56s} " + " ".join(f"{'rule ' + str(r):>7s}" for r in RULES) + "  verdict")
    for slots, path in zip(options.slots, options.results):
        results = load(path)
        if results is None:
            print(f"{slots:9d} no results in {path}")
            failed = True
            continue
        totals[slots] = {rule: 0 for rule in RULES}
        for result in results:
            for rule in RULES:
                totals[slots][rule] += result["rules"].get(str(rule), result["rules"].get(rule, 0))
            verdict = "pass" if result["passed"] else "FAIL (" + ", ".join(result["how"]) + ")"
            print(f"{slots:9d} {result['run']:56s} " +
                  " ".join(f"{result['rules'].get(str(r), 0):7d}" for r in RULES) + f"  {verdict}")
            if not result["passed"]:
                failed = True
                if result["first"]:
                    print(f"{'':9s} {result['first']}")
    print()
    for slots, counts in totals.items():
        print(f"WALK DRAIN RULES LOOKAHEAD {slots}: " + ", ".join(f"rule {r} {counts[r]}" for r in RULES))
        for rule in RULES:
            reason = UNREACHABLE.get((slots, rule))
            if reason and counts[rule] == 0:
                print(f"LISTED LOOKAHEAD {slots}: rule {rule} never holds the walker back: {reason}")
            elif reason:
                print(f"FAIL LOOKAHEAD {slots}: rule {rule} is listed as unreachable but held the walker "
                      f"back {counts[rule]} times")
                failed = True
            elif counts[rule] == 0:
                print(f"FAIL LOOKAHEAD {slots}: rule {rule} never held the walker back")
                failed = True
    print("walk-drain: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Mutant table
# ----------------------------------------------------------------------------

# A mutant is caught when a run fails on an occupancy or on the checker. The
# old rule is caught when no rule holds the walker back in any run, where the
# unmutated RTL has hits, or by the nine-cycle check of the sweep.
def table(options):
    failed = False
    reference = {}
    for slots in options.slots:
        reference[slots] = load(Path(options.root) / f"none.{slots}" / "result.json")
    print(f"{'mutant':16s} {'LOOKAHEAD':>9s} {'runs failed':>11s} {'rule hits':>10s}  how")
    for mutant in options.mutants:
        caught = False
        for slots in options.slots:
            results = load(Path(options.root) / f"{mutant}.{slots}" / "result.json")
            if results is None:
                print(f"{mutant:16s} {slots:9d} no results (sed, build or run error)")
                failed = True
                continue
            hits = sum(sum(int(count) for count in result["rules"].values()) for result in results)
            failing = [result for result in results if not result["passed"]]
            how = sorted({way for result in failing for way in result["how"]})
            if mutant == "none":
                note = "every run passes" if not failing else "unmutated RTL fails"
                failed |= bool(failing)
            elif failing:
                caught = True
                note = "caught: " + ", ".join(how)
            elif mutant == options.old_rule and reference[slots] is not None and hits == 0 and \
                    sum(sum(int(c) for c in r["rules"].values()) for r in reference[slots]) > 0:
                caught = True
                note = "caught: no rule held the walker back"
            else:
                note = "not caught"
            print(f"{mutant:16s} {slots:9d} {len(failing):5d} of {len(results):<3d} {hits:10d}  {note}")
        if mutant == options.old_rule:
            sweep = Path(options.root) / f"{mutant}.sweep" / "verdict.txt"
            verdict = sweep.read_text().strip() if sweep.exists() else "missing"
            print(f"{mutant:16s} {'2':>9s} {'workload':>11s} {'':10s}  lookahead-sweep nine-cycle check: {verdict}")
            caught |= verdict == "FAIL"
        if mutant == "none":
            continue
        if mutant in options.equivalent:
            print(f"{mutant:16s} no change in any run (not proved equivalent): " +
                  ("caught, so the listing is wrong" if caught else BEHIND_DRAIN))
            failed |= caught
        elif not caught:
            print(f"{mutant:16s} SURVIVED")
            failed = True
    print("walk-drain-mutants: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("run")
    command.add_argument("binary")
    command.add_argument("--plusargs", action="append", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--design", default="design.json")
    command.add_argument("--timeout", type=int, default=120)

    command = commands.add_parser("judge")
    command.add_argument("--slots", type=int, nargs="+", required=True)
    command.add_argument("--results", nargs="+", required=True)

    command = commands.add_parser("table")
    command.add_argument("--root", required=True)
    command.add_argument("--slots", type=int, nargs="+", required=True)
    command.add_argument("--mutants", nargs="+", required=True)
    command.add_argument("--equivalent", nargs="*", default=[])
    command.add_argument("--old-rule", required=True)

    options = parser.parse_args()
    return {"run": run, "judge": judge, "table": table}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())

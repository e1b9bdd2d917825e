#!/usr/bin/env python3
# ============================================================================
# slice_timing_mutants.py
# Slice timing mutant runs and table
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_bench import run_one  # noqa: E402

STATUS_RUNS = ("test=status,axiphase=0", "test=status,axiphase=1")
RATE_RUNS = tuple(f"test=rate,cases=cube_rate_{name}" for name in ("1", "2", "3", "queue"))

# Runs that must fail on each mutant, and the message that each of their
# failures must carry. Every other run must pass.
EXPECTED = {
    "none": ((), None),
    "status_late": (STATUS_RUNS, r"STATUS 000 at h\+20 \(edge \d+\), neither busy nor done"),
    "count_late": (STATUS_RUNS, r"CYCLE_COUNT [0-9a-f]+ at h\+20 \(edge \d+\), busy falling at h\+20, "
                                r"but [0-9a-f]+ long after completion"),
    "walk_scan": (RATE_RUNS, r"cube_rate_\w+: \d+ pairs above 18 cycles, worst 19 at results \d+ and \d+"),
}


# ----------------------------------------------------------------------------
# Runs of one copy
# ----------------------------------------------------------------------------

def run(options):
    period = json.loads(Path(options.design).read_text())["clocks"][0]["period_ns"]
    log_dir = Path(options.logs)
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    for plusargs in options.plusargs:
        name, verdict, seconds, _, _, log = run_one(options.binary, plusargs, period, log_dir, options.timeout)
        text = log.read_text(errors="replace")
        results.append({"run": name, "verdict": verdict,
                        "failures": [line for line in text.splitlines() if line.startswith("FAIL")],
                        "seconds": round(seconds, 2)})
    Path(options.result).write_text(json.dumps(results, indent=1) + "\n")
    return 0


# ----------------------------------------------------------------------------
# Mutant table
# ----------------------------------------------------------------------------

def load(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError):
        return None


def judge_run(result, must_fail, message):
    if not must_fail:
        return result["verdict"] == "BENCH PASS", "passes" if result["verdict"] == "BENCH PASS" else "FAILS"
    if result["verdict"] != "BENCH FAIL" or not result["failures"]:
        return False, "passes" if result["verdict"] == "BENCH PASS" else result["verdict"]
    pattern = re.compile(r"^FAIL cycle \d+: " + message + "$")
    stray = [line for line in result["failures"] if not pattern.match(line)]
    if stray:
        return False, "fails otherwise"
    return True, "fails with the expected message"


def table(options):
    failed = False
    print(f"{'mutant':12s} {'run':36s} {'expected':9s} result")
    for mutant in options.mutants:
        if mutant not in EXPECTED:
            print(f"{mutant:12s} no expectation in tb/slice_timing_mutants.py")
            failed = True
            continue
        must_fail, message = EXPECTED[mutant]
        results = load(Path(options.root) / mutant / "result.json")
        if results is None:
            print(f"{mutant:12s} no results (edit, build or run error)")
            failed = True
            continue
        names = [result["run"] for result in results]
        missing = [name for name in must_fail if name not in names]
        if missing:
            print(f"{mutant:12s} the runs {', '.join(missing)} are missing")
            failed = True
        outcomes = []
        for result in results:
            expected = result["run"] in must_fail
            right, note = judge_run(result, expected, message)
            outcomes.append(right)
            print(f"{mutant:12s} {result['run']:36s} {'fail' if expected else 'pass':9s} {note}"
                  + ("" if right else "  (not as expected)"))
            if result["failures"]:
                print(f"{'':12s} {result['failures'][0]}")
        if all(outcomes) and not missing:
            verdict = "every run passes" if mutant == "none" else "caught as expected"
        else:
            verdict = "NOT AS EXPECTED"
            failed = True
        print(f"{mutant:12s} {verdict}")
    print("slice-timing-mutants: " + ("FAIL" if failed else "PASS"))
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

    command = commands.add_parser("table")
    command.add_argument("--root", required=True)
    command.add_argument("--mutants", nargs="+", required=True)

    options = parser.parse_args()
    return {"run": run, "table": table}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())

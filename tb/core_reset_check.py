#!/usr/bin/env python3
# ============================================================================
# core_reset_check.py
# Tables after a core reset against the reference model
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

from ocd_context import MAP_ROWS, PROBABILITY_ROWS, LANES, Tables  # noqa: E402
from ocd_model import decode_slice  # noqa: E402

CASE_MAGIC = 0x0CD0CA5E00000001
EPISODE = re.compile(r"^EPISODE (\d+) (\S+) (\d+) (\d+) (\d+) (\S+) (-?\d+) (\d+)$")
ROW = re.compile(r"^TABLE ([01]) (\d) (\d+) ([0-9a-fA-F]{16})$")
REQUIRED_PHASES = ("held", "write_read")


# ----------------------------------------------------------------------------
# Cases and the model
# ----------------------------------------------------------------------------

def read_case(name):
    words = []
    for line in (REPOSITORY / "tests" / "cases" / (name + ".mem")).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    if words[0] != CASE_MAGIC:
        raise ValueError("%s: no case header" % name)
    first_depth = words[1] & 0xF
    last_depth = (words[1] >> 4) & 0xF
    first_count, stream_bytes, records, presets = words[2], words[3], words[4], words[5]
    beats = (stream_bytes + 7) // 8
    position = 8
    nodes = [word & ((1 << 36) - 1) for word in words[position:position + first_count]]
    position += first_count
    stream = b"".join(word.to_bytes(8, "little") for word in words[position:position + beats])[:stream_bytes]
    position += beats
    expected = [((word >> 44) & 0xF, (word >> 8) & ((1 << 36) - 1), word & 0xFF)
                for word in words[position:position + records]]
    position += records
    preset_list = [(words[position + 2 * i], words[position + 2 * i + 1]) for i in range(presets)]
    return first_depth, last_depth, nodes, stream, expected, preset_list


class CaseModel:
    def __init__(self, name):
        first_depth, last_depth, nodes, stream, expected, self.presets = read_case(name)
        result = decode_slice(first_depth, last_depth, nodes, stream, presets=self.presets, trace=True)
        if result.records != expected:
            raise ValueError("%s: the model does not decode the case's records" % name)
        self.trace = result.trace

    def tables_after(self, bins):
        tables = Tables(self.presets)
        for item in self.trace[:bins]:
            tables.update(item.lane, item.pattern, item.context, item.k, item.bin)
        return tables


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

class Episode:
    def __init__(self, log, match):
        self.log = log
        self.number = int(match[1])
        self.case = match[2]
        self.lookahead = int(match[3])
        self.axi_phase = int(match[4])
        self.delay = int(match[5])
        self.phase = match[6]
        self.target = int(match[7])
        self.bins = int(match[8])
        self.rows = {}
        self.ended = False


def read_log(path):
    episodes = []
    current = None
    passed = False
    for line in path.read_text(errors="replace").splitlines():
        match = EPISODE.match(line)
        if match:
            current = Episode(path, match)
            episodes.append(current)
            continue
        match = ROW.match(line)
        if match and current is not None:
            current.rows[(int(match[1]), int(match[2]), int(match[3]))] = int(match[4], 16)
            continue
        if line.startswith("EPISODE END") and current is not None:
            current.ended = True
            current = None
        if line.strip() == "BENCH PASS":
            passed = True
    return episodes, passed


def compare(episode, tables):
    differences = []
    for lane in range(LANES):
        for table, rows, expected in ((0, MAP_ROWS, tables.maps[lane]), (1, PROBABILITY_ROWS, tables.probabilities[lane])):
            for row in range(rows):
                value = episode.rows.get((table, lane, row))
                if value != expected[row]:
                    differences.append((table, lane, row, value, expected[row]))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    options = parser.parse_args()

    failed = []
    models = {}
    results = []
    phases = {}
    for name in options.logs:
        path = Path(name)
        if not path.exists():
            failed.append("%s: no log" % name)
            continue
        episodes, passed = read_log(path)
        if not passed:
            failed.append("%s: the bench did not pass" % name)
        if not episodes:
            failed.append("%s: no tables read back" % name)
        for episode in episodes:
            if episode.case not in models:
                models[episode.case] = CaseModel(episode.case)
            model = models[episode.case]
            if not episode.ended or len(episode.rows) != LANES * (MAP_ROWS + PROBABILITY_ROWS):
                failed.append("%s episode %d: %d rows read back" % (name, episode.number, len(episode.rows)))
                continue
            if episode.bins > len(model.trace):
                failed.append("%s episode %d: %d bins, the slice has %d" % (name, episode.number, episode.bins,
                                                                           len(model.trace)))
                continue
            differences = compare(episode, model.tables_after(episode.bins))
            results.append((episode, len(differences)))
            phases.setdefault((episode.lookahead, episode.case), set()).add(episode.phase)
            for table, lane, row, value, expected in differences[:4]:
                print("MISMATCH %s episode %d (%s, %s, cycle %d, %d bins): %s lane %d row %d read %s, model %016x"
                      % (path.name, episode.number, episode.case, episode.phase, episode.target, episode.bins,
                         "probability" if table else "map", lane, row,
                         "none" if value is None else "%016x" % value, expected))
            if differences:
                failed.append("%s episode %d: %d rows differ from the model" % (name, episode.number,
                                                                               len(differences)))

    # Table of episodes
    print("Tables read back after a core reset, against the model after the bins decoded")
    print("%-9s %-8s %-13s %5s %-11s %6s %6s %6s %10s" % ("LOOKAHEAD", "AXI edge", "case", "delay", "phase", "cycle",
                                                          "bins", "rows", "mismatches"))
    for episode, count in sorted(results, key=lambda item: (item[0].lookahead, item[0].axi_phase, item[0].number)):
        print("%-9d %-8s %-13s %5d %-11s %6s %6d %6d %10d"
              % (episode.lookahead, "odd" if episode.axi_phase else "even", episode.case, episode.delay,
                 episode.phase, "-" if episode.target < 0 else str(episode.target), episode.bins,
                 len(episode.rows), count))

    # Each case at each LOOKAHEAD needs a reset on a held write and on a
    # write that meets a map read
    for (lookahead, case), seen in sorted(phases.items()):
        for phase in REQUIRED_PHASES:
            if phase not in seen:
                failed.append("LOOKAHEAD %d, %s: no core reset in phase %s" % (lookahead, case, phase))

    for message in failed:
        print("FAIL %s" % message)
    print("CORE RESET TABLES %s: %d episodes, %d failures" % ("PASS" if not failed else "FAIL", len(results),
                                                              len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

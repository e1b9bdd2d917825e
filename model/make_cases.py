#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Engine test cases from synthetic scenes
# ============================================================================

import argparse
import os
import random
import sys

from ocd_context import (LANES, TABLE_MAP, TABLE_PROBABILITY, NodeLimitError,
                         Tables, code_slice, map_row, morton_decode,
                         morton_encode, pack_entry, replace16, table_address)
from ocd_encoder import encode_slice
from ocd_model import ArithmeticDecoder, decode_slice
import scenes

CASE_NAMES = (
    "workload",
    "tree",
    "tkeep_1",
    "tkeep_2",
    "tkeep_3",
    "tkeep_7",
    "tkeep_8",
    "tkeep_0",
    "underrun",
    "hazard_plane",
    "hazard_grid",
    "small_large",
    "bit_window",
    "buffer_reuse",
    "single",
    "single_corner",
)

MAGIC = 0x0CD0CA5E00000001
FLAG_UNDERRUN = 1
FLAG_EMPTY_LAST_BEAT = 2
FLAG_START_POSITIONS = 4
MAX_WORDS = 1 << 17

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

class CaseDefinition:
    def __init__(self, name, scene, first_depth, last_depth, presets=(),
                 padding=0, cut=0, empty_last_beat=False,
                 start_positions=False):
        self.name = name
        self.scene = scene
        self.first_depth = first_depth
        self.last_depth = last_depth
        self.first_nodes = scene.nodes(first_depth)
        self.presets = list(presets)
        self.padding = padding
        self.cut = cut
        self.empty_last_beat = empty_last_beat
        self.start_positions = start_positions


def natural_length(scene, first_depth, last_depth):
    return len(encode_slice(first_depth, last_depth, scene.nodes(first_depth),
                            scene.levels).stream)


def short_slice(last_beat_bytes, padded, seed):
    # Short slices take depths 3 to 5 of a small object scene. Without
    # padding, seeds are tried in order until the flush length fits.
    while True:
        scene = scenes.object_scene(seed)
        length = natural_length(scene, 3, 5)
        if padded:
            padding = (last_beat_bytes - length) % 8
            if padding == 0 or last_beat_bytes == 7:
                padding += 8
            return scene, padding
        if length % 8 == last_beat_bytes % 8:
            return scene, 0
        seed += 1


def boundary_presets(scene, first_depth, last_depth):
    # In the two most used map rows of each lane, even entries step their
    # context up on the next bin 1 and odd entries step on any next bin.
    # The probability rows of those contexts get values at the MPS boundary
    # and at both ends of the 16-bit range.
    traversal = encode_slice(first_depth, last_depth,
                             scene.nodes(first_depth), scene.levels,
                             trace=True)
    usage = [{} for _ in range(LANES)]
    for item in traversal.trace:
        row = map_row(item.pattern)
        usage[item.lane][row] = usage[item.lane].get(row, 0) + 1

    presets = []
    for lane in range(LANES):
        rows = sorted(usage[lane], key=lambda row: (-usage[lane][row], row))[:2]
        for rank, row in enumerate(rows):
            word = 0
            contexts = []
            for entry in range(4):
                context = 12 + 8 * rank + 2 * entry + (lane & 1)
                if entry & 1:
                    state = (context - 1) * 16
                else:
                    state = (context + 1) * 16 + 15
                word = replace16(word, entry, pack_entry(context, state))
                contexts.append(context)
            presets.append((table_address(TABLE_MAP, lane, row), word))
            for context in contexts[:2]:
                probabilities = (0x8000, 0x7FFF, 0xFFFF, 0x0000)
                if context & 1:
                    probabilities = (0x0400, 0xFC00, 0x8001, 0x7FF0)
                word = 0
                for k, value in enumerate(probabilities):
                    word = replace16(word, k, value)
                presets.append((table_address(TABLE_PROBABILITY, lane, context),
                                word))
    return presets


def buffer_reuse_scene(seed=11):
    # Depth 7 is the host's depth. Eight cubes in Morton order alternate
    # two dense and two sparse, so each sparse cube takes a buffer whose
    # banks still hold a dense cube's words. Every sparse cube writes address
    # 0x6F of each bank, and its nodes at z = 13 have neighbours at z = 14
    # only in the dense cube's words, which must read as empty.
    rng = random.Random(seed)
    occupancies = {}
    for cube in range(8):
        base = [32 * (cube >> axis & 1) for axis in range(3)]
        nodes = set()
        if cube & 2 == 0:
            for x in range(22, 32):
                for y in range(22, 32):
                    for z in range(4, 18):
                        if rng.random() < 0.35:
                            nodes.add((x, y, z))
        else:
            for x in (25, 29):
                for y in (25, 29):
                    nodes.add((x, y, 6))
            for x in range(22, 32):
                for y in range(22, 32):
                    if rng.random() < 0.3:
                        nodes.add((x, y, 13))
        for x, y, z in nodes:
            code = morton_encode(base[0] + x, base[1] + y, base[2] + z)
            occupancies[code] = rng.randrange(1, 256)
    return scenes.scene_from_occupancies(occupancies, 7, "buffer_reuse")


def definition(name):
    if name == "workload":
        return CaseDefinition(name, scenes.workload_scene(),
                              scenes.WORKLOAD_FIRST_DEPTH,
                              scenes.WORKLOAD_LAST_DEPTH)
    if name == "tree":
        return CaseDefinition(name, scenes.tree_scene(), 0, 7)
    if name.startswith("tkeep_"):
        last_beat_bytes = int(name[len("tkeep_"):])
        padded = last_beat_bytes in (0, 2, 7)
        scene, padding = short_slice(last_beat_bytes, padded,
                                     100 + 10 * last_beat_bytes)
        return CaseDefinition(name, scene, 3, 5, padding=padding,
                              empty_last_beat=last_beat_bytes == 0)
    if name == "underrun":
        return CaseDefinition(name, scenes.object_scene(1), 4, 6, cut=5)
    if name == "hazard_plane":
        return CaseDefinition(name, scenes.hazard_plane_scene(), 5, 6)
    if name == "hazard_grid":
        scene = scenes.hazard_grid_scene()
        return CaseDefinition(name, scene, 7, 7,
                              presets=boundary_presets(scene, 7, 7))
    if name == "small_large":
        return CaseDefinition(name, scenes.small_large_scene(), 6, 6)
    if name == "buffer_reuse":
        return CaseDefinition(name, buffer_reuse_scene(), 7, 7)
    if name == "single":
        return CaseDefinition(name, scenes.single_scene(), scenes.SINGLE_DEPTH,
                              scenes.SINGLE_DEPTH)
    if name == "single_corner":
        return CaseDefinition(name, scenes.single_corner_scene(), 4, 6)
    if name == "bit_window":
        return CaseDefinition(name, scenes.object_scene(3), 4, 6,
                              start_positions=True)
    raise KeyError(name)


def case_nodes(name):
    # Node lists per depth in decode order, read from the scene.
    # The underrun case decodes to the same node lists (checked in build).
    case = definition(name)
    return scenes.decode_order_levels(case.scene, case.first_depth,
                                      case.last_depth, case.first_nodes)


# ----------------------------------------------------------------------------
# Encoding and expected results
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, definition, stream, result):
        self.definition = definition
        self.stream = stream
        self.records = result.records
        self.underrun = result.underrun
        self.consumed_bits = result.consumed_bits
        self.trace = result.trace
        self.positions = None

    @property
    def flags(self):
        flags = FLAG_UNDERRUN if self.underrun else 0
        if self.definition.empty_last_beat:
            flags |= FLAG_EMPTY_LAST_BEAT
        if self.definition.start_positions:
            flags |= FLAG_START_POSITIONS
        return flags


def start_positions(case, stream):
    # Stream bit at which each node's first bin begins, in decode order
    decoder = ArithmeticDecoder(stream)
    positions = []

    def code_bin(probability, depth, morton, lane):
        if lane == 0:
            positions.append(decoder.consumed_bits)
        return decoder.decode(probability)

    code_slice(case.first_depth, case.last_depth, case.first_nodes,
               Tables(case.presets), code_bin)
    return positions


def build(name):
    case = definition(name)
    encoded = encode_slice(case.first_depth, case.last_depth, case.first_nodes,
                           case.scene.levels, case.presets)
    stream = encoded.stream
    if case.cut:
        stream = stream[:-case.cut]
    if case.padding:
        rng = random.Random(len(stream) * 131 + case.padding)
        stream += bytes(rng.randrange(1, 256) for _ in range(case.padding))

    try:
        result = decode_slice(case.first_depth, case.last_depth,
                              case.first_nodes, stream, presets=case.presets,
                              trace=True,
                              node_limit=2 * len(encoded.records) + 1000)
    except NodeLimitError as error:
        raise RuntimeError("%s: decoder and encoder disagree, %s"
                           % (name, error))

    if case.cut:
        if not result.underrun:
            raise RuntimeError("%s: the cut stream does not underrun" % name)
        if result.records == encoded.records:
            raise RuntimeError("%s: the cut changes no occupancy" % name)
        decoded = [(depth, morton) for depth, morton, _ in result.records]
        expected = [(depth, morton) for depth, morton, _ in encoded.records]
        if decoded != expected:
            raise RuntimeError("%s: the cut changes the node lists" % name)
    else:
        if result.records != encoded.records or result.underrun:
            raise RuntimeError("%s: decoder and encoder disagree" % name)
    if case.empty_last_beat and len(stream) % 8:
        raise RuntimeError("%s: an empty last beat needs full beats" % name)
    check_structure(case)
    built = Case(case, stream, result)
    if case.start_positions:
        built.positions = start_positions(case, stream)
        check_positions(built)
    return built


def check_structure(case):
    if case.name == "tree":
        levels = case.scene.levels
        if sorted(levels[1]) != [0, 1]:
            raise RuntimeError("tree: the root must have children 0 and 1")
        pairs = [(a, b) for a in levels[2] if a >> 3 == 0
                 for b in levels[2] if b >> 3 == 1
                 and all(abs(p - q) <= 1 for p, q in
                         zip(morton_decode(a), morton_decode(b)))]
        if not pairs:
            raise RuntimeError("tree: no child of A neighbours a child of B")
    if case.name == "small_large":
        cubes = []
        for morton in case.first_nodes:
            if not cubes or cubes[-1][0] != morton >> 15:
                cubes.append((morton >> 15, []))
            cubes[-1][1].append(morton & 0x7FFF)
        sizes = [len(codes) for _, codes in cubes]
        mixed = cubes[2][1] if len(cubes) > 3 else []
        middle = [code for code in mixed if 64 <= code <= 447]
        if (len(cubes) < 4 or sizes[0] < 100 or sizes[1] != 2
                or mixed[0] != 63 or len(middle) < 100
                or len(mixed) <= len(middle) + 1
                or mixed[len(middle) + 1] < 448):
            raise RuntimeError("small_large: cube sequence not as intended")
    if case.name == "single":
        check_single(case)


def check_single(case):
    sizes = {}
    for morton in case.first_nodes:
        sizes[morton >> 15] = sizes.get(morton >> 15, 0) + 1
    groups = scenes.SINGLE_SWEEP_GROUPS
    expected = [1, 60, 1, 1, 1, 1, 1, 100, 1, 40, 1, 21, 1, 2]
    expected += [4, 1, 2] * groups + [1]
    corners = [10, 11, 12, 13, 14 + 3 * groups]
    if ([sizes.get(cube, 0) for cube in range(len(expected))] != expected
            or len(sizes) != len(expected)
            or any((cube << 15 | 0x7FFF) not in case.first_nodes
                   for cube in corners)):
        raise RuntimeError("single: cube sequence not as intended")


def check_positions(case):
    # A node that starts within nine bits of a word boundary already has
    # 56 bits in its own word, so it must not wait for the next word.
    positions = case.positions
    name = case.definition.name
    if len(positions) != len(case.records) or positions[-1] >= 1 << 16:
        raise RuntimeError("%s: start positions do not fit the records" % name)
    early = [p for p in positions if p >= 64 and p % 64 <= 8]
    if len(early) < 8:
        raise RuntimeError("%s: only %d nodes start near a word boundary"
                           % (name, len(early)))


def hazard_counts(trace):
    by_node = {}
    for item in trace:
        by_node.setdefault(item.node, [None] * LANES)[item.lane] = item
    nodes = [by_node[index] for index in sorted(by_node)]
    counts = {}
    for distance in (1, 2):
        map_rows = probability_rows = context_changes = 0
        for index in range(distance, len(nodes)):
            for lane in range(LANES):
                young = nodes[index][lane]
                old = nodes[index - distance][lane]
                if map_row(young.pattern) == map_row(old.pattern):
                    map_rows += 1
                if young.context == old.context:
                    probability_rows += 1
                if (young.pattern == old.pattern
                        and old.new_context != old.context):
                    context_changes += 1
        counts[distance] = (map_rows, probability_rows, context_changes)
    return counts


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def word(value):
    return "%016X" % (value & ((1 << 64) - 1))


def case_lines(case):
    definition = case.definition
    stream = case.stream
    lines = [
        "// Generated by model/make_cases.py, case %s" % definition.name,
        "// first_depth %d, last_depth %d, nodes %d, bytes %d, records %d, "
        "presets %d, padding %d, cut %d"
        % (definition.first_depth, definition.last_depth,
           len(definition.first_nodes), len(stream), len(case.records),
           len(definition.presets), definition.padding, definition.cut),
        "// header",
        word(MAGIC),
        word(definition.last_depth << 4 | definition.first_depth),
        word(len(definition.first_nodes)),
        word(len(stream)),
        word(len(case.records)),
        word(len(definition.presets)),
        word(case.flags),
        word(0),
        "// first depth nodes",
    ]
    for morton in definition.first_nodes:
        lines.append(word(definition.first_depth << 36 | morton))

    lines.append("// bitstream beats")
    for offset in range(0, len(stream), 8):
        lines.append(word(int.from_bytes(stream[offset:offset + 8], "little")))

    lines.append("// occupancy records")
    positions = case.positions or [0] * len(case.records)
    for (depth, morton, occupancy), position in zip(case.records, positions):
        lines.append(word(position << 48 | depth << 44 | morton << 8
                          | occupancy))

    if definition.presets:
        lines.append("// table presets")
    for address, row in definition.presets:
        lines.append(word(address))
        lines.append(word(row))

    words = sum(1 for line in lines if not line.startswith("//"))
    if words >= MAX_WORDS:
        raise RuntimeError("%s: %d words" % (definition.name, words))
    return lines


def case_text(case):
    return "\n".join(case_lines(case)) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def summary_row(case):
    definition = case.definition
    return "%-13s %5d %5d %5d %7d %7d %5d" % (
        definition.name, definition.first_depth, definition.last_depth,
        len(definition.first_nodes), len(case.records), len(case.stream),
        case.flags)



def store_case(path, text, check):
    """Write a case file, or with check compare it; False if stale or missing."""
    if check:
        try:
            with open(path) as handle:
                return handle.read() == text
        except FileNotFoundError:
            return False
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return True

def main():
    parser = argparse.ArgumentParser(
        description="Write the engine test cases as $readmemh files.")
    parser.add_argument("--output-dir", default=DEFAULT_OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder")
    parser.add_argument("names", nargs="*", default=list(CASE_NAMES))
    arguments = parser.parse_args()

    print("%-13s %5s %5s %5s %7s %7s %5s" % ("case", "first", "last", "F",
                                             "T", "L", "flags"))
    stale = []
    hazard = []
    for name in arguments.names:
        case = build(name)
        text = case_text(case)
        path = os.path.join(arguments.output_dir, name + ".mem")
        if not store_case(path, text, arguments.check):
            stale.append(path)
        print(summary_row(case))
        if name.startswith("hazard"):
            hazard.append((name, hazard_counts(case.trace)))

    if hazard:
        print()
        print("%-13s %8s %9s %9s %15s" % ("case", "distance", "map row",
                                          "prob row", "context change"))
    for name, counts in hazard:
        for distance, (map_rows, probability_rows, changes) in counts.items():
            print("%-13s %8d %9d %9d %15d" % (name, distance, map_rows,
                                              probability_rows, changes))

    if stale:
        for path in stale:
            print("stale or missing: %s" % path, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# test_model.py
# Unit tests of the reference model, encoder and cases
# ============================================================================

import os
import random
import unittest

import make_cases
import scenes
from ocd_context import (ADAPTATION_INITIAL, PROBABILITY_INITIAL, RLPS_TABLE,
                         TABLE_MAP, TABLE_PROBABILITY, NodeLimitError, Tables,
                         adapt_entry, adapt_probability, child_pattern,
                         morton_decode, morton_encode, neighbour_bit,
                         neighbourhood, probability_index, range_split,
                         renormalization_shift, table_address)
from ocd_encoder import ArithmeticEncoder, encode_slice
from ocd_model import ArithmeticDecoder, decode_slice

CASE_DIR = os.environ.get("OCD_CASE_DIR", make_cases.DEFAULT_OUTPUT)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def random_bins(seed, count):
    rng = random.Random(seed)
    probabilities = []
    bins = []
    for _ in range(count):
        probability = rng.choice((rng.randrange(65536), rng.randrange(16),
                                  65535 - rng.randrange(16),
                                  0x8000 + rng.randrange(-64, 64)))
        mps = probability >> 15
        skew = rng.random()
        bins.append(mps if rng.random() < skew else mps ^ 1)
        probabilities.append(probability)
    return probabilities, bins


def exact_stream_bits(probabilities, bins):
    # Unbounded interval arithmetic, as a second opinion on the carry
    # handling of the register encoder.
    low, range_value, length = 0, 510, 9
    for probability, bin_value in zip(probabilities, bins):
        mps, rlps, rmps = range_split(range_value, probability)
        if bin_value == mps:
            range_value = rmps
        else:
            low += rmps
            range_value = rlps
        shift = renormalization_shift(range_value)
        range_value <<= shift
        low <<= shift
        length += shift
    return [(low >> position) & 1 for position in range(length - 1, -1, -1)]


# Bits 63:48 of a record hold a node's start position in the stream, where
# the case sets the start-position flag.
RECORD_MASK = (1 << 48) - 1


def read_case_file(path):
    words = []
    with open(path) as handle:
        first_line = handle.readline()
        for line in [first_line] + handle.readlines():
            text = line.split("//")[0].strip()
            if text:
                if len(text) != 16:
                    raise ValueError("%s: bad word %r" % (path, text))
                words.append(int(text, 16))
    header = words[:8]
    first_count, length, record_count, preset_count = header[2:6]
    position = 8
    nodes = words[position:position + first_count]
    position += first_count
    beats = words[position:position + (length + 7) // 8]
    position += (length + 7) // 8
    records = words[position:position + record_count]
    position += record_count
    preset_words = words[position:position + 2 * preset_count]
    position += 2 * preset_count
    stream = b"".join(beat.to_bytes(8, "little") for beat in beats)
    return {
        "first_line": first_line,
        "header": header,
        "nodes": nodes,
        "beats": beats,
        "stream": stream[:length],
        "tail": stream[length:],
        "records": records,
        "presets": list(zip(preset_words[0::2], preset_words[1::2])),
        "extra_words": len(words) - position,
    }


# ----------------------------------------------------------------------------
# Shared context
# ----------------------------------------------------------------------------

class ContextTest(unittest.TestCase):
    def test_morton_round_trip(self):
        rng = random.Random(1)
        for _ in range(2000):
            point = tuple(rng.randrange(4096) for _ in range(3))
            self.assertEqual(morton_decode(morton_encode(*point)), point)
        self.assertEqual(morton_encode(3, 3, 3), 63)
        self.assertEqual(morton_encode(4, 4, 4), 448)
        self.assertEqual(morton_encode(1, 0, 0), 1)
        self.assertEqual(morton_encode(0, 0, 1), 4)

    def test_rlps_table_range(self):
        values = [value for row in RLPS_TABLE for value in row]
        self.assertEqual(len(RLPS_TABLE), 32)
        self.assertTrue(all(len(row) == 8 for row in RLPS_TABLE))
        self.assertEqual(min(values), 2)
        self.assertEqual(max(values), 244)
        self.assertEqual(RLPS_TABLE[0][0], 2)
        self.assertEqual(RLPS_TABLE[31][7], 244)

    def test_range_split_keeps_both_parts(self):
        for range_value in range(256, 511):
            for q in range(32):
                for mps in (0, 1):
                    field = q << 10
                    probability = (0x8000 | (~field & 0x7FFF)) if mps else field
                    got_mps, rlps, rmps = range_split(range_value, probability)
                    self.assertEqual(got_mps, mps)
                    self.assertEqual(rlps, RLPS_TABLE[q][(range_value >> 5) & 7])
                    self.assertGreater(rmps, 0)
                    self.assertEqual(rlps + rmps, range_value)

    def test_renormalization_reaches_half(self):
        for range_value in range(2, 511):
            shift = renormalization_shift(range_value)
            self.assertLessEqual(shift, 7)
            self.assertGreaterEqual(range_value << shift, 256)
            self.assertLess(range_value << shift, 512)

    def test_probability_adaptation_bounds(self):
        for probability in range(65536):
            for bin_value in (0, 1):
                updated = adapt_probability(probability, bin_value)
                self.assertGreaterEqual(updated, 0)
                self.assertLessEqual(updated, 65535)
        probability = PROBABILITY_INITIAL
        for _ in range(400):
            probability = adapt_probability(probability, 1)
        self.assertEqual(probability, 65520)
        for _ in range(400):
            probability = adapt_probability(probability, 0)
        self.assertEqual(probability, 15)

    def test_entry_adaptation_bounds(self):
        for context in range(64):
            for state in range(1024):
                for bin_value in (0, 1):
                    new_context, new_state = adapt_entry(context, state,
                                                         bin_value)
                    self.assertIn(new_context, range(64))
                    self.assertIn(new_state, range(1024))
                    self.assertLessEqual(abs(new_context - context), 1)
        context, state = 0, ADAPTATION_INITIAL
        for _ in range(200):
            context, state = adapt_entry(context, state, 1)
        # The dead band stops adaptation one short of either end.
        self.assertEqual((context, state), (62, 1016))
        for _ in range(200):
            context, state = adapt_entry(context, state, 0)
        self.assertEqual((context, state), (1, 7))

    def test_context_dead_band(self):
        self.assertEqual(adapt_entry(10, 201, 0), (10, 176))
        self.assertEqual(adapt_entry(10, 220, 0), (11, 193))
        self.assertEqual(adapt_entry(20, 203, 1), (20, 305))
        self.assertEqual(adapt_entry(20, 200, 1), (19, 302))
        self.assertEqual(adapt_entry(62, 1000, 1), (62, 1002))
        self.assertEqual(adapt_entry(62, 1000, 0), (61, 875))

    def test_initial_tables(self):
        tables = Tables()
        for lane in range(8):
            for pattern in range(512):
                self.assertEqual(tables.entry(lane, pattern),
                                 (pattern >> 3, ADAPTATION_INITIAL))
            for context in range(64):
                for k in range(4):
                    self.assertEqual(tables.probability(lane, context, k),
                                     PROBABILITY_INITIAL)

    def test_presets_follow_initialization(self):
        address = table_address(TABLE_PROBABILITY, 5, 0x40 | 9)
        tables = Tables([(address, 0x1111222233334444),
                         (table_address(TABLE_MAP, 2, 7), 0xABCD)])
        self.assertEqual(tables.probability(5, 9, 0), 0x4444)
        self.assertEqual(tables.probability(5, 9, 3), 0x1111)
        self.assertEqual(tables.entry(2, 7 << 2), (0xABCD >> 10, 0xABCD & 0x3FF))
        self.assertEqual(tables.entry(2, 7 << 2 | 1), (0, 0))

    def test_probability_index(self):
        self.assertEqual(probability_index(0, 0xFF), 0)
        self.assertEqual(probability_index(1, 0xFF), 0)
        self.assertEqual(probability_index(2, 0b01), 1)
        self.assertEqual(probability_index(3, 0b10), 1)
        self.assertEqual(probability_index(4, 0b0001), 2)
        self.assertEqual(probability_index(5, 0b1010), 3)
        self.assertEqual(probability_index(7, 0b0100000), 1)

    def test_neighbourhood_stays_in_cube(self):
        depth_nodes = {morton_encode(31, 5, 5), morton_encode(32, 5, 5),
                       morton_encode(30, 5, 5), morton_encode(31, 6, 4)}
        bits = neighbourhood(morton_encode(31, 5, 5), depth_nodes)
        self.assertFalse(bits >> neighbour_bit(1, 0, 0) & 1)
        self.assertTrue(bits >> neighbour_bit(-1, 0, 0) & 1)
        self.assertTrue(bits >> neighbour_bit(0, 1, -1) & 1)
        bits = neighbourhood(morton_encode(32, 5, 5), depth_nodes)
        self.assertFalse(bits >> neighbour_bit(-1, 0, 0) & 1)

    def test_patterns(self):
        everything = (1 << 27) - 1
        for child in range(8):
            self.assertEqual(child_pattern(everything, child), 0x1FF)
        face = 1 << neighbour_bit(1, 0, 0)
        self.assertEqual(child_pattern(face, 0b001), 1 << 4)
        self.assertEqual(child_pattern(face, 0b000), 1)
        corner = 1 << neighbour_bit(-1, 1, -1)
        self.assertEqual(child_pattern(corner, 0b010), 1 << 8)
        self.assertEqual(child_pattern(corner, 0b011), 0)


# ----------------------------------------------------------------------------
# Arithmetic coding
# ----------------------------------------------------------------------------

class ArithmeticCodingTest(unittest.TestCase):
    def test_bin_round_trip(self):
        for seed in range(200):
            probabilities, bins = random_bins(seed, random.Random(seed).randrange(1, 600))
            encoder = ArithmeticEncoder()
            for probability, bin_value in zip(probabilities, bins):
                encoder.encode(probability, bin_value)
            stream = encoder.flush()
            decoder = ArithmeticDecoder(stream)
            decoded = [decoder.decode(probability) for probability in probabilities]
            self.assertEqual(decoded, bins, "seed %d" % seed)
            self.assertFalse(decoder.underrun)
            self.assertEqual(decoder.consumed_bits, encoder.decoder_bits)
            self.assertEqual(len(stream), (encoder.decoder_bits + 7) // 8)

    def test_register_encoder_matches_exact_arithmetic(self):
        for seed in range(100):
            probabilities, bins = random_bins(1000 + seed, 300)
            encoder = ArithmeticEncoder()
            for probability, bin_value in zip(probabilities, bins):
                encoder.encode(probability, bin_value)
            encoder.flush()
            self.assertEqual(encoder.bits,
                             exact_stream_bits(probabilities, bins))

    def test_empty_stream(self):
        encoder = ArithmeticEncoder()
        stream = encoder.flush()
        self.assertEqual(len(stream), 2)
        self.assertFalse(ArithmeticDecoder(stream).underrun)
        self.assertTrue(ArithmeticDecoder(stream[:1]).underrun)


# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

class SliceTest(unittest.TestCase):
    def round_trip(self, scene, first_depth, last_depth, presets=()):
        first_nodes = scene.nodes(first_depth)
        encoded = encode_slice(first_depth, last_depth, first_nodes,
                               scene.levels, presets)
        try:
            result = decode_slice(first_depth, last_depth, first_nodes,
                                  encoded.stream, presets=presets,
                                  node_limit=2 * len(encoded.records) + 100)
        except NodeLimitError as error:
            self.fail("decoder runs away: %s" % error)
        self.assertEqual(result.records, encoded.records)
        self.assertFalse(result.underrun)
        self.assertEqual(result.consumed_bits, encoded.decoder_bits)
        self.assertEqual(len(encoded.stream), (result.consumed_bits + 7) // 8)
        self.assertEqual(result.tables.differences(encoded.tables), [])
        expected = scenes.decode_order_levels(scene, first_depth, last_depth)
        decoded = {}
        for depth, morton, occupancy in result.records:
            decoded.setdefault(depth, []).append(morton)
            self.assertEqual(occupancy, scene.occupancy(depth, morton))
        self.assertEqual(decoded, expected)
        return encoded, result

    def test_random_scenes_at_several_depths(self):
        for seed, leaf_depth, first_depth, last_depth in (
                (1, 4, 0, 3), (2, 6, 0, 5), (3, 7, 3, 6), (4, 9, 5, 8),
                (5, 10, 6, 9), (6, 12, 8, 11), (7, 12, 10, 11), (8, 8, 7, 7)):
            scene = scenes.random_scene(seed, leaf_depth, 6, 40)
            with self.subTest(seed=seed):
                self.round_trip(scene, first_depth, last_depth)

    def test_last_depth_below_leaves(self):
        scene = scenes.random_scene(9, 5, 4, 30)
        encoded, result = self.round_trip(scene, 2, 9)
        self.assertEqual(max(depth for depth, _, _ in result.records), 5)
        self.assertTrue(all(occupancy == 0 for depth, _, occupancy
                            in result.records if depth == 5))

    def test_random_presets(self):
        rng = random.Random(21)
        presets = [(table_address(rng.randrange(2), rng.randrange(8),
                                  rng.randrange(128)), rng.getrandbits(64))
                   for _ in range(200)]
        scene = scenes.random_scene(10, 8, 5, 60)
        self.round_trip(scene, 4, 7, presets)

    def test_flipped_bit_is_detected(self):
        scene = scenes.object_scene(3)
        encoded, result = self.round_trip(scene, 3, 5)
        stream = bytearray(encoded.stream)
        stream[len(stream) // 3] ^= 0x10
        try:
            broken = decode_slice(3, 5, scene.nodes(3), bytes(stream),
                                  node_limit=2 * len(encoded.records)).records
        except NodeLimitError:
            broken = None
        self.assertNotEqual(broken, encoded.records)

    def test_underrun_detection(self):
        scene = scenes.object_scene(4)
        first_nodes = scene.nodes(3)
        encoded = encode_slice(3, 5, first_nodes, scene.levels)
        stream = encoded.stream
        full = decode_slice(3, 5, first_nodes, stream)
        self.assertFalse(full.underrun)
        padded = decode_slice(3, 5, first_nodes, stream + b"\x00" * 3)
        self.assertFalse(padded.underrun)
        self.assertEqual(padded.records, full.records)
        for cut in range(1, 6):
            short = decode_slice(3, 5, first_nodes, stream[:-cut])
            self.assertTrue(short.underrun, "cut %d" % cut)
            self.assertGreater(short.consumed_bits, 8 * (len(stream) - cut))


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.files = {}
        for name in make_cases.CASE_NAMES:
            cls.files[name] = read_case_file(os.path.join(CASE_DIR, name + ".mem"))

    def test_format(self):
        for name, case in self.files.items():
            with self.subTest(case=name):
                header = case["header"]
                self.assertTrue(case["first_line"].startswith(
                    "// Generated by model/make_cases.py"))
                self.assertEqual(header[0], make_cases.MAGIC)
                self.assertEqual(header[7], 0)
                self.assertEqual(case["extra_words"], 0)
                self.assertEqual(case["tail"], b"\x00" * len(case["tail"]))
                self.assertEqual(header[6] & ~7, 0)
                first_depth = header[1] & 0xF
                for node in case["nodes"]:
                    self.assertEqual(node >> 36, first_depth)
                    self.assertEqual(node >> 40, 0)
                positions = [record >> 48 for record in case["records"]]
                if header[6] & make_cases.FLAG_START_POSITIONS:
                    self.assertEqual(positions, sorted(positions))
                    self.assertGreater(positions[-1], 0)
                else:
                    self.assertEqual(set(positions) - {0}, set())

    def test_records_match_decoder(self):
        for name, case in self.files.items():
            with self.subTest(case=name):
                header = case["header"]
                first_depth, last_depth = header[1] & 0xF, header[1] >> 4 & 0xF
                nodes = [node & ((1 << 36) - 1) for node in case["nodes"]]
                result = decode_slice(first_depth, last_depth, nodes,
                                      case["stream"], presets=case["presets"],
                                      node_limit=2 * len(case["records"]) + 100)
                records = [depth << 44 | morton << 8 | occupancy
                           for depth, morton, occupancy in result.records]
                recorded = [record & RECORD_MASK for record in case["records"]]
                self.assertEqual(records, recorded)
                self.assertEqual(header[6] & 1, int(result.underrun))

    def test_last_beats(self):
        for name in ("tkeep_1", "tkeep_2", "tkeep_3", "tkeep_7", "tkeep_8"):
            with self.subTest(case=name):
                header = self.files[name]["header"]
                self.assertEqual((header[3] - 1) % 8 + 1, int(name[-1]))
                self.assertEqual(header[6], 0)
        header = self.files["tkeep_0"]["header"]
        self.assertEqual(header[3] % 8, 0)
        self.assertEqual(header[6], make_cases.FLAG_EMPTY_LAST_BEAT)
        padded = [name for name in make_cases.CASE_NAMES
                  if make_cases.definition(name).padding]
        self.assertIn("tkeep_7", padded)

    def test_underrun_case(self):
        header = self.files["underrun"]["header"]
        self.assertEqual(header[6], make_cases.FLAG_UNDERRUN)
        for name, case in self.files.items():
            if name != "underrun":
                self.assertEqual(case["header"][6] & 1, 0, name)

    def test_case_sizes(self):
        for name, case in self.files.items():
            records = case["header"][4]
            with self.subTest(case=name):
                if name == "workload":
                    self.assertTrue(3000 <= records <= 6000)
                elif name == "buffer_reuse":
                    self.assertLessEqual(records, 2500)
                elif name == "tree":
                    self.assertTrue(500 <= records <= 1500)
                    self.assertEqual(case["header"][2], 1)
                    self.assertEqual(case["header"][1] & 0xF, 0)
                else:
                    self.assertLessEqual(records, 1000)

    def test_case_nodes_match_records(self):
        for name, case in self.files.items():
            with self.subTest(case=name):
                levels = make_cases.case_nodes(name)
                listed = [depth << 36 | morton
                          for depth, nodes in levels.items()
                          for morton in nodes]
                recorded = [(record & RECORD_MASK) >> 8 for record in case["records"]]
                self.assertEqual(listed, recorded)

    def test_committed_cases_are_current(self):
        for name in make_cases.CASE_NAMES:
            with self.subTest(case=name):
                with open(os.path.join(CASE_DIR, name + ".mem")) as handle:
                    committed = handle.read()
                self.assertEqual(committed,
                                 make_cases.case_text(make_cases.build(name)))


if __name__ == "__main__":
    unittest.main()

# ============================================================================
# ocd_encoder.py
# Binary arithmetic encoder of one slice
# ============================================================================

from ocd_context import (RANGE_HALF, RANGE_INITIAL, Tables, code_slice,
                         range_split)


class ArithmeticEncoder:
    # The low register is one bit wider than the range so that an LPS can
    # carry into it. A carry out of bit 9 resolves the outstanding bits.
    def __init__(self):
        self.low = 0
        self.range = RANGE_INITIAL
        self.outstanding = 0
        self.first_bit = True
        self.bits = []
        self.shifts = 0

    def put_bit(self, bit):
        # The first bit sits above the decoder's nine-bit offset and is
        # always 0, because the initial range is below 512.
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        self.bits.extend([bit ^ 1] * self.outstanding)
        self.outstanding = 0

    def encode(self, probability, bin_value):
        mps, rlps, rmps = range_split(self.range, probability)
        if bin_value == mps:
            self.range = rmps
        else:
            self.low += rmps
            self.range = rlps
        while self.range < RANGE_HALF:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1
            self.shifts += 1

    @property
    def decoder_bits(self):
        return 9 + self.shifts

    def flush(self):
        # Write the whole low register. The stream then holds exactly the
        # low end of the final interval, which the decoder reads with zeros
        # after the last byte, and its length covers every consumed bit.
        self.put_bit((self.low >> 9) & 1)
        for position in range(8, -1, -1):
            self.bits.append((self.low >> position) & 1)
        assert len(self.bits) == self.decoder_bits
        padded = self.bits + [0] * (-len(self.bits) % 8)
        stream = bytearray()
        for index in range(0, len(padded), 8):
            byte = 0
            for bit in padded[index:index + 8]:
                byte = byte << 1 | bit
            stream.append(byte)
        return bytes(stream)


def scene_occupancy(next_depth_nodes, morton):
    occupancy = 0
    for i in range(8):
        if 8 * morton + i in next_depth_nodes:
            occupancy |= 1 << i
    return occupancy


class EncodedSlice:
    def __init__(self, stream, records, tables, decoder_bits, trace):
        self.stream = stream
        self.records = records
        self.tables = tables
        self.decoder_bits = decoder_bits
        self.trace = trace


def encode_slice(first_depth, last_depth, first_nodes, scene_levels,
                 presets=(), trace=False):
    # scene_levels[d] is the set of Morton codes of depth d. The
    # occupancy of a node is read from the set of the next depth.
    tables = Tables(presets)
    encoder = ArithmeticEncoder()
    occupancy_cache = {}

    def code_bin(probability, depth, morton, lane):
        key = (depth, morton)
        if key not in occupancy_cache:
            occupancy_cache[key] = scene_occupancy(
                scene_levels.get(depth + 1, ()), morton)
        bin_value = (occupancy_cache[key] >> lane) & 1
        encoder.encode(probability, bin_value)
        return bin_value

    bins = [] if trace else None
    records = code_slice(first_depth, last_depth, first_nodes, tables,
                         code_bin, bins)
    stream = encoder.flush()
    return EncodedSlice(stream, records, tables, encoder.decoder_bits, bins)

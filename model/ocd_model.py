# ============================================================================
# ocd_model.py
# Bit-exact reference decoder of one slice
# ============================================================================

from ocd_context import (RANGE_INITIAL, Tables, code_slice, range_split,
                         renormalization_shift)


class ArithmeticDecoder:
    def __init__(self, stream):
        self.stream = bytes(stream)
        self.position = 0
        self.range = RANGE_INITIAL
        self.offset = self.read_bits(9)

    def read_bit(self):
        byte_index = self.position >> 3
        bit = 0
        if byte_index < len(self.stream):
            bit = (self.stream[byte_index] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            value = value << 1 | self.read_bit()
        return value

    @property
    def consumed_bits(self):
        return self.position

    @property
    def underrun(self):
        return self.position > 8 * len(self.stream)

    def decode(self, probability):
        mps, rlps, rmps = range_split(self.range, probability)
        if self.offset < rmps:
            bin_value = mps
            self.range = rmps
        else:
            bin_value = mps ^ 1
            self.offset -= rmps
            self.range = rlps
        shift = renormalization_shift(self.range)
        self.range <<= shift
        self.offset = self.offset << shift | self.read_bits(shift)
        return bin_value


class SliceResult:
    def __init__(self, records, tables, consumed_bits, underrun, trace):
        self.records = records
        self.tables = tables
        self.consumed_bits = consumed_bits
        self.underrun = underrun
        self.trace = trace


def decode_slice(first_depth, last_depth, first_nodes, stream, tables=None,
                 presets=(), trace=False, node_limit=None):
    if tables is None:
        tables = Tables(presets)
    else:
        tables = tables.copy()
        for address, word in presets:
            tables.write(address, word)
    decoder = ArithmeticDecoder(stream)
    bins = [] if trace else None
    records = code_slice(first_depth, last_depth, first_nodes, tables,
                         lambda probability, depth, morton, lane:
                         decoder.decode(probability),
                         bins, node_limit)
    return SliceResult(records, tables, decoder.consumed_bits,
                       decoder.underrun, bins)

# ============================================================================
# ocd_context.py
# Context modelling shared by the decoder and encoder
# ============================================================================

MAX_DEPTH = 12
CUBE_SHIFT = 15

RANGE_INITIAL = 510
RANGE_HALF = 256

PROBABILITY_INITIAL = 0x8000
ADAPTATION_INITIAL = 512

LANES = 8
MAP_ROWS = 128
PROBABILITY_ROWS = 64

TABLE_MAP = 0
TABLE_PROBABILITY = 1


# ----------------------------------------------------------------------------
# Morton codes
# ----------------------------------------------------------------------------

def morton_encode(x, y, z):
    code = 0
    bit = 0
    while x or y or z:
        code |= (x & 1) << (3 * bit)
        code |= (y & 1) << (3 * bit + 1)
        code |= (z & 1) << (3 * bit + 2)
        x >>= 1
        y >>= 1
        z >>= 1
        bit += 1
    return code


def morton_decode(code):
    x = y = z = 0
    bit = 0
    while code:
        x |= (code & 1) << bit
        y |= ((code >> 1) & 1) << bit
        z |= ((code >> 2) & 1) << bit
        code >>= 3
        bit += 1
    return x, y, z


def cube_key(depth, morton):
    return (depth, morton >> CUBE_SHIFT)


def local_code(morton):
    return morton & ((1 << CUBE_SHIFT) - 1)


def children(morton, occupancy):
    return [8 * morton + i for i in range(8) if (occupancy >> i) & 1]


# ----------------------------------------------------------------------------
# Neighbourhood and patterns
# ----------------------------------------------------------------------------

def neighbour_bit(dx, dy, dz):
    return (dz + 1) * 9 + (dy + 1) * 3 + (dx + 1)


def neighbourhood(morton, depth_nodes):
    # A neighbour counts only inside the node's own cube, which is the same
    # as equal Morton bits above bit 14 for every coordinate that exists.
    x, y, z = morton_decode(morton)
    key = morton >> CUBE_SHIFT
    bits = 0
    for dz in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                nx, ny, nz = x + dx, y + dy, z + dz
                if nx < 0 or ny < 0 or nz < 0:
                    continue
                code = morton_encode(nx, ny, nz)
                if code >> CUBE_SHIFT != key:
                    continue
                if code in depth_nodes:
                    bits |= 1 << neighbour_bit(dx, dy, dz)
    return bits


def child_pattern(neighbours, child):
    def n(dx, dy, dz):
        return (neighbours >> neighbour_bit(dx, dy, dz)) & 1

    sx = 1 if child & 1 else -1
    sy = 1 if child & 2 else -1
    sz = 1 if child & 4 else -1
    behind = n(-sx, 0, 0) + n(0, -sy, 0) + n(0, 0, -sz)
    return (n(sx, sy, sz) << 8
            | n(sx, sy, 0) << 7
            | n(sx, 0, sz) << 6
            | n(0, sy, sz) << 5
            | n(sx, 0, 0) << 4
            | n(0, sy, 0) << 3
            | n(0, 0, sz) << 2
            | behind)


def node_patterns(neighbours):
    return [child_pattern(neighbours, i) for i in range(LANES)]


def map_row(pattern):
    return pattern >> 2


def map_entry_index(pattern):
    return pattern & 3


# ----------------------------------------------------------------------------
# Range split
# ----------------------------------------------------------------------------

RLPS_TABLE = [[((2 * r + 17) * (2 * q + 1)) >> 3 for r in range(8)]
              for q in range(32)]


def range_split(range_value, probability):
    mps = (probability >> 15) & 1
    lps_field = (~probability if mps else probability) & 0x7FFF
    q = lps_field >> 10
    r = (range_value >> 5) & 7
    rlps = RLPS_TABLE[q][r]
    return mps, rlps, range_value - rlps


def renormalization_shift(range_value):
    shift = 0
    while (range_value << shift) < RANGE_HALF:
        shift += 1
    return shift


def probability_index(lane, occupancy):
    older = (occupancy >> (lane - 4)) & 1 if lane >= 4 else 0
    newer = (occupancy >> (lane - 2)) & 1 if lane >= 2 else 0
    return older << 1 | newer


# ----------------------------------------------------------------------------
# Adaptation
# ----------------------------------------------------------------------------

def adapt_probability(probability, bin_value):
    if bin_value:
        return probability + ((65535 - probability) >> 4)
    return probability - (probability >> 4)


def adapt_entry(context, state, bin_value):
    if bin_value:
        state = state + ((1023 - state) >> 3)
    else:
        state = state - (state >> 3)
    target = state >> 4
    if target > context + 1:
        context += 1
    elif target + 1 < context:
        context -= 1
    return context, state


def pack_entry(context, state):
    return (context & 0x3F) << 10 | (state & 0x3FF)


def unpack_entry(entry):
    return (entry >> 10) & 0x3F, entry & 0x3FF


def field16(word, index):
    return (word >> (16 * index)) & 0xFFFF


def replace16(word, index, value):
    mask = 0xFFFF << (16 * index)
    return (word & ~mask) | ((value & 0xFFFF) << (16 * index))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table_address(table, lane, row):
    return (table & 1) << 12 | (lane & 7) << 7 | (row & 0x7F)


class Tables:
    def __init__(self, presets=()):
        self.initialize()
        for address, word in presets:
            self.write(address, word)

    def initialize(self):
        self.maps = []
        for _ in range(LANES):
            rows = []
            for row in range(MAP_ROWS):
                word = 0
                for entry in range(4):
                    pattern = row << 2 | entry
                    word = replace16(word, entry,
                                     pack_entry(pattern >> 3,
                                                ADAPTATION_INITIAL))
                rows.append(word)
            self.maps.append(rows)
        word = 0
        for k in range(4):
            word = replace16(word, k, PROBABILITY_INITIAL)
        self.probabilities = [[word] * PROBABILITY_ROWS for _ in range(LANES)]

    def copy(self):
        other = Tables.__new__(Tables)
        other.maps = [list(rows) for rows in self.maps]
        other.probabilities = [list(rows) for rows in self.probabilities]
        return other

    def write(self, address, word):
        lane = (address >> 7) & 7
        row = address & 0x7F
        word &= (1 << 64) - 1
        if (address >> 12) & 1 == TABLE_PROBABILITY:
            self.probabilities[lane][row & 0x3F] = word
        else:
            self.maps[lane][row] = word

    def read(self, address):
        lane = (address >> 7) & 7
        row = address & 0x7F
        if (address >> 12) & 1 == TABLE_PROBABILITY:
            return self.probabilities[lane][row & 0x3F]
        return self.maps[lane][row]

    def entry(self, lane, pattern):
        word = self.maps[lane][map_row(pattern)]
        return unpack_entry(field16(word, map_entry_index(pattern)))

    def probability(self, lane, context, k):
        return field16(self.probabilities[lane][context], k)

    def update(self, lane, pattern, context, k, bin_value):
        probability = self.probability(lane, context, k)
        self.probabilities[lane][context] = replace16(
            self.probabilities[lane][context], k,
            adapt_probability(probability, bin_value))

        old_context, state = self.entry(lane, pattern)
        new_context, state = adapt_entry(old_context, state, bin_value)
        row = map_row(pattern)
        self.maps[lane][row] = replace16(self.maps[lane][row],
                                         map_entry_index(pattern),
                                         pack_entry(new_context, state))
        return new_context

    def differences(self, other):
        changed = []
        for lane in range(LANES):
            for row in range(MAP_ROWS):
                if self.maps[lane][row] != other.maps[lane][row]:
                    changed.append((table_address(TABLE_MAP, lane, row),
                                    self.maps[lane][row]))
            for row in range(PROBABILITY_ROWS):
                if self.probabilities[lane][row] != other.probabilities[lane][row]:
                    changed.append((table_address(TABLE_PROBABILITY, lane, row),
                                    self.probabilities[lane][row]))
        return changed


# ----------------------------------------------------------------------------
# Slice traversal
# ----------------------------------------------------------------------------

class BinTrace:
    __slots__ = ("node", "depth", "morton", "lane", "pattern", "context",
                 "k", "probability", "bin", "new_context")

    def __init__(self, node, depth, morton, lane, pattern, context, k,
                 probability, bin_value, new_context):
        self.node = node
        self.depth = depth
        self.morton = morton
        self.lane = lane
        self.pattern = pattern
        self.context = context
        self.k = k
        self.probability = probability
        self.bin = bin_value
        self.new_context = new_context


class NodeLimitError(RuntimeError):
    pass


def code_slice(first_depth, last_depth, first_nodes, tables, code_bin,
               trace=None, node_limit=None):
    # Shared by decoder and encoder. code_bin(probability, depth, morton,
    # lane) returns the bin, decoded or known. Tables are updated after each
    # bin, which is the order that forwarding in the window must reproduce.
    records = []
    nodes = list(first_nodes)
    depth = first_depth
    while depth <= last_depth and nodes:
        # A wrong stream can decode to full occupancies at every depth, so
        # callers that compare with a scene bound the node count.
        if node_limit is not None and len(records) + len(nodes) > node_limit:
            raise NodeLimitError("more than %d nodes by depth %d"
                                 % (node_limit, depth))
        depth_nodes = set(nodes)
        next_nodes = []
        for morton in nodes:
            patterns = node_patterns(neighbourhood(morton, depth_nodes))
            occupancy = 0
            for lane in range(LANES):
                pattern = patterns[lane]
                context, _ = tables.entry(lane, pattern)
                k = probability_index(lane, occupancy)
                probability = tables.probability(lane, context, k)
                bin_value = code_bin(probability, depth, morton, lane)
                new_context = tables.update(lane, pattern, context, k,
                                            bin_value)
                if trace is not None:
                    trace.append(BinTrace(len(records), depth, morton, lane,
                                          pattern, context, k, probability,
                                          bin_value, new_context))
                occupancy |= bin_value << lane
            records.append((depth, morton, occupancy))
            next_nodes.extend(children(morton, occupancy))
        nodes = next_nodes
        depth += 1
    return records

#!/usr/bin/env python3
# ============================================================================
# cycle_model.py
# Cycle model of node loading, walking and decoding
# ============================================================================

import argparse
import math
import sys

SLOT_LIFE_TO_FIRST_BIN = 9
BINS_PER_NODE = 8
FEEDBACK_CYCLES = 2
DRAIN_WORDS_PER_CYCLE = 4


def local_coordinates(morton):
    x = y = z = 0
    for bit in range(5):
        x |= ((morton >> (3 * bit)) & 1) << bit
        y |= ((morton >> (3 * bit + 1)) & 1) << bit
        z |= ((morton >> (3 * bit + 2)) & 1) << bit
    return x, y, z


def local_code(x, y, z):
    code = 0
    for bit in range(5):
        code |= ((x >> bit) & 1) << (3 * bit)
        code |= ((y >> bit) & 1) << (3 * bit + 1)
        code |= ((z >> bit) & 1) << (3 * bit + 2)
    return code


def walk_target(morton):
    x, y, z = local_coordinates(morton & 0x7FFF)
    return local_code(min(x + 1, 31), min(y + 1, 31), min(z + 1, 31))


class Cube:
    def __init__(self, depth, key):
        self.depth = depth
        self.key = key
        self.received_code = -1
        self.received = 0
        self.closed = False
        self.words = set()
        self.in_buffer = False
        self.ready_time = None
        self.fetched = 0
        self.size = 0


def simulate(levels, first_depth, last_depth, lookahead, queue_words):
    # decode order and cube of every node
    order = []
    for depth in range(first_depth, last_depth + 1):
        for morton in levels[depth]:
            order.append((depth, morton))
    count = len(order)
    cubes = []
    cube_of = []
    for depth, morton in order:
        key = (depth, morton >> 15)
        if not cubes or (cubes[-1].depth, cubes[-1].key) != key:
            cubes.append(Cube(depth, morton >> 15))
        cubes[-1].size += 1
        cube_of.append(len(cubes) - 1)

    # parent index of every node for the feedback timing
    index_of = {node: position for position, node in enumerate(order)}
    parent = [None] * count
    for position, (depth, morton) in enumerate(order):
        if depth > first_depth:
            parent[position] = index_of[(depth - 1, morton >> 3)]

    last_of_depth = {}
    for position, (depth, _) in enumerate(order):
        last_of_depth[depth] = position

    output_time = [None] * count
    issue_time = [None] * count
    first_bin = [None] * count
    slot_free_at = []
    buffers = []
    queued_cube = None
    queue_used = 0
    received = 0
    walked = 0
    previous_bin = -BINS_PER_NODE
    time = 0
    limit = 200 * count + 10000

    while walked < count and time < limit:
        # loader: one node per cycle
        if received < count:
            depth, morton = order[received]
            cube_index = cube_of[received]
            cube = cubes[cube_index]
            available = parent[received] is None or (
                output_time[parent[received]] is not None
                and output_time[parent[received]] + FEEDBACK_CYCLES <= time)
            if available:
                if received > 0 and cube_of[received - 1] != cube_index:
                    cubes[cube_of[received - 1]].closed = True
                placed = cube.in_buffer or cube_index == queued_cube
                if not placed:
                    buffers = [b for b in buffers if cubes[b].fetched < cubes[b].size]
                    if len(buffers) < 2 and queued_cube is None:
                        buffers.append(cube_index)
                        cube.in_buffer = True
                        cube.ready_time = time
                        placed = True
                    elif queue_words > 0 and queued_cube is None:
                        queued_cube = cube_index
                        queue_used = 0
                        placed = True
                if placed:
                    word = (morton & 0x7FFF) >> 5
                    new_word = word not in cube.words
                    room = cube.in_buffer or not new_word or queue_used < queue_words
                    if room:
                        if cube_index == queued_cube and not cube.in_buffer and new_word:
                            queue_used += 1
                        cube.words.add(word)
                        cube.received_code = morton & 0x7FFF
                        cube.received += 1
                        received += 1

        # queued cube moves into a freed buffer
        if queued_cube is not None:
            buffers = [b for b in buffers if cubes[b].fetched < cubes[b].size]
            if len(buffers) < 2:
                cube = cubes[queued_cube]
                buffers.append(queued_cube)
                cube.in_buffer = True
                cube.ready_time = time + math.ceil(queue_used / DRAIN_WORDS_PER_CYCLE)
                queued_cube = None

        # count rule at the last cube of a depth
        for cube in cubes:
            if not cube.closed and cube.received == cube.size:
                previous_done = True
                if cube.depth > first_depth:
                    last = last_of_depth[cube.depth - 1]
                    previous_done = output_time[last] is not None and output_time[last] <= time
                if previous_done:
                    cube.closed = True

        # walker
        slot_free_at = [free for free in slot_free_at if free > time]
        if walked < received and len(slot_free_at) < lookahead:
            depth, morton = order[walked]
            cube = cubes[cube_of[walked]]
            ready = cube.in_buffer and cube.ready_time <= time
            walkable = cube.closed or cube.received_code >= walk_target(morton)
            if ready and walkable:
                issue_time[walked] = time
                start = max(time + SLOT_LIFE_TO_FIRST_BIN, previous_bin + BINS_PER_NODE)
                first_bin[walked] = start
                previous_bin = start
                output_time[walked] = start + BINS_PER_NODE
                slot_free_at.append(start + BINS_PER_NODE + 1)
                cube.fetched += 1
                walked += 1
        time += 1

    if walked < count:
        raise RuntimeError("cycle model did not finish: %d of %d nodes walked" % (walked, count))
    span = output_time[-1] - output_time[0]
    idle = span - BINS_PER_NODE * (count - 1)
    return {
        "nodes": count,
        "cubes": len(cubes),
        "cycles_per_node": span / max(1, count - 1),
        "idle_cycles": idle,
    }


def small_large_levels():
    depth = 7
    base = 1 << 15
    large = [morton for morton in range(0, 32768, 3)][:2000]
    single = [base + 100]
    dense = [2 * base + 63] + [2 * base + code for code in range(64, 448)]
    tail = [3 * base + code for code in range(0, 4000, 7)]
    levels = {depth: sorted(large + single + dense + tail)}
    return levels, depth, depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scene", default="workload")
    parser.add_argument("--lookahead", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--queue", type=int, nargs="+", default=[0, 16, 32, 64, 128])
    arguments = parser.parse_args()

    if arguments.scene == "small_large":
        levels, first, last = small_large_levels()
    else:
        sys.path.insert(0, "model")
        import scenes
        levels, first, last = scenes.workload_levels()

    print("%-12s %9s %6s %8s %12s %8s" % ("scene", "lookahead", "queue", "nodes", "cycles/node", "idle"))
    for lookahead in arguments.lookahead:
        for queue in arguments.queue:
            result = simulate(levels, first, last, lookahead, queue)
            print("%-12s %9d %6d %8d %12.4f %8d" % (
                arguments.scene, lookahead, queue, result["nodes"],
                result["cycles_per_node"], result["idle_cycles"]))


if __name__ == "__main__":
    main()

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
DRAIN_WORDS_PER_CYCLE = 1
WALK_SWITCH_CYCLES = 8

# A listed node holds the atlas copy of its key from issue to its
# neighbourhood register, so listed nodes issue at least this far apart.
SINGLE_ISSUE_CYCLES = 4

# Walker search from one issue to the next inside a cube, by where the next
# node lies: same word, same 32-word group, another group
SEARCH_CYCLES = (2, 6, 8)

# Idle causes, in table order
CAUSES = (
    "walk rule, cube started late",
    "walk rule, loader one node per cycle",
    "walk rule, loader stalled",
    "walk rule, loader waits for input",
    "cube waits for a buffer",
    "queue drains into the buffer",
    "node not received, full queue",
    "node not received, cube waits",
    "node not received, input gap",
    "node not received, release",
    "close by count",
    "walker changes buffer",
    "walker searches the cube",
    "listed node in the fetch",
    "slots full",
)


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
        self.queued_words = []
        self.in_buffer = False
        self.drain_start = None
        self.fetched = 0
        self.size = 0
        self.single = False
        self.first = None
        self.start_wait = 0
        self.holders = set()


def search_cycles(previous, code):
    if (previous & 0x7FFF) >> 5 == (code & 0x7FFF) >> 5:
        return SEARCH_CYCLES[0]
    if (previous & 0x7FFF) >> 10 == (code & 0x7FFF) >> 10:
        return SEARCH_CYCLES[1]
    return SEARCH_CYCLES[2]


# The queue drains in order, one word a cycle from the cube's take, and a
# node waits only for the queued words up to the word of its limit code.
def drain_time(cube, limit_code):
    waiting = sum(1 for word in cube.queued_words if word <= limit_code >> 5)
    return cube.drain_start + math.ceil(waiting / DRAIN_WORDS_PER_CYCLE)


def simulate(levels, first_depth, last_depth, lookahead, queue_words, single_entries=0,
             walk_switch=WALK_SWITCH_CYCLES, search=False):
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
        if cubes[-1].first is None:
            cubes[-1].first = len(cube_of)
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
    receive_time = [None] * count
    issue_time = [None] * count
    blocked = {}
    singles_waiting = 0
    walk_cube = None
    walk_last_issue = -walk_switch
    walk_last_code = 0
    single_last_issue = -SINGLE_ISSUE_CYCLES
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

    # A one-node cube gives back its buffer or its place in the queue when
    # it closes, unless the walker has reached its buffer. The walker stays
    # on an older kept cube until every node of it is issued. No release
    # happens in the next cycle, in which that walk ends.
    def release_single(cube):
        nonlocal buffers, queued_cube, queue_used
        if single_entries == 0 or cube.received != 1:
            return 0
        if all(cubes[cube_of[older]].single for older in range(walked, cube.first)):
            return 0
        if singles_waiting >= single_entries:
            return 0
        if cube.in_buffer:
            buffers = [b for b in buffers if cubes[b] is not cube]
            cube.in_buffer = False
        elif queued_cube is not None and cubes[queued_cube] is cube:
            queued_cube = None
            queue_used = 0
        cube.single = True
        return 1

    while walked < count and time < limit:
        # loader: one node per cycle
        loader = "done"
        if received < count:
            depth, morton = order[received]
            cube_index = cube_of[received]
            cube = cubes[cube_index]
            available = parent[received] is None or (
                output_time[parent[received]] is not None
                and output_time[parent[received]] + FEEDBACK_CYCLES <= time)
            loader = "input"
            released = 0
            if available and received > 0 and cube_of[received - 1] != cube_index:
                previous = cubes[cube_of[received - 1]]
                if not previous.closed:
                    previous.closed = True
                    released = release_single(previous)
                    singles_waiting += released

            # A release drops the collect register without a write, so the
            # next cube starts one cycle later.
            if released:
                loader = "release"
            elif available:
                placed = cube.in_buffer or cube_index == queued_cube or cube.single
                loader = "cube waits"
                if not placed:
                    if received == cube.first:
                        cube.start_wait += 1
                        cube.holders.update(buffers)
                        cube.holders.add(queued_cube)
                    buffers = [b for b in buffers if cubes[b].fetched < cubes[b].size]
                    if len(buffers) < 2 and queued_cube is None:
                        buffers.append(cube_index)
                        cube.in_buffer = True
                        cube.drain_start = time
                        placed = True
                    elif queue_words > 0 and queued_cube is None:
                        queued_cube = cube_index
                        queue_used = 0
                        placed = True
                if placed:
                    word = (morton & 0x7FFF) >> 5
                    new_word = word not in cube.words
                    room = cube.in_buffer or not new_word or queue_used < queue_words
                    loader = "full queue"
                    if room:
                        if cube_index == queued_cube and not cube.in_buffer and new_word:
                            queue_used += 1
                            cube.queued_words.append(word)
                        cube.words.add(word)
                        cube.received_code = morton & 0x7FFF
                        cube.received += 1
                        receive_time[received] = time
                        received += 1
                        loader = "took"

        # queued cube moves into a freed buffer
        if queued_cube is not None:
            buffers = [b for b in buffers if cubes[b].fetched < cubes[b].size]
            if len(buffers) < 2:
                cube = cubes[queued_cube]
                buffers.append(queued_cube)
                cube.in_buffer = True
                cube.drain_start = time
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
                    singles_waiting += release_single(cube)

        # walker
        slot_free_at = [free for free in slot_free_at if free > time]
        if walked < count:
            cube = cubes[cube_of[walked]]
            if len(slot_free_at) >= lookahead:
                blocked[time] = "slots full"
            elif (not cube.single and cube_of[walked] != walk_cube
                  and time < walk_last_issue + walk_switch):
                blocked[time] = "walker changes buffer"
            elif (search and not cube.single and cube_of[walked] == walk_cube
                  and time < walk_last_issue + search_cycles(walk_last_code, order[walked][1])):
                blocked[time] = "walker searches the cube"
            elif walked >= received:
                blocked[time] = {"input": "node not received, input gap",
                                 "cube waits": "node not received, cube waits",
                                 "full queue": "node not received, full queue",
                                 "release": "node not received, release"}[loader]
            elif cube.single and time < single_last_issue + SINGLE_ISSUE_CYCLES:
                blocked[time] = "listed node in the fetch"
            elif cube.single:
                blocked[time] = None
            elif not cube.in_buffer:
                blocked[time] = "cube waits for a buffer"
            elif drain_time(cube, walk_target(order[walked][1])) > time:
                blocked[time] = "queue drains into the buffer"
            elif not (cube.closed or cube.received_code >= walk_target(order[walked][1])):
                if cube.received == cube.size:
                    blocked[time] = "close by count"
                elif cube.start_wait > 0 and loader == "took":
                    blocked[time] = "walk rule, cube started late"
                else:
                    blocked[time] = {"took": "walk rule, loader one node per cycle",
                                     "input": "walk rule, loader waits for input"}.get(
                                         loader, "walk rule, loader stalled")
            else:
                blocked[time] = None
            if blocked[time] is None:
                depth, morton = order[walked]
                issue_time[walked] = time
                start = max(time + SLOT_LIFE_TO_FIRST_BIN, previous_bin + BINS_PER_NODE)
                first_bin[walked] = start
                previous_bin = start
                output_time[walked] = start + BINS_PER_NODE
                slot_free_at.append(start + BINS_PER_NODE + 1)
                cube.fetched += 1
                if cube.single:
                    singles_waiting -= 1
                    single_last_issue = time
                else:
                    walk_cube = cube_of[walked]
                    walk_last_issue = time
                    walk_last_code = order[walked][1]
                walked += 1
        time += 1

    if walked < count:
        raise RuntimeError("cycle model did not finish: %d of %d nodes walked" % (walked, count))
    span = output_time[-1] - output_time[0]
    idle = span - BINS_PER_NODE * (count - 1)

    # Idle cycles before node n are the cycles by which its issue came too
    # late, each charged to what held the walker in that cycle.
    causes = dict.fromkeys(CAUSES, 0)
    gaps = []
    for position in range(1, count):
        late = first_bin[position] - first_bin[position - 1] - BINS_PER_NODE
        if late > 0:
            gaps.append((position, late))
            for cycle in range(issue_time[position] - late, issue_time[position]):
                causes[blocked[cycle]] += 1

    # Least number of cycles by which an issue came before its bins needed
    # it, once the first nodes have filled the slots
    slack = min(first_bin[position - 1] - 1 - issue_time[position]
                for position in range(min(lookahead, count - 1), count))

    latency = latency_cycles(order, cube_of, cubes, receive_time, output_time, first_depth)
    return {
        "nodes": count,
        "cubes": len(cubes),
        "cycles_per_node": span / max(1, count - 1),
        "idle_cycles": idle,
        "latency_cycles": latency,
        "least_slack": slack,
        "causes": causes,
        "gaps": gaps,
        "order": order,
        "cube_of": cube_of,
        "cubes_list": cubes,
    }


def latency_cycles(order, cube_of, cubes, receive_time, output_time, first_depth):
    # Worst latency of a node that finds the engine idle, measured as the
    # testbench does: from the handshake, or the later of the cube close and
    # the handshake of the node that passes the walk code.
    count = len(order)
    handshake = [time - 1 for time in receive_time]
    last_of_depth = {}
    for position, (depth, _) in enumerate(order):
        last_of_depth[depth] = position
    worst = -1
    latest_output = -1
    position = 0
    while position < count:
        end = position
        while end + 1 < count and cube_of[end + 1] == cube_of[position]:
            end += 1
        depth = order[position][0]
        close = handshake[end + 1] if end + 1 < count else math.inf
        if last_of_depth[depth] == end:
            by_count = handshake[end]
            if depth > first_depth:
                by_count = max(by_count, output_time[last_of_depth[depth - 1]] - 1)
            close = min(close, by_count)
        for node in range(position, end + 1):
            reference = max(handshake[node], close)
            target = walk_target(order[node][1])
            walk = next((handshake[k] for k in range(node, end + 1)
                         if order[k][1] & 0x7FFF >= target), math.inf)
            if walk < close:
                reference = max(handshake[node], walk)
            if latest_output <= reference:
                worst = max(worst, output_time[node] - reference)
            latest_output = max(latest_output, output_time[node])
        position = end + 1
    return worst


def small_large_levels():
    depth = 7
    base = 1 << 15
    large = [morton for morton in range(0, 32768, 3)][:2000]
    # A middle cube of one node would leave for the one-node list at its
    # close and free the buffer, so it has two to keep the queue in use.
    middle = [base + 100, base + 200]
    dense = [2 * base + 63] + [2 * base + code for code in range(64, 448)]
    tail = [3 * base + code for code in range(0, 4000, 7)]
    levels = {depth: sorted(large + middle + dense + tail)}
    return levels, depth, depth


def single_levels():
    # One-node cubes at the start, between two kept cubes, six in a row
    # behind a long cube (more than the list holds) and at the last code.
    depth = 7
    base = 1 << 15
    root = [0]
    first = [base + code for code in range(0, 32768, 5)][:1500]
    between = [2 * base + 100]
    second = [3 * base + code for code in range(0, 32768, 9)][:800]
    row = [cube * base + 50 for cube in range(4, 10)]
    third = [10 * base + code for code in range(0, 3000, 3)]
    last = [11 * base + 0x7FFF]
    levels = {depth: sorted(root + first + between + second + row + third + last)}
    return levels, depth, depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scene", default="workload")
    parser.add_argument("--lookahead", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--queue", type=int, nargs="+", default=[0, 16, 32, 64, 128])
    parser.add_argument("--single", type=int, nargs="+", default=[4],
                        help="entries of the one-node list (0 keeps every cube in a buffer)")
    parser.add_argument("--switch", type=int, default=WALK_SWITCH_CYCLES,
                        help="cycles from a cube's last issue to the next buffer's first")
    parser.add_argument("--search", action="store_true",
                        help="add the walker's search from node to node inside a cube")
    parser.add_argument("--causes", action="store_true", help="list idle cycles by cause")
    arguments = parser.parse_args()

    if arguments.scene == "small_large":
        levels, first, last = small_large_levels()
    elif arguments.scene == "single":
        levels, first, last = single_levels()
    else:
        sys.path.insert(0, "model")
        import scenes
        levels, first, last = scenes.workload_levels()

    print("%-12s %9s %6s %6s %8s %12s %6s %8s %6s" % (
        "scene", "lookahead", "queue", "single", "nodes", "cycles/node", "idle", "latency", "slack"))
    results = []
    for lookahead in arguments.lookahead:
        for queue in arguments.queue:
            for single in arguments.single:
                result = simulate(levels, first, last, lookahead, queue, single,
                                  arguments.switch, arguments.search)
                results.append((lookahead, queue, single, result))
                print("%-12s %9d %6d %6d %8d %12.4f %6d %8d %6d" % (
                    arguments.scene, lookahead, queue, single, result["nodes"],
                    result["cycles_per_node"], result["idle_cycles"], result["latency_cycles"],
                    result["least_slack"]))

    if arguments.causes:
        for lookahead, queue, single, result in results:
            print()
            print("Idle cycles by cause, lookahead %d, queue %d, single %d" % (lookahead, queue, single))
            for cause in CAUSES:
                print("  %-42s %6d" % (cause, result["causes"][cause]))
            print("  %-42s %6d" % ("total", sum(result["causes"].values())))
            for position, late in result["gaps"]:
                depth, morton = result["order"][position]
                cube = result["cubes_list"][result["cube_of"][position]]
                print("  node %5d  depth %d  morton %09x  %3d idle  cube of %d nodes" % (
                    position, depth, morton, late, cube.size))
                if cube.start_wait:
                    holders = sorted(holder for holder in cube.holders if holder is not None)
                    print("    its first node waited %d cycles while cubes of %s nodes held the buffers and queue" % (
                        cube.start_wait, ", ".join(str(result["cubes_list"][h].size) for h in holders)))


if __name__ == "__main__":
    main()

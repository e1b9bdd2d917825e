#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Sign-off power by kind, unit and clock gating
# ============================================================================

import argparse
import collections
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

UNITS = ["u_frontend", "u_atlas", "u_patterns", "u_window", "u_regs", "u_output"]
LANE_MACROS = "u_window lane macros"
WINDOW_REST = "u_window other"
CLOCK_TREE = "clock tree"
OTHER = "other"
UNIT_ROWS = ["u_frontend", "u_atlas", "u_patterns", LANE_MACROS, WINDOW_REST, "u_regs", "u_output",
             CLOCK_TREE, OTHER]

KINDS = ["macro clock pins", "macro other", "macro adder", "clock tree", "registers", "logic", "physical only",
         "leakage"]

SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Enable pin of each macro clock pin
MACRO_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

REGISTER_GROUPS = [("Atlas summary", "u_atlas.summary*"),
                   ("Atlas queue", "u_atlas.queue_entry*"),
                   ("Output queue", "u_output.*"),
                   ("AXI registers", "u_regs.*")]

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class TableError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

Instance = collections.namedtuple("Instance", "name cell internal switching leakage")


def read_instances(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    instances = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise TableError(f"{path}:1: header {header!r}, expected {INSTANCE_HEADER!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage)):
                    raise ValueError("negative or not finite")
                if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                    raise ValueError("total is not internal + switching + leakage")
            except ValueError as error:
                raise TableError(f"{path}:{number}: cannot read {line.rstrip()!r} ({error})")
            if fields[0] in instances:
                raise TableError(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = Instance(fields[0], fields[1], internal, switching, leakage)
    if not instances:
        raise TableError(f"{path} lists no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not path.is_file():
        raise TableError(f"missing {path}")
    activity = {}
    with path.open() as script:
        for number, line in enumerate(script, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError("unknown form")
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError as error:
                raise TableError(f"{path}:{number}: cannot read {line.rstrip()!r} ({error})")
    if not activity:
        raise TableError(f"{path} sets no activity")
    return activity


def toggles(activity, pin):
    if pin not in activity:
        raise TableError(f"no activity for {pin}")
    return activity[pin][0]


# ----------------------------------------------------------------------------
# Macro Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;?)|(\w+)\s*:\s*([^;]*);|(\}))')
SCALES = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "v": 1.0, "mv": 1e-3}


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise TableError(f"{path}: cannot parse near {text[position:position + 60]!r}")
        position = match.end()
        name, arguments, opener, attribute, value, closer = match.groups()
        if closer:
            stack.pop()
            if not stack:
                raise TableError(f"{path}: unbalanced braces")
        elif opener == "{":
            group = {"type": name, "name": arguments.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif name:
            stack[-1]["attributes"][name] = arguments
        else:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
    if len(stack) != 1:
        raise TableError(f"{path}: unbalanced braces")
    return root


def energy_unit(library, path):
    load = library["attributes"].get("capacitive_load_unit", "")
    voltage = library["attributes"].get("voltage_unit", "")
    load_match = re.fullmatch(r"\s*([\d.]+)\s*,\s*(\w+)\s*", load)
    voltage_match = re.fullmatch(r"([\d.]+)\s*(\w+)", voltage)
    if not load_match or not voltage_match:
        raise TableError(f"{path}: no capacitive_load_unit or voltage_unit")
    capacitance = float(load_match.group(1)) * SCALES[load_match.group(2).lower()]
    volts = float(voltage_match.group(1)) * SCALES[voltage_match.group(2).lower()]
    return capacitance * volts * volts


def table_values(group):
    return [float(value) for value in re.findall(r"[-\d.eE+]+", group["attributes"].get("values", ""))]


def macro_clock_energies(paths):
    """Joules per transition of every clock pin, by macro cell."""
    energies = {}
    for path in paths:
        if not path.is_file():
            raise TableError(f"missing {path}")
        for library in parse_liberty(path)["groups"]:
            unit = energy_unit(library, path)
            for cell in (group for group in library["groups"] if group["type"] == "cell"):
                pins = {}
                for pin in (group for group in cell["groups"] if group["type"] == "pin"):
                    if pin["attributes"].get("clock") != "true":
                        continue
                    # The mean over the slew axis; the kit's macro tables are flat.
                    values = [value for power in pin["groups"] if power["type"] == "internal_power"
                              for table in power["groups"] if table["type"] in ("rise_power", "fall_power")
                              for value in table_values(table)]
                    if not values:
                        raise TableError(f"{path}: clock pin {pin['name']} of {cell['name']} has no energy")
                    pins[pin["name"]] = sum(values) / len(values) * unit
                if not pins:
                    raise TableError(f"{path}: {cell['name']} has no clock pin")
                energies[cell["name"]] = pins
    return energies


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.outputs = collections.defaultdict(list)
        self.loads = {}
        self.nets_of_port = collections.defaultdict(list)
        self.instances = set()
        self.physical = {}
        with path.open() as nets:
            first = nets.readline().rstrip("\n").split("\t")
            if len(first) != 2 or first[0] != "instances" or not first[1].isdigit():
                raise TableError(f"{path}:1: no instance count")
            self.instance_count = int(first[1])
            for number, line in enumerate(nets, 2):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "physical" and len(fields) == 3:
                    self.physical[unescape(fields[1])] = fields[2]
                    continue
                if len(fields) < 2 or len(fields) % 3 != 2:
                    raise TableError(f"{path}:{number}: cannot read net {fields[:2]!r}")
                net = unescape(fields[0])
                loads = []
                for index in range(2, len(fields), 3):
                    instance, pin, direction = unescape(fields[index]), fields[index + 1], fields[index + 2]
                    if instance != ".":
                        self.instances.add(instance)
                    if instance == ".":
                        self.nets_of_port[pin].append(net)
                    elif direction == "OUTPUT":
                        self.outputs[instance].append(net)
                    else:
                        loads.append((instance, pin))
                self.loads[net] = loads
        if not self.loads:
            raise TableError(f"{path} lists no nets")


def write_nets(odb, nets):
    if not odb.is_file():
        raise TableError(f"missing {odb}")
    script = Path(__file__).with_name("power_nets.tcl")
    status = odb.stat()
    source = f"{odb.resolve()} {status.st_size} {status.st_mtime_ns} {script.stat().st_mtime_ns}\n"
    stamp = nets.with_name(nets.name + ".source")
    if nets.is_file() and stamp.is_file() and stamp.read_text() == source:
        return
    nets.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, POWER_ODB=str(odb), POWER_NETS=str(nets))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not nets.is_file():
        raise TableError(f"openroad could not list the nets of {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    stamp.write_text(source)


def clock_tree(netlist, instances, port):
    """Buffers, inverters and gates reached from the clock port, and the sinks of each."""
    if port not in netlist.nets_of_port:
        raise TableError(f"no net on clock port {port}")
    tree, sinks = set(), collections.defaultdict(list)
    pending = [(net, None) for net in netlist.nets_of_port[port]]
    while pending:
        net, driver = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = instances[instance].cell if instance in instances else ""
            if CLOCK_CELL.match(cell) and (not GATE_CELL.match(cell) or pin == "CLK"):
                if instance not in tree:
                    tree.add(instance)
                    pending += [(output, instance) for output in netlist.outputs[instance]]
            elif driver is not None:
                sinks[driver].append(instance)
    return tree, sinks


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def named_unit(name, is_macro):
    top = name.split(".", 1)[0]
    if "." not in name or not top.startswith("u_"):
        return None
    if top == "u_window":
        return LANE_MACROS if is_macro else WINDOW_REST
    return top if top in UNITS else OTHER


def reached_unit(start, netlist, named, tree):
    """Most common unit among the first named cells reached forward, level by level."""
    seen = {start}
    level = [start]
    while level:
        found = collections.Counter()
        following = []
        for instance in level:
            for net in netlist.outputs.get(instance, []):
                for load, _ in netlist.loads.get(net, []):
                    if load in seen or load in tree:
                        continue
                    seen.add(load)
                    if load in named:
                        found[named[load]] += 1
                    else:
                        following.append(load)
        if found:
            return min(found, key=lambda unit: (-found[unit], unit))
        level = following
    return OTHER


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def register_clock_power(instances, registers, activity):
    """Clock-pin share of each register's internal power.

    Registers whose data, scan and output pins never toggle draw internal power
    only at the clock pin, so their energy per clock transition, by cell, is
    taken as every register's clock-pin energy.
    """
    quiet = collections.defaultdict(list)
    every = collections.defaultdict(list)
    for name in registers:
        instance = instances[name]
        rate = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        if rate <= 0:
            continue
        energy = instance.internal / rate
        every[instance.cell].append(energy)
        pins = [pin for pin in ("D", "Q", "QN", "SI", "SE") if activity.get(f"{name}.{pin}", (0.0, 0.0))[0] > 0]
        if not pins:
            quiet[instance.cell].append(energy)
    per_cell = {}
    for cell, energies in every.items():
        sample = sorted(quiet.get(cell) or energies)
        per_cell[cell] = sample[len(sample) // 2] if quiet.get(cell) else sample[0]
    clock = {}
    for name in registers:
        rate = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        energy = per_cell.get(instances[name].cell, 0.0)
        clock[name] = min(instances[name].internal, energy * rate)
    return clock


def load_fraction(names, activity):
    """Fraction of its own clock cycles in which a register group has a bit that changes.

    Each bit changes in at most its output's toggles over its clock cycles.
    The busiest bit gives a lower bound and the sum over bits an upper bound.
    The estimate takes the bits to change independently of each other.
    """
    rates = []
    for name in names:
        cycles = activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if cycles <= 0 or output is None:
            raise TableError(f"no clock or output activity for register {name}")
        rates.append((min(1.0, output[0] / cycles), name))
    busiest, busiest_name = max(rates)
    estimate = 1.0 - math.prod(1.0 - rate for rate, _ in rates)
    highest = min(1.0, sum(rate for rate, _ in rates))
    return busiest, estimate, highest, busiest_name.split("$", 1)[0]


def mw(value, places=2):
    return f"{value * 1e3:.{places}f}"


def rst_table(header, rows, right=()):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).rjust(width) if index in right and cells is not header else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def build(arguments):
    run = Path(arguments.run_dir)
    power = run / "power"
    instances = read_instances(power / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    energies = macro_clock_energies(sorted(power.glob("macro*.lib")))
    report_path = run / "report.json"
    if not report_path.is_file():
        raise TableError(f"missing {report_path}")
    report = json.loads(report_path.read_text())
    signed_off = report.get("figures", {}).get("power_mw")
    if signed_off is None:
        raise TableError(f"{report_path} has no power_mw")
    placed = report.get("figures", {}).get("placed_cells")
    if placed is None:
        raise TableError(f"{report_path} has no placed_cells")
    with open(arguments.limits, "rb") as limits_file:
        macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})

    nets_path = Path(arguments.nets)
    write_nets(run / "layout" / "final.odb", nets_path)
    netlist = Netlist(nets_path)

    if len(instances) != netlist.instance_count:
        raise TableError(f"the power table lists {len(instances)} instances, the database holds "
                         f"{netlist.instance_count}")
    unlisted = sorted(netlist.instances - instances.keys())
    if unlisted:
        raise TableError(f"{len(unlisted)} cells of the database have no power, such as {unlisted[0]}")

    # Cell kinds
    macros = {name for name, instance in instances.items() if instance.cell in energies}
    physical = {name for name, instance in instances.items() if PHYSICAL_CELL.match(instance.cell)}
    physical |= netlist.physical.keys() & instances.keys()
    connected = sorted(physical & netlist.instances)
    if connected:
        raise TableError(f"{len(connected)} fill, tap or decap cells are on signal nets, such as {connected[0]}")
    placed_here = len(instances) - len(physical) - len(macros)
    if placed_here != placed:
        raise TableError(f"{placed_here} cells are neither macros nor fill, tap or decap, the sign-off report "
                         f"counts {placed} placed cells")
    registers = {name for name, instance in instances.items() if SEQUENTIAL.match(instance.cell)}
    tree, sinks = clock_tree(netlist, instances, arguments.clock_port)
    registers -= tree
    gates = sorted(name for name in tree if GATE_CELL.match(instances[name].cell))

    # Units
    named = {}
    for name in macros | registers:
        unit = named_unit(name, name in macros)
        if unit is not None:
            named[name] = unit
        elif not re.fullmatch(r"_\d+_", name):
            named[name] = OTHER
    unit_of = dict(named)
    for name in instances:
        if name in tree:
            unit_of[name] = CLOCK_TREE
        elif name in physical:
            unit_of[name] = OTHER
        elif name not in unit_of:
            unit_of[name] = reached_unit(name, netlist, named, tree)

    # Power by unit and kind
    cells = {(unit, kind): 0.0 for unit in UNIT_ROWS for kind in KINDS}
    counts = collections.Counter()
    clock_pins = {}
    for name, instance in instances.items():
        unit = unit_of[name]
        dynamic = instance.internal + instance.switching
        if name in physical:
            cells[unit, "physical only"] += dynamic + instance.leakage
            counts["physical only"] += 1
            continue
        cells[unit, "leakage"] += instance.leakage
        if name in macros:
            if instance.cell not in macro_mw:
                raise TableError(f"no [power] macro_mw for {instance.cell} in {arguments.limits}")
            pin_power = {pin: toggles(activity, f"{name}.{pin}") * energy
                         for pin, energy in energies[instance.cell].items()}
            clock_pins[name] = pin_power
            clock = sum(pin_power.values())
            if clock > instance.internal * (1 + 1e-6):
                raise TableError(f"{name}: clock pins {clock} W exceed its internal power {instance.internal} W")
            cells[unit, "macro clock pins"] += clock
            cells[unit, "macro other"] += dynamic - clock
            cells[unit, "macro adder"] += macro_mw[instance.cell] * 1e-3
            counts["macro clock pins"] += len(pin_power)
            counts["macro other"] += 1
            counts["macro adder"] += 1
        elif name in tree:
            cells[unit, "clock tree"] += dynamic
            counts["clock tree"] += 1
        elif name in registers:
            cells[unit, "registers"] += dynamic
            counts["registers"] += 1
        else:
            cells[unit, "logic"] += dynamic
            counts["logic"] += 1
        counts["leakage"] += 1
    by_kind = {kind: sum(cells[unit, kind] for unit in UNIT_ROWS) for kind in KINDS}
    total = sum(by_kind.values())
    if abs(total * 1e3 - signed_off) > arguments.tolerance_mw:
        raise TableError(f"the table sums to {total * 1e3:.3f} mW, the sign-off figure is {signed_off:.3f} mW "
                         f"(tolerance {arguments.tolerance_mw} mW)")

    # Macro clock gating
    macro_rows = []
    macro_now = macro_gated = 0.0
    for cell in sorted(energies):
        for pin in sorted(energies[cell]):
            enable = MACRO_ENABLES.get(pin)
            names = sorted(name for name in macros if instances[name].cell == cell)
            if enable is None or not names:
                raise TableError(f"no enable pin for {cell}/{pin}")
            duties = []
            now = gated = 0.0
            for name in names:
                if f"{name}.{enable}" not in activity:
                    raise TableError(f"no activity for {name}.{enable}")
                duty = activity[f"{name}.{enable}"][1]
                duties.append(duty)
                now += clock_pins[name][pin]
                gated += clock_pins[name][pin] * duty
            macro_now += now
            macro_gated += gated
            macro_rows.append([f"``{cell}``", f"``{pin}``", f"``{enable}``", str(len(names)),
                               f"{100 * sum(duties) / len(duties):.1f}",
                               f"{100 * min(duties):.1f} to {100 * max(duties):.1f}",
                               mw(now), mw(gated), mw(now - gated)])

    # Register group gating
    leaf_share = collections.defaultdict(float)
    for buffer, loads in sinks.items():
        clocked = [load for load in loads if load in registers or load in macros]
        if not clocked:
            continue
        dynamic = instances[buffer].internal + instances[buffer].switching
        for load in clocked:
            leaf_share[load] += dynamic / len(clocked)
    register_clock = register_clock_power(instances, registers, activity)
    group_rows = []
    group_estimate = group_most = 0.0
    for label, pattern in REGISTER_GROUPS:
        names = sorted(name for name in registers if fnmatch.fnmatchcase(name, pattern))
        if not names:
            raise TableError(f"no register matches {pattern}")
        clock = sum(register_clock[name] for name in names)
        share = sum(leaf_share[name] for name in names)
        lowest, estimate, highest, busiest = load_fraction(names, activity)
        clocked = clock + share
        group_estimate += clocked * (1 - estimate)
        group_most += clocked * (1 - lowest)
        group_rows.append([label, f"``{pattern}``", str(len(names)), mw(clock, 3), mw(share, 3),
                           mw(clocked, 3), f"``{busiest}``", f"{100 * lowest:.1f}", f"{100 * estimate:.1f}",
                           f"{100 * highest:.1f}", mw(clocked * (1 - estimate), 3),
                           f"{mw(clocked * (1 - highest), 3)} to {mw(clocked * (1 - lowest), 3)}"])

    return {
        "instances": instances, "cells": cells, "by_kind": by_kind, "counts": counts, "total": total,
        "signed_off": signed_off, "tree": tree, "gates": gates,
        "macro_rows": macro_rows, "macro_now": macro_now, "macro_gated": macro_gated,
        "group_rows": group_rows, "group_estimate": group_estimate, "group_most": group_most,
        "activity": activity,
        "macro_energy_pj": sorted({round(energy * 1e12, 4) for pins in energies.values()
                                   for energy in pins.values()}),
    }


def write(arguments, figures):
    by_kind, cells, counts = figures["by_kind"], figures["cells"], figures["counts"]
    total, instances = figures["total"], figures["instances"]
    cycle_rate = figures["activity"].get(arguments.clock_port, (0.0, 0.0))[0] / 2
    gate_power = sum(instances[name].internal + instances[name].switching for name in figures["gates"])
    gate_count = max(len(figures["gates"]), 1)
    lines = [".. ============================================================================",
             ".. power_table.rst",
             ".. Sign-off power by kind, unit and clock gating",
             ".. ============================================================================",
             "",
             f".. Generated by scripts/power_table.py (make power-table) from run {arguments.run}. "
             "Do not edit.",
             "",
             "=============================================",
             "ocd_engine: Power by Kind, Unit and Gating",
             "=============================================",
             "",
             f"The figures are those of run {arguments.run} at SS on its sustained workload, with the clock at "
             f"{cycle_rate / 1e6:.1f} MHz. Each instance's internal, switching and leakage power comes from the "
             "sign-off power table, and toggle rates and duties from the workload's activity annotation. "
             f"The sign-off figure of {figures['signed_off']:.2f} mW adds a fixed "
             f"{by_kind['macro adder'] * 1e3:.1f} mW for the macros ([power] macro_mw) to the instances' "
             f"{(total - by_kind['macro adder']) * 1e3:.2f} mW. The macro figures rest on the macros' typical "
             "Liberty views, so they are estimates. This file is generated by ``scripts/power_table.py`` "
             "(``make power-table``) and is not edited by hand.",
             "",
             "1. Power by Kind",
             "================",
             "",
             "A macro clock pin draws its toggle rate times its Liberty energy for each edge "
             f"({' or '.join(f'{energy:g}' for energy in figures['macro_energy_pj'])} pJ). The rest of a macro's internal and switching "
             "power is listed as macro other. The clock tree holds the buffers, inverters and clock gates reached "
             f"from the ``{arguments.clock_port}`` port through buffers and gates, the divider's gate included. "
             "Registers are the sequential cells. Fill, tap and decap cells, whose masters have no signal pin, "
             "are counted as physical only, with all their power. Logic is every other cell, and leakage is that "
             "of every instance except the physical-only cells. The other rows hold internal and switching power "
             "only.",
             ""]
    kind_counts = {"macro clock pins": "pins", "macro other": "macros", "macro adder": "macros",
                   "clock tree": "cells", "registers": "cells", "logic": "cells", "physical only": "cells",
                   "leakage": "instances"}
    rows = [[kind[0].upper() + kind[1:], f"{counts[kind]} {kind_counts[kind]}", mw(by_kind[kind]),
             f"{100 * by_kind[kind] / total:.1f}"] for kind in KINDS]
    rows.append(["Total", "", mw(total), "100.0"])
    lines += rst_table(["Kind", "Count", "Power (mW)", "Share (%)"], rows, right={2, 3})
    placed = counts["clock tree"] + counts["registers"] + counts["logic"]
    lines += [f"The total matches the sign-off figure of {figures['signed_off']:.2f} mW within "
              f"{arguments.tolerance_mw} mW. The clock tree, register and logic cells number {placed} together, "
              "which is the sign-off report's count of placed cells. The generator fails if either differs.",
              "",
              "2. Power by Unit",
              "================",
              "",
              "Registers and macros belong to the unit that their names give. A cell without a unit in its name "
              "(synthesis, placement, hold and port buffers) belongs to the unit most common among the first "
              "registers and macros reached forward through its output, level by level, and to other if none is "
              "reached. The ``u_window`` lane macros row holds the 16 register files and the cells whose first "
              "reached cells are those macros. Other holds the clock divider, the reset synchronizers, the "
              "cells that reach no register and the physical-only cells. The fixed macro adder is counted with "
              "each macro's unit. Figures are in mW.",
              ""]
    header = ["Unit", "Macro clock", "Macro other", "Adder", "Clock tree", "Registers", "Logic", "Physical",
              "Leakage", "Total"]
    rows = []
    for unit in UNIT_ROWS:
        values = [cells[unit, kind] for kind in KINDS]
        rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
    rows.append(["Total"] + [mw(by_kind[kind]) for kind in KINDS] + [mw(total)])
    lines += rst_table(header, rows, right=set(range(1, len(header))))

    lines += ["3. Clock Gating Estimates",
              "=========================",
              "",
              "Both measures of the macro clock gating plan are estimated here from the same run, before any "
              "gate exists. Neither figure is a sign-off result.",
              "",
              "3.1 Macro Clock Pins",
              "--------------------",
              "",
              "A gated macro clock pin is taken to toggle only in the cycles in which its enable pin is high, so "
              "its power scales with that pin's measured duty (the fraction of time high, which equals the "
              "fraction of cycles because every enable is a register output). The registered enable of a gate "
              "may be a superset of the access, so the gated figures are lower bounds and the savings upper "
              "bounds. The gate cells and the buffers below them are not counted.",
              ""]
    lines += rst_table(["Macro", "Pin", "Enable", "Count", "Mean duty (%)", "Duty range (%)", "Now (mW)",
                        "Gated (mW)", "Saving (mW)"], figures["macro_rows"], right={3, 4, 6, 7, 8})
    lines += [f"The {counts['macro clock pins']} macro clock pins draw {mw(figures['macro_now'], 1)} mW today and "
              f"about {mw(figures['macro_gated'], 1)} mW gated, a saving of about "
              f"{mw(figures['macro_now'] - figures['macro_gated'], 1)} mW. For scale, the divider's clock gate "
              f"draws {gate_power / gate_count * 1e6:.2f} uW with its clock input at the full rate, so "
              f"{counts['macro clock pins']} such gates would add about "
              f"{mw(gate_power / gate_count * counts['macro clock pins'], 2)} mW.",
              "",
              "3.2 Register Groups",
              "-------------------",
              "",
              "A register's clock-pin power is its clock rate times the clock energy of its cell, which is taken "
              "from the registers of that cell whose data, scan and output pins never toggle in the workload "
              "(their internal power is then the clock pin's alone), or for a cell without such registers the least "
              "energy among its registers. A group's share of the leaf clock buffers "
              "is the internal and switching power of each buffer that drives the group's registers, divided "
              "evenly over that buffer's register and macro clock pins.",
              ""]
    rows = figures["group_rows"]
    lines += rst_table(["Group", "Registers", "Count", "Clock pins (mW)", "Leaf share (mW)", "Gateable (mW)"],
                       [row[:6] for row in rows], right={2, 3, 4, 5})
    lines += ["A group must be clocked at least in the cycles in which one of its bits changes, and the "
              "estimates assume an enable that clocks it in exactly those cycles. A bit changes in its output's "
              "toggles over its own clock cycles (``axi_clk`` for the AXI registers). The busiest bit gives a "
              "lower bound on the changing cycles and the sum over all bits an upper bound. The estimate takes "
              "the bits to change independently, which overstates the changing cycles where bits are written "
              "together. The saving is the gateable power times the cycles without a change. An enable that "
              "also loads unchanged values clocks the group more often and saves less, and the gate's own "
              "cell and enable register are not counted.",
              ""]
    lines += rst_table(["Group", "Busiest bit", "Lower (%)", "Estimate (%)", "Upper (%)", "Saving (mW)",
                        "Range (mW)"], [row[:1] + row[6:] for row in rows], right={2, 3, 4, 5})
    lines += [f"Together the four groups would save about {mw(figures['group_estimate'], 2)} mW by the estimate and "
              f"at most {mw(figures['group_most'], 2)} mW, against "
              f"{mw(figures['macro_now'] - figures['macro_gated'], 1)} mW for the macro clock pins."]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power table of a sign-off run")
    parser.add_argument("--run-dir", required=True, help="sign-off output folder (power/, activity/, layout/)")
    parser.add_argument("--run", required=True, help="run name for the table")
    parser.add_argument("--limits", default="signoff/ocd_engine.limits.toml")
    parser.add_argument("--nets", required=True, help="connectivity listing, written by openroad when stale")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        figures = build(arguments)
        write(arguments, figures)
    except (TableError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"FAIL power-table: {error}", file=sys.stderr)
        return 1
    by_kind = figures["by_kind"]
    print(f"power_table total_mw {figures['total'] * 1e3:.3f} signoff_mw {figures['signed_off']:.3f} "
          f"macro_clock_mw {by_kind['macro clock pins'] * 1e3:.3f} clock_tree_cells {len(figures['tree'])} "
          f"PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

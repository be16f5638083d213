#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py
# Workload power by unit and kind
# ----------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

UNITS = ["u_fetch", "u_luma", "u_me", "u_comp", "u_merge", "u_regs", "u_clkrst"]
ROWS = UNITS + ["spares", "clock tree", "port buffers", "other"]
KINDS = [
    ("macro_clock", "macro", "clock"),
    ("macro_other", "macro", "other"),
    ("macro_fixed", "macro", "fixed"),
    ("clock_tree", "clock", "tree"),
    ("gated", "register", "gated"),
    ("free", "register", "free"),
    ("logic", "comb.", "logic"),
    ("leakage", "", "leakage"),
]
MACRO_KINDS = {"macro_clock", "macro_other", "macro_fixed"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
METHOD = (
    "Every figure is sign-off's own power of an instance (power/instances.tsv, internal, switching and "
    "leakage on the workload activity). A macro's clock pin part is the pin's Liberty internal energy, "
    "the mean of rise and fall, times the pin's toggle rate in activity/activity.tcl, as the timer "
    "computes it. The rest of the macro's internal power (its enable pins) and the switching of its read "
    "data nets are its other pins. Every clock pin is traced back through buffers and clock gates to its "
    "source, and the cells on the way are the clock tree, their output nets to the macro pins included. "
    "A register is gated when a clock gate lies on that path, other than the source of a generated clock "
    "(the control clock divider). Leakage is kept apart. The fixed macro figure is the limits file's "
    "macro_mw for every instance, which sign-off adds to its total."
)
GROUPS = ["clock", "sequential", "combinational", "macro"]
TOLERANCE_MW = 0.1
REBUILD_TOLERANCE = 0.005


class Unreadable(Exception):
    pass


def mw(watts):
    return watts * 1e3


def unescape(name):
    return name.replace("\\", "")


# ======================================================================
# Sign-off output
# ======================================================================

def read_figures(path):
    try:
        with open(path) as text:
            figures = json.load(text)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    instances = {}
    try:
        with open(path) as text:
            header = text.readline().rstrip("\n").split("\t")
            missing = [column for column in COLUMNS if column not in header]
            if missing:
                raise Unreadable(f"{path} has no column {', '.join(missing)}")
            index = [header.index(column) for column in COLUMNS]
            for number, line in enumerate(text, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header) or not line.endswith("\n"):
                    raise Unreadable(f"{path} line {number} does not parse: {line.strip()[:80]}")
                name, cell, *values = (fields[i] for i in index)
                try:
                    internal, switching, leakage, total = map(float, values)
                except ValueError:
                    raise Unreadable(f"{path} line {number} does not parse: {line.strip()[:80]}")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise Unreadable(f"{path} line {number}: the parts do not add up to total_w")
                if name in instances:
                    raise Unreadable(f"{path} line {number}: {name} twice")
                instances[name] = (cell, internal, switching, leakage)
    except OSError as error:
        raise Unreadable(str(error))
    if not instances:
        raise Unreadable(f"{path} holds no instance")
    return instances


def read_library_list(path):
    try:
        with open(path) as text:
            script = text.read()
    except OSError as error:
        raise Unreadable(str(error))
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    if not match:
        raise Unreadable(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# Toggle rate and duty of each pin
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        with open(path) as text:
            for number, line in enumerate(text, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    raise Unreadable(f"{path} line {number} does not parse: {line.strip()[:80]}")
                try:
                    activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Unreadable(f"{path} line {number} does not parse: {line.strip()[:80]}")
    except OSError as error:
        raise Unreadable(str(error))
    if not activity:
        raise Unreadable(f"{path} holds no activity")
    return activity


# A gate that makes a generated clock only divides it, so registers
# behind that gate alone still count as free-running.
def read_generator_gates(path):
    try:
        with open(path) as text:
            sdc = text.read()
    except OSError as error:
        raise Unreadable(str(error))
    gates = set()
    for line in sdc.splitlines():
        if line.startswith("create_generated_clock"):
            for pin in re.findall(r"get_pins \{([^}]*)\}", line):
                gates.update(unescape(one).rsplit("/", 1)[0] for one in pin.split())
    return gates


def read_macro_power(path):
    try:
        with open(path, "rb") as text:
            limits = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not fixed:
        raise Unreadable(f"{path} has no [power] macro_mw")
    return {cell: float(value) for cell, value in fixed.items()}


# ======================================================================
# Liberty
# ======================================================================

LIBERTY_KEY = re.compile(
    rb"\b(cell|pin|bus|ff|latch|memory)\s*\(\s*\"?([^\")\s]*)\"?\s*\)"
    rb"|\b(direction|clock_gating_integrated_cell|clock|interface_timing|is_macro_cell)\s*:\s*\"?(\w+)")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.macro = False
        self.text = None
        self.scale = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction in ("output", "inout")]


def liberty_energy_scale(head):
    capacitance = re.search(rb"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
    voltage = re.search(rb"voltage_unit\s*:\s*\"?([\d.]+)\s*(\w*)V", head)
    if not capacitance or not voltage:
        raise Unreadable("a Liberty file gives no capacitance or voltage unit")
    farads = {b"ff": 1e-15, b"pf": 1e-12, b"nf": 1e-9}.get(capacitance.group(2).lower())
    volts = {b"": 1.0, b"m": 1e-3}.get(voltage.group(2))
    if farads is None or volts is None:
        raise Unreadable("a Liberty file gives a unit this script does not know")
    return float(capacitance.group(1)) * farads * (float(voltage.group(1)) * volts) ** 2


# Only directions, clocks and the kind of each cell are taken from the
# standard-cell files. A macro keeps its text for its power groups.
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as text:
                data = text.read()
        except OSError as error:
            raise Unreadable(str(error))
        scale = None
        cell = None
        pin = None
        starts = []
        for match in LIBERTY_KEY.finditer(data):
            group, name, key, value = match.groups()
            if group == b"cell":
                if scale is None:
                    scale = liberty_energy_scale(data[:match.start()])
                cell = Cell(name.decode())
                cell.scale = scale
                cells[cell.name] = cell
                starts.append((match.start(), cell))
                pin = None
            elif cell is None:
                continue
            elif group in (b"pin", b"bus"):
                pin = name.decode()
            elif group in (b"ff", b"latch"):
                cell.sequential = True
            elif group == b"memory":
                cell.macro = True
            elif key == b"clock_gating_integrated_cell":
                cell.gate = True
            elif key in (b"interface_timing", b"is_macro_cell") and value == b"true":
                cell.macro = True
            elif key == b"direction" and pin is not None:
                cell.pins.setdefault(pin, value.decode())
            elif key == b"clock" and value == b"true" and pin is not None:
                cell.clocks.add(pin)
        for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(data), None)]):
            if cell.macro:
                cell.text = data[start:end].decode()
    return cells


# The group named at position, and the position after it
def parse_group(tokens, position):
    name = tokens[position]
    arguments = []
    position += 2
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
        position += 1
    position += 1
    group = {"name": name, "args": arguments, "attrs": {}, "groups": []}
    if tokens[position] != "{":
        return group, position
    position += 1
    while tokens[position] != "}":
        word = tokens[position]
        if tokens[position + 1] == ":":
            group["attrs"][word] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            child, position = parse_group(tokens, position)
            group["groups"].append(child)
            if tokens[position] == ";":
                position += 1
        else:
            position += 1
    return group, position + 1


def table_values(group):
    values = []
    for child in group["groups"]:
        if child["name"] == "values":
            for argument in child["args"]:
                values.extend(float(item) for item in argument.split(",") if item.strip())
    return values


# Energy a toggle of each input pin or bus, as (when, mean of rise and fall, spread)
def macro_pin_energy(cell):
    tokens = LIBERTY_TOKEN.findall(re.sub(r"\\\s*\n", " ", cell.text))
    try:
        root, _ = parse_group(tokens, 0)
    except IndexError:
        raise Unreadable(f"the Liberty group of {cell.name} does not parse")
    energy = {}
    for group in root["groups"]:
        if group["name"] not in ("pin", "bus") or group["attrs"].get("direction") != "input":
            continue
        entries = []
        for power in (child for child in group["groups"] if child["name"] == "internal_power"):
            rise = fall = None
            for table in power["groups"]:
                if table["name"] == "rise_power":
                    rise = table_values(table)
                elif table["name"] == "fall_power":
                    fall = table_values(table)
            if not rise or not fall:
                raise Unreadable(f"{cell.name} pin {group['args'][0]} has no rise and fall energy")
            mean = (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2
            spread = max(max(rise) - min(rise), max(fall) - min(fall))
            entries.append((power["attrs"].get("when"), mean * cell.scale, spread * cell.scale))
        if entries:
            energy[group["args"][0]] = (group["name"], entries)
    return energy


# Probability that a when condition holds, its pins taken as independent
def when_duty(expression, duty_of):
    if not re.fullmatch(r"[\w\s()!&|*+^]*", expression):
        raise Unreadable(f"when condition {expression} does not parse")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    python = python.replace("|", " or ").replace("+", " or ")
    chance = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duty_of(name) if value else 1.0 - duty_of(name)
        try:
            holds = eval(python, {"__builtins__": {}}, dict(zip(names, values)))
        except SyntaxError:
            raise Unreadable(f"when condition {expression} does not parse")
        if holds:
            chance += weight
    return chance


# ======================================================================
# Netlist
# ======================================================================

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    return unescape(text.strip())


def read_netlist(path):
    try:
        with open(path) as text:
            source = text.read()
    except OSError as error:
        raise Unreadable(str(error))
    source = re.sub(r"/\*.*?\*/|//[^\n]*", "", source, flags=re.S)
    instances = {}
    inputs = set()
    aliases = {}
    for statement in source.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            if words and words[0] == "input":
                inputs.update(name for name in re.findall(r"\\?\S+", statement[statement.index("input") + 5:])
                              if not name.startswith("["))
            continue
        if words[0] == "assign":
            left, _, right = statement.partition("assign")[2].partition("=")
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: a statement does not parse: {' '.join(words)[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise Unreadable(f"{path} holds no instance")
    return instances, {name.rstrip(",") for name in inputs}, aliases


# ======================================================================
# Clock tracing
# ======================================================================

class ClockTrace:
    def __init__(self, netlist, inputs, aliases, cells):
        self.netlist = netlist
        self.cells = cells
        self.inputs = inputs
        self.aliases = aliases
        self.driver = {}
        for name, (cell, pins) in netlist.items():
            for pin in cells[cell].outputs():
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
        self.found = {}
        self.network = set()

    # Source of a clock net and the gates on its way, from the source on
    def trace(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        if net in self.found:
            return self.found[net]
        if net in self.inputs:
            result = (net, ())
        elif net not in self.driver:
            result = ("undriven", ())
        else:
            name, _ = self.driver[net]
            cell_name, pins = self.netlist[name]
            cell = self.cells[cell_name]
            inputs = [pin for pin in cell.inputs() if pin in pins]
            if cell.gate:
                clock = [pin for pin in inputs if pin in cell.clocks]
                if len(clock) != 1:
                    raise Unreadable(f"clock gate {name} has no single clock pin")
                self.network.add(name)
                source, gates = self.trace(pins[clock[0]])
                result = (source, gates + (name,))
            elif not cell.sequential and not cell.macro and len(inputs) == 1:
                self.network.add(name)
                result = self.trace(pins[inputs[0]])
            else:
                result = (name, ())
        self.found[net] = result
        return result


# ======================================================================
# Table
# ======================================================================

def unit_of(name, in_network):
    top = name.split(".", 1)[0]
    if "." in name and top in UNITS:
        return top
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("clkbuf_") or in_network:
        return "clock tree"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    return "other"


# Bits and array entries of one register form one group
def register_group(name):
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def format_row(label, values, width=12):
    return f"{label:<{width}}" + "".join(f"{value:>10.2f}" for value in values)


def is_gated(gates, generators):
    return bool(set(gates) - generators)


# ======================================================================
# Macro pins
# ======================================================================

def macro_parts(netlist, cells, instances, activity, fixed_mw, clocked, generators):
    toggles = {name: {} for name, (cell, _) in netlist.items() if cells[cell].macro}
    for key, value in activity.items():
        instance, _, pin = key.rpartition(".")
        if instance in toggles:
            toggles[instance][pin] = value
    energies = {}
    macros = {}
    for name in sorted(toggles):
        cell_name, pins = netlist[name]
        cell = cells[cell_name]
        if cell_name not in fixed_mw:
            raise Unreadable(f"the limits give no macro_mw for {cell_name}")
        if cell_name not in energies:
            energies[cell_name] = macro_pin_energy(cell)
        rates = toggles[name]

        def duty_of(pin):
            if pin not in rates:
                raise Unreadable(f"no activity for {name}.{pin}")
            return rates[pin][1]

        clock_w = 0.0
        enable_w = 0.0
        bus_w = 0.0
        spread = 0.0
        for pin, (kind, entries) in energies[cell_name].items():
            bits = [key for key in rates if key.startswith(f"{pin}[")] if kind == "bus" else [pin]
            if not bits or any(bit not in rates for bit in bits):
                raise Unreadable(f"no activity for {name}.{pin}")
            if pin in cell.clocks:
                if any(when for when, _, _ in entries):
                    raise Unreadable(f"{cell_name} clock pin {pin} has a when condition")
                clock_w += sum(joules for _, joules, _ in entries) * rates[pin][0]
                spread += sum(width for _, _, width in entries) * rates[pin][0]
                continue
            for bit in bits:
                for when, joules, _ in entries:
                    watts = joules * (when_duty(when, duty_of) if when else 1.0) * rates[bit][0]
                    if kind == "bus":
                        bus_w += watts
                    else:
                        enable_w += watts

        _, internal, switching, leakage = instances[name]
        clocks = sorted(cell.clocks & set(pins))
        macros[name] = {
            "clocks": clocks, "rate": rates[clocks[0]][0] if clocks else 0.0,
            "clock": clock_w, "other": internal - clock_w + switching, "fixed": fixed_mw[cell_name] * 1e-3,
            "leakage": leakage, "internal": internal, "rebuilt": clock_w + enable_w, "bus": bus_w,
            "spread": spread, "gated": sum(is_gated(gates, generators) for _, gates in clocked[name].values()),
        }
    return macros


# ======================================================================
# Units and kinds
# ======================================================================

def fill_table(instances, netlist, cells, macros, tracer, clocked, generators):
    table = {row: defaultdict(float) for row in ROWS}
    registers = defaultdict(lambda: [0, 0.0])
    network = defaultdict(lambda: [0, 0.0])
    families = defaultdict(float)
    groups = defaultdict(float)
    for name, (cell_name, internal, switching, leakage) in instances.items():
        if name not in netlist:
            continue
        cell = cells[cell_name]
        unit = unit_of(name, name in tracer.network)
        row = table[unit]
        row["leakage"] += leakage
        dynamic = internal + switching
        if name in macros:
            for kind in MACRO_KINDS:
                row[kind] += macros[name][kind.split("_")[1]]
            groups["macro"] += dynamic + leakage + macros[name]["fixed"]
        elif name in tracer.network:
            row["clock_tree"] += dynamic
            groups["clock"] += dynamic + leakage
            group = network["gates" if cell.gate else "buffers"]
            group[0] += 1
            group[1] += dynamic + leakage
        elif cell.sequential:
            gated = any(is_gated(gates, generators) for _, gates in clocked[name].values())
            row["gated" if gated else "free"] += dynamic
            groups["sequential"] += dynamic + leakage
            if not gated:
                group = registers[register_group(name)]
                group[0] += 1
                group[1] += dynamic + leakage
        else:
            row["logic"] += dynamic
            groups["combinational"] += dynamic + leakage
        if unit == "other":
            families[re.sub(r"\d+", "N", name)] += dynamic + leakage
    return table, registers, network, families, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir", help="sign-off output folder of one level")
    parser.add_argument("--netlist", required=True, help="final netlist that sign-off read")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--run", help="release and run named on the first line")
    parser.add_argument("--registers", type=int, default=20, help="free-running register groups listed")
    args = parser.parse_args()
    folder = args.power_dir.rstrip("/")

    try:
        figures = read_figures(os.path.join(folder, "report.json"))
        instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        libraries = read_library_list(os.path.join(folder, "power", "power.tcl"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        generators = read_generator_gates(os.path.join(folder, "power", "mode.sdc"))
        fixed_mw = read_macro_power(args.limits)
        cells = read_liberty(libraries)
        netlist, inputs, aliases = read_netlist(args.netlist)
    except Unreadable as error:
        print(f"FAIL power table: {error}")
        return 1

    # Netlist against the power lines
    faults = []
    unknown = sorted({cell for cell, _ in netlist.values() if cell not in cells})
    if unknown:
        faults.append(f"no Liberty cell for {', '.join(unknown[:5])}")
    absent = [name for name in netlist if name not in instances]
    if absent:
        faults.append(f"{len(absent)} netlist instances have no power line, such as {absent[0]}")
    stray = [name for name, row in instances.items() if name not in netlist and any(row[1:])]
    if stray:
        faults.append(f"{len(stray)} instances with power are not in the netlist, such as {stray[0]}")
    renamed = [name for name, (cell, _) in netlist.items() if name in instances and instances[name][0] != cell]
    if renamed:
        faults.append(f"{len(renamed)} instances differ in cell from the netlist, such as {renamed[0]}")
    if faults:
        for fault in faults:
            print(f"FAIL power table: {fault}")
        return 1

    # Clock pins traced to their source
    tracer = ClockTrace(netlist, inputs, aliases, cells)
    clocked = {}
    try:
        for name, (cell_name, pins) in netlist.items():
            cell = cells[cell_name]
            if cell.sequential or cell.macro:
                clocked[name] = {pin: tracer.trace(pins[pin]) for pin in sorted(cell.clocks) if pin in pins}
        macros = macro_parts(netlist, cells, instances, activity, fixed_mw, clocked, generators)
    except Unreadable as error:
        print(f"FAIL power table: {error}")
        return 1
    sources = defaultdict(int)
    for traces in clocked.values():
        for source, _ in traces.values():
            sources[source] += 1
    if "undriven" in sources:
        print(f"FAIL power table: {sources['undriven']} clock pins have no driver in {args.netlist}")
        return 1

    table, registers, network, families, groups = fill_table(instances, netlist, cells, macros, tracer,
                                                             clocked, generators)
    keys = [key for key, _, _ in KINDS]
    totals = {key: sum(table[row][key] for row in ROWS) for key in keys}
    total_w = sum(totals.values())
    macro_leakage = sum(macro["leakage"] for macro in macros.values())
    macro_w = totals["macro_clock"] + totals["macro_other"] + totals["macro_fixed"] + macro_leakage
    cells_w = total_w - macro_w
    flops = sum(1 for name in clocked if name not in tracer.network and name not in macros)
    free_flops = sum(group[0] for group in registers.values())

    # Header and method
    print(f"Generated by scripts/power_table.py from {args.run or folder}")
    print(f"Sign-off output {folder}")
    print(f"Netlist {args.netlist}, macro_mw of {args.limits}")
    print(f"Workload power at TT over {figures['workload_ns']:.1f} ns of the workload run,"
          f" clk toggling at {activity.get('clk', (0.0, 0.0))[0] / 2e6:.1f} MHz")
    print()
    print("Method")
    print(textwrap.fill(METHOD, width=96, initial_indent="  ", subsequent_indent="  "))
    print()

    # Unit and kind
    print("Power by unit and kind (mW)")
    print()
    print((" " * 12 + "".join(f"{title:>10}" for _, title, _ in KINDS)).rstrip())
    header = f"{'unit':<12}" + "".join(f"{title:>10}" for _, _, title in KINDS) + f"{'total':>10}"
    print(header)
    print("-" * len(header))
    for row in ROWS:
        values = [mw(table[row][key]) for key in keys]
        print(format_row(row, values + [sum(values)]))
    print("-" * len(header))
    print(format_row("total", [mw(totals[key]) for key in keys] + [mw(total_w)]))
    print()
    print(f"Macros {mw(macro_w):.2f} mW: clock pins {mw(totals['macro_clock']):.2f}, other pins"
          f" {mw(totals['macro_other']):.2f}, fixed {mw(totals['macro_fixed']):.2f},"
          f" leakage {mw(macro_leakage):.2f}")
    print(f"Standard-cell part {mw(cells_w):.2f} mW: clock tree {mw(totals['clock_tree']):.2f},"
          f" registers {mw(totals['gated'] + totals['free']):.2f}, combinational {mw(totals['logic']):.2f},"
          f" leakage {mw(totals['leakage'] - macro_leakage):.2f}")
    slvt = [leakage for cell_name, _, _, leakage in instances.values()
            if cell_name.endswith("_ASAP7_75t_SL") and not cell_name.startswith(("FILLER", "DECAP", "TAPCELL"))]
    print(f"SLVT logic cells: {len(slvt)}, leakage {mw(sum(slvt)):.3f} mW of the standard-cell leakage"
          f" {mw(totals['leakage'] - macro_leakage):.3f} mW")
    print(f"Clock tree: {network['buffers'][0]} buffers and inverters {mw(network['buffers'][1]):.2f} mW,"
          f" {network['gates'][0]} clock gates {mw(network['gates'][1]):.2f} mW, leakage included")
    print(f"Registers: {flops - free_flops} gated, {free_flops} on the free-running clock")
    print("Sign-off's own groups with leakage, and the same from this table: " + ", ".join(
        f"{group} {figures[group + '_power_mw']:.2f} ({mw(groups[group]):.2f})" for group in GROUPS))
    print("Clock sources: " + ", ".join(f"{source} {count} pins" for source, count in sorted(sources.items())))
    if families:
        largest = sorted(families.items(), key=lambda item: -item[1])[:4]
        print("Largest in other: " + ", ".join(f"{family} {mw(watts):.2f} mW" for family, watts in largest))
    print()

    # Each macro
    print("Macros (mW)")
    print()
    print(f"{'instance':<52}{'clock':<10}{'edges/ns':>9}{'clk pins':>9}{'other':>8}{'fixed':>8}"
          f"{'leakage':>9}{'buses':>8}{'error':>9}")
    worst = 0.0
    for name, macro in macros.items():
        deviation = (macro["rebuilt"] - macro["internal"]) / macro["internal"] if macro["internal"] else 0.0
        worst = max(worst, abs(deviation))
        print(f"{name:<52}{' '.join(macro['clocks']):<10}{macro['rate'] * 1e-9:>9.3f}"
              f"{mw(macro['clock']):>9.3f}{mw(macro['other']):>8.3f}{mw(macro['fixed']):>8.3f}"
              f"{mw(macro['leakage']):>9.3f}{mw(macro['bus']):>8.3f}{abs(deviation) * 100:>8.3f}%")
    pins = sum(len(macro["clocks"]) for macro in macros.values())
    gated_pins = sum(macro["gated"] for macro in macros.values())
    spread = sum(macro["spread"] for macro in macros.values())
    buses = sum(macro["bus"] for macro in macros.values())
    print()
    print(textwrap.fill(
        f"{len(macros)} macros with {pins} clock pins, {gated_pins} of them behind a clock gate. The error column"
        " compares each macro's clock and enable pins, Liberty energy times toggle rate, with the timer's internal"
        " power of the macro. The timer charges no internal power on the macros' address, data and mask buses."
        " What their Liberty energy would add at this activity is the buses column,"
        f" {mw(buses):.2f} mW in all, which neither sign-off nor this table counts. Clock pin energy does not"
        f" depend on slew in these views (a spread of {mw(spread):.3f} mW over their tables).", width=96))
    print()

    # Registers still on the free-running clock
    print(f"Largest register groups on the free-running clock ({args.registers} of {len(registers)},"
          f" mW with leakage)")
    print()
    print(f"{'register':<64}{'flops':>7}{'power':>9}")
    for group, (count, watts) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]:
        print(f"{group:<64}{count:>7}{mw(watts):>9.3f}")
    print()

    # Checks
    status = 0
    difference = mw(total_w) - figures["power_mw"]
    if abs(difference) > TOLERANCE_MW:
        print(f"FAIL power table: rows add up to {mw(total_w):.3f} mW against power_mw"
              f" {figures['power_mw']:.3f} ({difference:+.3f})")
        status = 1
    for group in GROUPS:
        if abs(mw(groups[group]) - figures[group + "_power_mw"]) > TOLERANCE_MW:
            print(f"FAIL power table: {group} cells add up to {mw(groups[group]):.3f} mW here against"
                  f" sign-off's {figures[group + '_power_mw']:.3f}")
            status = 1
    if worst > REBUILD_TOLERANCE:
        print(f"FAIL power table: a macro's clock and enable pins rebuild its internal power"
              f" only within {worst * 100:.2f}%")
        status = 1
    if status == 0:
        print(f"PASS power table: rows add up to {mw(total_w):.2f} mW against power_mw"
              f" {figures['power_mw']:.2f} ({difference:+.4f}), macro clock pins {mw(totals['macro_clock']):.2f} mW,"
              f" standard-cell part {mw(cells_w):.2f} mW, {free_flops} registers on the free-running clock")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# Agreement of the hand-off views with each other
# ----------------------------------------------------------------------

import argparse
import bisect
import csv
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
TIMING_CORNER = "SS"
CLOCK_PORT = "clk"
TOLERANCE = 5.0
POSITION_TOLERANCE = 0.0011
CLOCK_CORNER = 12.0
LISTED = 12
RESERVED_LAYER = "M7"
RESERVED_EVERY = 5
ORDER_SLEW = 20.0
ORDER_LOAD = 2.88

NORTH_PORTS = [r"m_axi_"]
WEST_PORTS = [r"s_axil_", r"irq$", r"scan_", r"test_mode$", r"rst_n$", r"ctrl_rst_n$", r"ctrl_phase$"]
SUPPLY_USES = ("power", "ground")


class Unreadable(Exception):
    pass


def bit_name(name):
    """Split 'base[3]' into ('base', 3); a scalar gives (name, None)."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ports_from_bits(bits, view):
    """Collapse {bit name: direction} into {port: (direction, width)}."""
    ports = {}
    for name, direction in bits.items():
        base, index = bit_name(name)
        entry = ports.setdefault(base, {"directions": set(), "indices": set(), "scalar": False})
        entry["directions"].add(direction)
        if index is None:
            entry["scalar"] = True
        else:
            entry["indices"].add(index)
    result = {}
    for base, entry in ports.items():
        if len(entry["directions"]) != 1:
            raise Unreadable(f"{view}: bits of {base} differ in direction")
        if entry["scalar"] and entry["indices"]:
            raise Unreadable(f"{view}: {base} is both a scalar and a bus")
        indices = sorted(entry["indices"])
        if indices and indices != list(range(indices[0], indices[-1] + 1)):
            raise Unreadable(f"{view}: bus {base} has gaps")
        width = None if entry["scalar"] else (indices[-1], indices[0])
        result[base] = (entry["directions"].pop(), width)
    return result


# ======================================================================
# LEF abstract
# ======================================================================

def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_macro = False
    in_obs = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if in_macro:
                    raise Unreadable(f"{path}: more than one macro")
                in_macro = True
            elif not in_macro:
                continue
            elif in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                    if len(words) != 3 and layer == RESERVED_LAYER:
                        raise Unreadable(f"{path}: obstruction '{line.strip()}'")
                elif layer != RESERVED_LAYER:
                    continue
                elif key == "RECT" and len(words) == 6:
                    lef["obstructions"].append(tuple(float(w) for w in words[1:5]))
                else:
                    raise Unreadable(f"{path}: {RESERVED_LAYER} obstruction '{line.strip()}'")
            elif pin is not None:
                if key == "END" and words[1:2] == [pin["name"]]:
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif key == "USE":
                    pin["use"] = words[1].lower()
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin["shapes"].append((layer, tuple(float(w) for w in words[1:5])))
            elif key == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
                lef["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
                layer = None
    if lef["size"] is None or not lef["pins"]:
        raise Unreadable(f"{path}: no SIZE or no pins")
    for pin in lef["pins"].values():
        if pin["direction"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {pin['name']} has no direction or no shape")
    return lef


# ======================================================================
# Liberty
# ======================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        args = []
        if tokens[position] != "(":
            raise Unreadable(f"{path}: '(' expected at token {position}")
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        return args

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise Unreadable(f"{path}: group {group.kind} has no end")
            name = tokens[position]
            if name == "}":
                position += 1
                return
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                args = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif tokens[position] == ";":
                    position += 1
                    group.complex[name] = args
                else:
                    raise Unreadable(f"{path}: ';' or '{{' expected after {name}")
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {name}")

    try:
        name = tokens[0]
        position = 1
        args = arguments()
        if tokens[position] != "{":
            raise Unreadable(f"{path}: no library group")
        position += 1
        library = Group(name, args)
        body(library)
    except IndexError:
        raise Unreadable(f"{path}: ends inside a statement")
    if library.kind != "library":
        raise Unreadable(f"{path}: starts with {library.kind}, not library")
    return library


def liberty_cell(library, path):
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    return cells[0]


def liberty_ports(library, cell, path):
    """Signal ports as {port: (direction, width)}, supply pins, and each bit's group."""
    widths = {}
    for kind in library.find("type"):
        attributes = kind.attributes
        try:
            widths[kind.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]), int(attributes["bit_width"]))
        except KeyError as missing:
            raise Unreadable(f"{path}: type {kind.args[0]} has no {missing}")
    bits = {}
    ports = {}
    for pin in cell.find("pin"):
        name = pin.args[0]
        if "direction" not in pin.attributes:
            raise Unreadable(f"{path}: pin {name} has no direction")
        ports[name] = (pin.attributes["direction"], None)
        bits[name] = pin
    for bus in cell.find("bus"):
        name = bus.args[0]
        kind = bus.attributes.get("bus_type")
        if kind not in widths:
            raise Unreadable(f"{path}: bus {name} has no declared type")
        first, last, width = widths[kind]
        members = {}
        for pin in bus.find("pin"):
            base, index = bit_name(pin.args[0])
            if base != name or index is None:
                raise Unreadable(f"{path}: bus {name} holds pin {pin.args[0]}")
            members[index] = pin
            bits[pin.args[0]] = pin
        expected = set(range(min(first, last), max(first, last) + 1))
        if len(expected) != width or set(members) != expected:
            raise Unreadable(f"{path}: bus {name} declares {width} bits, {first} to {last}, and holds {len(members)}")
        directions = {bus.attributes.get("direction")} | {p.attributes.get("direction", bus.attributes.get("direction"))
                                                         for p in members.values()}
        if len(directions) != 1 or None in directions:
            raise Unreadable(f"{path}: bus {name} has no single direction")
        ports[name] = (directions.pop(), (max(first, last), min(first, last)))
    supplies = {pin.args[0] for pin in cell.find("pg_pin")}
    return ports, supplies, bits


def templates(library):
    found = {}
    for template in library.find("lu_table_template"):
        found[template.args[0]] = template
    return found


def table_value(table, templates_by_name, point, path):
    """Interpolate a Liberty table at point {variable: value}; returns (value, inside the table)."""
    name = table.args[0] if table.args else "scalar"
    values = [[float(v) for v in row.split(",")] for row in table.complex.get("values", [])]
    if not values:
        raise Unreadable(f"{path}: table {table.kind} has no values")
    if name == "scalar":
        return values[0][0], True
    template = templates_by_name.get(name)
    if template is None:
        raise Unreadable(f"{path}: no template {name}")
    axes = []
    for k in (1, 2, 3):
        variable = template.attributes.get(f"variable_{k}")
        if variable is None:
            break
        index = table.complex.get(f"index_{k}") or template.complex.get(f"index_{k}")
        if not index:
            raise Unreadable(f"{path}: template {name} has no index_{k}")
        if variable not in point:
            raise Unreadable(f"{path}: no value given for {variable}")
        axes.append(([float(v) for v in index[0].split(",")], point[variable]))
    if len(axes) == 1:
        axes = [([0.0], 0.0)] + axes
    if len(axes) != 2:
        raise Unreadable(f"{path}: table of {len(axes)} axes")
    (rows, x), (columns, y) = axes
    if len(values) != len(rows) or any(len(row) != len(columns) for row in values):
        raise Unreadable(f"{path}: table {table.kind} does not match its index")

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        k = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return k, k + 1, (value - index[k]) / (index[k + 1] - index[k])

    inside = rows[0] <= x <= rows[-1] and columns[0] <= y <= columns[-1]
    r0, r1, fr = bracket(rows, x)
    c0, c1, fc = bracket(columns, y)
    low = values[r0][c0] + (values[r0][c1] - values[r0][c0]) * fc
    high = values[r1][c0] + (values[r1][c1] - values[r1][c0]) * fc
    return low + (high - low) * fr, inside


def model_arc(pin, timing_type, table_kind, point, templates_by_name, path):
    """The worst value of the pin's arcs from the clock of one type, as a timer reading the model takes it."""
    found = []
    for timing in pin.find("timing"):
        if unquote(timing.attributes.get("related_pin", "")) != CLOCK_PORT:
            continue
        if timing.attributes.get("timing_type") != timing_type:
            continue
        for table in timing.find(table_kind):
            found.append(table_value(table, templates_by_name, point, path))
    if not found:
        raise Unreadable(f"{path}: pin {pin.args[0]} has no {timing_type} {table_kind} arc from {CLOCK_PORT}")
    value, inside = max(found)
    return value, inside


# ======================================================================
# Netlist, pin order and DEF
# ======================================================================

def read_netlist(path, top):
    """Ports of the top module's header and declarations."""
    header = None
    declared = {}
    with open(path) as text:
        statement = ""
        for line in text:
            statement += " " + line.split("//")[0].strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words:
                continue
            if words[0] == "module":
                if header is not None:
                    break
                match = re.fullmatch(r"\s*module\s+(\S+)\s*\((.*)\)\s*;\s*", " ".join(words), re.S)
                if not match or match.group(1) != top:
                    continue
                header = [name.strip() for name in match.group(2).split(",")]
            elif header is not None and words[0] in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+?)\s*;",
                                     " ".join(words))
                if not match:
                    raise Unreadable(f"{path}: declaration '{' '.join(words)}'")
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                for name in match.group(4).split(","):
                    declared[name.strip()] = (match.group(1), width)
            elif header is not None and words[0] not in ("wire", "reg", "supply0", "supply1", "assign"):
                break
    if header is None:
        raise Unreadable(f"{path}: no module {top}")
    missing = [name for name in header if name not in declared]
    extra = [name for name in declared if name not in header]
    if missing or extra:
        raise Unreadable(f"{path}: header and declarations differ ({', '.join((missing + extra)[:4])})")
    return {name: (direction, (max(w), min(w)) if w else None) for name, (direction, w) in declared.items()}


def read_pin_order(path):
    rows = []
    with open(path) as text:
        lines = [line for line in text if not line.startswith("#")]
    reader = csv.DictReader(lines)
    columns = ["edge", "order", "pin", "direction", "use", "layer", "x_um", "y_um"]
    if reader.fieldnames != columns:
        raise Unreadable(f"{path}: columns {reader.fieldnames}")
    for number, row in enumerate(reader, 2):
        if None in row or any(row[c] in (None, "") for c in columns):
            raise Unreadable(f"{path}: row {number} is incomplete")
        try:
            row["order"] = int(row["order"])
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError:
            raise Unreadable(f"{path}: row {number} has a bad number")
        if row["edge"] not in ("north", "east", "south", "west"):
            raise Unreadable(f"{path}: row {number} has edge {row['edge']}")
        rows.append(row)
    if not rows:
        raise Unreadable(f"{path}: no pins")
    return rows


def read_def_header(path):
    """Die size in um, and the x of each reserved-layer track from the die's west edge in database units."""
    units = None
    die = None
    tracks = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(w) for w in re.findall(r"-?\d+", line)]
                if units is None or len(die) != 4:
                    raise Unreadable(f"{path}: die area before UNITS or not a rectangle")
            elif words[:2] == ["TRACKS", "X"] and words[-2] == RESERVED_LAYER:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks.extend(start + k * step for k in range(count))
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not tracks:
        raise Unreadable(f"{path}: no {RESERVED_LAYER} tracks in x")
    return {"units": units,
            "die": ((die[2] - die[0]) / units, (die[3] - die[1]) / units),
            "tracks": sorted({x - die[0] for x in tracks})}


def read_layer_width(path, layer):
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words == ["LAYER", layer]:
                inside = True
            elif inside and words == ["END", layer]:
                break
            elif inside and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
                return float(words[1])
    raise Unreadable(f"{path}: no WIDTH of {layer}")


def read_rule_report(path):
    """Shapes on the reserved tracks and the track count, from the compliance report's last line."""
    with open(path) as text:
        for line in text:
            match = re.match(r"(PASS|FAIL) tech rules: .*, (\d+) shapes on (\d+) reserved "
                             + RESERVED_LAYER + r" tracks$", line.strip())
            if match:
                return int(match.group(2)), int(match.group(3))
    raise Unreadable(f"{path}: no rule 3 count")


def read_derates(path):
    """The late derate of cells and nets that applies to the whole design."""
    late = {}
    with open(path) as text:
        for line in text:
            match = re.fullmatch(r"set_timing_derate\s+-late\s+([\d.]+)\s+-(cell|net)_delay\s*", line.strip())
            if match:
                late[match.group(2)] = float(match.group(1))
    if set(late) != {"cell", "net"}:
        raise Unreadable(f"{path}: no late derate of both cells and nets")
    return late


# ======================================================================
# Block timing report
# ======================================================================

def report_lines(lines, start, end):
    """Path lines between the column header and the end, as (numbers, description)."""
    parsed = []
    for line in lines[start:end]:
        words = line.split()
        if not words or set(line.strip()) == {"-"}:
            continue
        numbers = []
        for word in words:
            try:
                numbers.append(float(word))
            except ValueError:
                break
        description = " ".join(words[len(numbers):])
        if not numbers or not description:
            raise Unreadable(f"report line '{line.strip()}'")
        parsed.append((numbers, description))
    return parsed


def pin_line(description):
    match = re.fullmatch(r"([\^v]) (\S+)(?: \((.+)\))?", description)
    return match.groups() if match else None


def read_port_paths(path):
    """Each port path of the report as a dict of the figures the model stands for."""
    with open(path) as text:
        lines = text.read().split("\n")
    paths = []
    k = 0
    while k < len(lines):
        match = re.fullmatch(r"port path (\S+) (rise|fall) (input|output)", lines[k].strip())
        if not match:
            k += 1
            continue
        end = next((j for j in range(k, len(lines)) if lines[j].strip() == "end port path"), None)
        if end is None:
            raise Unreadable(f"{path}: path of {match.group(1)} has no end")
        paths.append(read_port_path(lines[k + 1:end], *match.groups(), path))
        k = end + 1
    if not paths:
        raise Unreadable(f"{path}: no port paths")
    macro = [re.fullmatch(r"port paths at a macro: (\d+) from inputs, (\d+) to outputs", line.strip()) for line in lines]
    macro = [match for match in macro if match]
    if len(macro) != 1:
        raise Unreadable(f"{path}: no count of port paths at a macro")
    return paths, int(macro[0].group(1)) + int(macro[0].group(2))


def read_port_path(lines, port, edge, kind, path):
    header = next((j for j, line in enumerate(lines) if line.split()[-2:] == ["Time", "Description"]), None)
    if header is None or any("No paths" in line for line in lines):
        raise Unreadable(f"{path}: no timed path for {port} {edge}")
    if not any(line.startswith("Path Type: max") for line in lines):
        raise Unreadable(f"{path}: {port} {edge} is not a max path")
    entries = report_lines(lines, header + 1, len(lines))
    arrival = next((j for j, (n, d) in enumerate(entries) if d == "data arrival time"), None)
    required = next((j for j, (n, d) in enumerate(entries) if d == "data required time"), None)
    if arrival is None or required is None:
        raise Unreadable(f"{path}: {port} {edge} has no arrival or required time")
    launch, capture = entries[:arrival], entries[arrival + 1:required]
    mark = "^" if edge == "rise" else "v"
    figures = {"port": port, "edge": edge, "kind": kind}
    for line in lines:
        if line.startswith(("Startpoint: ", "Endpoint: ")):
            figures[line.split(":")[0].lower()] = line.split()[1]
    if "startpoint" not in figures or "endpoint" not in figures:
        raise Unreadable(f"{path}: {port} {edge} has no start or end point")
    figures["register"] = figures["endpoint" if kind == "input" else "startpoint"]

    def clock_edge(section):
        numbers, description = section[0]
        if not re.fullmatch(r"clock \S+ \(rise edge\)", description) or len(numbers) != 2:
            raise Unreadable(f"{path}: {port} {edge} does not start at a rising clock edge")
        return numbers[0]

    def clock_slew(section):
        for numbers, description in section:
            pin = pin_line(description)
            if pin and pin[1] == CLOCK_PORT and pin[2] == "in":
                return numbers[-3]
        raise Unreadable(f"{path}: {port} {edge} has no clock port line")

    port_line = next((j for j, (n, d) in enumerate(launch)
                      if pin_line(d) and pin_line(d)[1] == port and pin_line(d)[2] in ("in", "out")), None)
    if port_line is None or pin_line(launch[port_line][1])[0] != mark:
        raise Unreadable(f"{path}: {port} {edge} has no {mark} port line")
    if kind == "input":
        pins = [j for j, (n, d) in enumerate(launch) if pin_line(d)]
        ends = [j for j, (n, d) in enumerate(capture) if pin_line(d)]
        setup = [n for n, d in capture if d == "library setup time"]
        if not ends or len(setup) != 1 or pins[-1] <= port_line:
            raise Unreadable(f"{path}: {port} {edge} is not a setup check on a register")
        figures["data"] = launch[pins[-1]][0][-1] - launch[port_line][0][-1]
        figures["clock"] = capture[ends[-1]][0][-1] - clock_edge(capture)
        figures["setup"] = -setup[0][0]
        figures["block"] = figures["data"] - figures["clock"] + figures["setup"]
        figures["point"] = {"related_pin_transition": clock_slew(capture),
                            "constrained_pin_transition": launch[port_line][0][-3]}
    else:
        if port_line == 0 or not pin_line(launch[port_line - 1][1]) or len(launch[port_line - 1][0]) != 4:
            raise Unreadable(f"{path}: {port} {edge} has no driver with a load ahead of the port")
        figures["block"] = launch[port_line][0][-1] - clock_edge(launch)
        figures["point"] = {"input_net_transition": clock_slew(launch),
                            "total_output_net_capacitance": launch[port_line - 1][0][0]}
    return figures


# ======================================================================
# Checks
# ======================================================================

def compare_ports(views, faults):
    names = list(views)
    reference = views[names[0]]
    for name in names[1:]:
        other = views[name]
        for port in sorted(set(reference) | set(other)):
            if port not in other:
                faults.append(f"port {port} is in the {names[0]} and not in the {name}")
            elif port not in reference:
                faults.append(f"port {port} is in the {name} and not in the {names[0]}")
            elif reference[port] != other[port]:
                faults.append(f"port {port} is {describe(reference[port])} in the {names[0]} "
                              f"and {describe(other[port])} in the {name}")


def describe(entry):
    direction, width = entry
    return f"{direction} [{width[0]}:{width[1]}]" if width else f"{direction} scalar"


def side_rule(name):
    if name == CLOCK_PORT:
        return "clock"
    if any(re.match(p, name) for p in NORTH_PORTS):
        return "north"
    if any(re.match(p, name) for p in WEST_PORTS):
        return "west"
    return None


def check_ports(lef, libraries, netlist, rows, faults):
    signal_pins = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    order_pins = {}
    order_supplies = set()
    for row in rows:
        if row["use"] in SUPPLY_USES:
            order_supplies.add(row["pin"])
        elif order_pins.setdefault(row["pin"], row["direction"]) != row["direction"]:
            faults.append(f"pin {row['pin']} has two directions in the pin order")

    views = {"LEF": ports_from_bits(signal_pins, "LEF")}
    for corner in CORNERS:
        views[f"{corner} Liberty"] = libraries[corner][2]
    views["netlist"] = netlist
    views["pin order"] = ports_from_bits(order_pins, "pin order")
    lines = ["Ports"]
    for name, ports in views.items():
        bits = sum(1 if width is None else width[0] - width[1] + 1 for direction, width in ports.values())
        inputs = sum(1 for direction, width in ports.values() if direction == "input")
        lines.append(f"  {name:<14} {len(ports):4d} ports  {bits:4d} bits  {inputs:3d} in  "
                     f"{len(ports) - inputs:3d} out")
    compare_ports(views, faults)

    supplies = {"LEF": lef_supplies, "pin order": order_supplies}
    supplies.update({f"{corner} Liberty": libraries[corner][3] for corner in CORNERS})
    for name, found in supplies.items():
        if found != lef_supplies or not found:
            faults.append(f"supply pins {sorted(found)} in the {name}, {sorted(lef_supplies)} in the LEF")
    lines.append(f"  supply pins {' '.join(sorted(lef_supplies))} in the LEF, the Liberty views and the pin order;"
                 f" the netlist has none")
    return lines


def check_outline(lef, die, faults):
    if any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], die)):
        faults.append(f"LEF SIZE {lef['size']} differs from the DEF die {die}")
    return ["Outline",
            f"  LEF SIZE {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um"]


def check_pins(lef, rows, die, faults):
    # Order along each edge
    by_edge = {}
    for row in rows:
        by_edge.setdefault(row["edge"], []).append(row)
    bounds = {"north": ("y_um", die[1]), "south": ("y_um", 0.0), "east": ("x_um", die[0]), "west": ("x_um", 0.0)}
    for edge, members in by_edge.items():
        along = "y_um" if edge in ("east", "west") else "x_um"
        if [row["order"] for row in members] != list(range(1, len(members) + 1)):
            faults.append(f"the {edge} edge is not numbered 1 to {len(members)} in file order")
        if any(a[along] > b[along] for a, b in zip(members, members[1:])):
            faults.append(f"the {edge} edge is not in order of rising {along[0]}")
        axis, bound = bounds[edge]
        far = [row["pin"] for row in members if abs(row[axis] - bound) > 0.5]
        if far:
            faults.append(f"{len(far)} shapes listed on the {edge} edge lie off it, first {far[0]}")

    # Shapes against the LEF
    shapes = {}
    for row in rows:
        shapes.setdefault(row["pin"], []).append(row)
    for name, pin in lef["pins"].items():
        listed = shapes.get(name, [])
        if pin["use"] in SUPPLY_USES:
            count = {}
            for layer, rect in pin["shapes"]:
                count[layer] = count.get(layer, 0) + 1
            listed_count = {}
            for row in listed:
                listed_count[row["layer"]] = listed_count.get(row["layer"], 0) + 1
            if count != listed_count:
                faults.append(f"supply pin {name} has shapes {count} in the LEF and {listed_count} in the pin order")
            continue
        if len(pin["shapes"]) != 1 or len(listed) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} LEF shapes and {len(listed)} pin order rows")
            continue
        layer, rect = pin["shapes"][0]
        row = listed[0]
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if layer != row["layer"] or abs(centre[0] - row["x_um"]) > POSITION_TOLERANCE \
                or abs(centre[1] - row["y_um"]) > POSITION_TOLERANCE:
            faults.append(f"pin {name} is {layer} at {centre[0]:.3f} {centre[1]:.3f} in the LEF and "
                          f"{row['layer']} at {row['x_um']:.3f} {row['y_um']:.3f} in the pin order")

    # Sides of the plan
    lines = ["Pin sides"]
    sides = {}
    for name, members in shapes.items():
        if members[0]["use"] in SUPPLY_USES:
            continue
        base = bit_name(name)[0]
        rule = side_rule(base)
        row = members[0]
        if rule is None:
            faults.append(f"pin {name} has no side in the plan")
        elif rule == "clock":
            distance = row["y_um"] if row["edge"] == "west" else row["x_um"]
            if row["edge"] not in ("west", "south") or distance > CLOCK_CORNER:
                faults.append(f"clk is on the {row['edge']} edge at {row['x_um']:.3f} {row['y_um']:.3f}, "
                              f"not within {CLOCK_CORNER:.0f} um of the south-west corner")
            lines.append(f"  {name:<14} {row['edge']} edge, {distance:.3f} um from the south-west corner")
        elif row["edge"] != rule:
            faults.append(f"pin {name} is on the {row['edge']} edge, the plan puts it {rule}")
        else:
            sides.setdefault(rule, set()).add(base)
    for rule, bases in sorted(sides.items()):
        count = sum(1 for name in shapes if bit_name(name)[0] in bases)
        lines.append(f"  {rule:<14} {count} pins of {len(bases)} ports")
    return lines


def check_reserved_tracks(lef, header, width, rule_counts, faults):
    # A reserved track is free when no obstruction overlaps the band of one
    # wire width centred on it, which is the band that rule 3 keeps clear
    # of block shapes. The rest of the outline must stay covered, so the
    # channels can be no wider than that band.
    units = header["units"]
    right, top = (round(side * units) for side in header["die"])
    half = round(width * units) / 2
    tracks = header["tracks"]
    reserved = tracks[::RESERVED_EVERY]
    rects = []
    for rect in lef["obstructions"]:
        x0, y0, x1, y1 = (round(value * units) for value in rect)
        x0, y0, x1, y1 = max(x0, 0), max(y0, 0), min(x1, right), min(y1, top)
        if x0 < x1 and y0 < y1:
            rects.append((x0, y0, x1, y1))

    # Reserved tracks
    covered = [x for x in reserved if any(r[0] < x + half and r[2] > x - half for r in rects)]
    if covered:
        faults.append(f"{len(covered)} of {len(reserved)} reserved {RESERVED_LAYER} tracks lie under an "
                      f"obstruction, the first at x {covered[0] / units:.3f}")

    # Outline off the reserved tracks
    edges = {0, right}
    edges.update(min(max(x, 0), right) for r in rects for x in (r[0], r[2]))
    edges.update(min(max(x + side, 0), right) for x in reserved for side in (-half, half))
    edges = sorted(edges)
    gaps = []
    for left, east in zip(edges, edges[1:]):
        middle = (left + east) / 2
        k = bisect.bisect_left(reserved, middle - half)
        if k < len(reserved) and abs(reserved[k] - middle) < half:
            continue
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= east)
        reached = 0
        for bottom, upper in spans + [(top, top)]:
            if bottom > reached:
                gaps.append((left, reached, east, bottom))
            reached = max(reached, upper)
    area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps) / units ** 2
    if gaps:
        first = " ".join(f"{value / units:.3f}" for value in gaps[0])
        faults.append(f"{RESERVED_LAYER} is left open off the reserved tracks over {area:.3f} um2, "
                      f"the first at ({first})")

    # Compliance report
    shapes, count = rule_counts
    if shapes:
        faults.append(f"the compliance report finds {shapes} block shapes on the reserved tracks, "
                      f"which the LEF leaves open")
    if count != len(reserved):
        faults.append(f"the compliance report counts {count} reserved tracks, the DEF gives {len(reserved)}")

    return ["Reserved tracks",
            f"  DEF {RESERVED_LAYER} tracks {len(tracks)}, from x {tracks[0] / units:.3f} um at "
            f"{(tracks[1] - tracks[0]) / units:.3f} um, reserved {len(reserved)} (index 0 mod {RESERVED_EVERY})",
            f"  LEF {RESERVED_LAYER} obstruction {len(rects)} rectangles, reserved tracks under it "
            f"{len(covered)} (band {2 * half / units:.3f} um)",
            f"  outline off the reserved tracks left open {area:.3f} um2",
            f"  compliance report {shapes} block shapes on {count} reserved tracks"]


def check_timing(library, bits, paths, macro_paths, derates, path, faults):
    # A setup arc of the model is the data path from the port to the
    # register, less the capture clock's latency from clk, plus the
    # register's setup time. It carries the SDC's derates but no
    # uncertainty, which the top adds, so it equals the block's figure
    # to the 0.01 ps that the model is written in. A clock-to-output arc
    # is written without derates, since the top applies its own late
    # derate to it as to any cell, so it is scaled by the SDC's late
    # derate here. It then comes within a picosecond of the block's
    # path: the load is interpolated between the table's points, and
    # derates do not scale slews.
    if derates["net"] != derates["cell"]:
        raise Unreadable("cells and nets have different late derates")
    scale = derates["cell"]
    templates_by_name = templates(library)
    lines = [f"Port timing at {TIMING_CORNER} against the {TIMING_CORNER} Liberty (ps, within {TOLERANCE:.0f})",
             f"  {'port':<18} {'edge':<5} {'arc':<14} {'data':>8} {'clock':>8} {'setup':>7} "
             f"{'block':>9} {'model':>9} {'diff':>7}  register"]
    for figures in paths:
        pin = bits.get(figures["port"])
        if pin is None:
            raise Unreadable(f"{path}: no pin {figures['port']}")
        if figures["kind"] == "input":
            arc = "setup"
            model, inside = model_arc(pin, "setup_rising", f"{figures['edge']}_constraint",
                                      figures["point"], templates_by_name, path)
            columns = f"{figures['data']:8.2f} {figures['clock']:8.2f} {figures['setup']:7.2f}"
        else:
            arc = "clock-to-out"
            model, inside = model_arc(pin, "rising_edge", f"cell_{figures['edge']}",
                                      figures["point"], templates_by_name, path)
            model *= scale
            columns = f"{'':8} {'':8} {'':7}"
        difference = model - figures["block"]
        lines.append(f"  {figures['port']:<18} {figures['edge']:<5} {arc:<14} {columns} "
                     f"{figures['block']:9.2f} {model:9.2f} {difference:+7.2f}  {figures['register']}")
        if not inside:
            faults.append(f"{figures['port']} {figures['edge']}: the block's slew or load lies outside the table")
        if abs(difference) > TOLERANCE:
            faults.append(f"{figures['port']} {figures['edge']} {arc}: model {model:.2f} ps, block "
                          f"{figures['block']:.2f} ps")
    if {figures["kind"] for figures in paths} != {"input", "output"}:
        faults.append("the timing report lacks input or output paths")
    lines.append(f"  port paths that start or end at a macro: {macro_paths}"
                 + ("" if macro_paths else ", so no port arc rests on a typical-only macro view"))
    return lines


def check_corner_order(libraries, faults):
    # Each corner's model is written in a session of its own. With several
    # corners loaded in one session, a fast model takes the slow corner's
    # clock-to-output, which hides hold misses at the top. Every output
    # bit's clock-to-output arc must therefore read faster at FF than at TT,
    # and at TT than at SS, at one common slew and load.
    point = {"input_net_transition": ORDER_SLEW, "related_pin_transition": ORDER_SLEW,
             "total_output_net_capacitance": ORDER_LOAD}
    order = ("FF", "TT", "SS")
    arcs = 0
    ratios = []
    for name, pin in sorted(libraries["SS"][4].items()):
        if pin.attributes.get("direction") != "output":
            continue
        if not any(unquote(t.attributes.get("related_pin", "")) == CLOCK_PORT
                   and t.attributes.get("timing_type") == "rising_edge" for t in pin.find("timing")):
            continue
        for edge in ("rise", "fall"):
            values = {}
            for corner in order:
                library, bits = libraries[corner][0], libraries[corner][4]
                if name not in bits:
                    raise Unreadable(f"{corner} Liberty: no pin {name}")
                values[corner], _ = model_arc(bits[name], "rising_edge", f"cell_{edge}", point,
                                              templates(library), f"{corner} Liberty")
            arcs += 1
            ratios.append(values["FF"] / values["SS"])
            if not values["FF"] < values["TT"] < values["SS"]:
                faults.append(f"{name} {edge} clock-to-out not ordered by corner: FF {values['FF']:.2f}, "
                              f"TT {values['TT']:.2f}, SS {values['SS']:.2f} ps")
    if not arcs:
        raise Unreadable("SS Liberty: no clock-to-output arc")
    return [f"Corner order of the clock-to-output arcs (at {ORDER_SLEW:.0f} ps, {ORDER_LOAD} fF)",
            f"  {arcs} arcs of output bits, FF below TT below SS required in each",
            f"  FF / SS from {min(ratios):.3f} to {max(ratios):.3f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", default="hdr_recon")
    args = parser.parse_args()

    top = args.top
    files = {"lef": f"{top}.lef", "netlist": f"{top}.v", "pins": f"{top}.pins", "sdc": f"views_{TIMING_CORNER}.sdc",
             "rules": "rules_report.txt"}
    files.update({corner: f"{top}_{corner}.lib" for corner in CORNERS})
    files = {key: os.path.join(args.views, name) for key, name in files.items()}
    faults = []

    try:
        lef = read_lef(files["lef"])
        libraries = {}
        for corner in CORNERS:
            library = read_liberty(files[corner])
            cell = liberty_cell(library, files[corner])
            if cell.args[0] != top:
                raise Unreadable(f"{files[corner]}: cell {cell.args[0]}")
            libraries[corner] = (library, cell) + liberty_ports(library, cell, files[corner])
        netlist = read_netlist(files["netlist"], top)
        rows = read_pin_order(files["pins"])
        header = read_def_header(args.def_file)
        die = header["die"]
        width = read_layer_width(args.tech, RESERVED_LAYER)
        rule_counts = read_rule_report(files["rules"])
        derates = read_derates(files["sdc"])
        paths, macro_paths = read_port_paths(args.timing)

        library, bits = libraries[TIMING_CORNER][0], libraries[TIMING_CORNER][4]
        lines = check_ports(lef, libraries, netlist, rows, faults)
        lines += [""] + check_outline(lef, die, faults)
        lines += [""] + check_pins(lef, rows, die, faults)
        lines += [""] + check_reserved_tracks(lef, header, width, rule_counts, faults)
        lines += [""] + check_timing(library, bits, paths, macro_paths, derates, files[TIMING_CORNER], faults)
        lines += [""] + check_corner_order(libraries, faults)
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"FAIL views: cannot read the views: {error}")
        return 1

    lines.append("")
    lines += [f"  {fault}" for fault in faults[:LISTED]]
    if len(faults) > LISTED:
        lines.append(f"  and {len(faults) - LISTED} more")
    verdict = "PASS" if not faults else "FAIL"
    lines.append(f"{verdict} views: {len(faults)} mismatches in ports, outline, pins, reserved tracks "
                 f"and {len(paths)} port arcs, clock-to-output ordered by corner")
    print("\n".join(lines))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py
# Spare cells held in place, tied, clocked and reported
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import math
import re
import sys

import outline

REACH_UM = 20.0
SAMPLE_UM = 1.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE", "R90": "W", "R270": "E"}
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
OUTPUTS = {"Y", "H", "L", "QN", "GCLK", "CON", "SN", "Q"}
REVISION = "u_regs.u_revision."
REVISION_VALUE = 1
BESIDE_UM = 5.0
TIE_TOP_LAYER = 3
WIRE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
CLOCK_PORT = "clk"
CONTROL_GATE = "u_clkrst."
INVERTER = re.compile(r"^(INV|CKINV)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ======================================================================
# Reading
# ======================================================================

# A record of planned clocks adds each flop's domain as a seventh word.
def read_record(path):
    spares = {}
    widths = set()
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            widths.add(len(words))
            if len(words) not in (6, 7) or len(widths) > 1:
                raise ValueError(f"unreadable record line: {line.strip()}")
            name, master, x, y, orient, clock = words[:6]
            domain = words[6] if len(words) == 7 else None
            if domain is not None and master.startswith("SDF") and domain not in ("clk", "clk_ctrl"):
                raise ValueError(f"{name} has the unknown domain {domain}")
            spares[name] = (master, round(float(x) * 1000), round(float(y) * 1000), ORIENT[orient], clock, domain)
    if not spares:
        raise ValueError(f"no spare in {path}")
    return spares


# Spare flops that the outline lets keep another clock, with the reason
def read_listed(path):
    values = outline.load(path)["vars"]
    if "spare_clock_listed" not in values:
        raise ValueError(f"{path} has no spare_clock_listed")
    listed = values["spare_clock_listed"].split()
    reason = values.get("spare_clock_reason", "").strip()
    if listed and not reason:
        raise ValueError(f"{path} lists spare flops without a spare_clock_reason")
    return listed, reason


# Spares that a metal-only change took, from the stage's plan
def read_used(path, record):
    used = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] != ["spare"]:
                continue
            if len(words) != 8:
                raise ValueError(f"unreadable plan line: {line.strip()}")
            name, master = words[2], words[3]
            if name not in record:
                raise ValueError(f"{name} of {path} is not in the spare record")
            if master != record[name][0]:
                raise ValueError(f"{name} of {path} is {master}, the record has {record[name][0]}")
            used[name] = words[1]
    if not used:
        raise ValueError(f"no spare used in {path}")
    return used


def statements(text, section, inside=False):
    statement = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[:2] == ["END", section]:
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []
    raise ValueError(f"no complete {section} section")


# Layers of each via of the technology LEF
def lef_vias(platform):
    vias = {}
    for path in glob.glob(f"{platform}/lef/*_tech_*.lef"):
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["VIA"]:
                    name = words[1]
                    vias[name] = set()
                elif words[:1] == ["END"] and name and words[1:2] == [name]:
                    name = None
                elif words[:1] == ["LAYER"] and name:
                    vias[name].add(words[1])
    if not vias:
        raise ValueError(f"no via in a technology LEF under {platform}/lef")
    return vias


def def_via(statement):
    layers = set()
    for at, word in enumerate(statement[:-1]):
        if word == "LAYERS":
            layers.update(statement[at + 1:at + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(statement[at + 1])
    return layers


# Metal layers and wire length of a net's regular wiring. A via counts
# with every layer of its definition, so a VIA34 reaches M4.
def wiring(statement, vias):
    layers = set()
    length = collections.Counter()
    count = 0
    layer = None
    last = None
    at = 0
    while at < len(statement):
        word = statement[at]
        if word == "+":
            if statement[at + 1] in WIRE_START:
                layer = statement[at + 2]
                layers.add(layer)
                last = None
                at += 3
                continue
            layer = None
        elif layer is None:
            pass
        elif word == "NEW":
            layer = statement[at + 1]
            layers.add(layer)
            last = None
            at += 2
            continue
        elif word == "(":
            close = statement.index(")", at)
            point = statement[at + 1:close]
            if last is not None and len(point) >= 2:
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                length[layer] += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            elif len(point) >= 2:
                last = (int(point[0]), int(point[1]))
            at = close + 1
            continue
        elif word == "RECT":
            at = statement.index(")", at) + 1
            continue
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
            continue
        elif word == "VIRTUAL":
            at = statement.index(")", at) + 1
            last = None
            continue
        elif word in ORIENTS or word in ("TAPER", ";"):
            pass
        else:
            if word not in vias:
                raise ValueError(f"net {statement[1]}: unknown via {word}")
            count += 1
            layers.update(vias[word])
        at += 1
    metals = sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    others = sorted(name for name in layers if not re.fullmatch(r"[MV]\d+", name))
    return metals + others, {name: value / 1000 for name, value in length.items()}, count


def read_def(path, vias, watched=()):
    units = None
    rows = []
    components = {}
    nets = {}
    wires = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words and words[0] == "VIAS":
                vias = dict(vias)
                for statement in statements(text, "VIAS", inside=True):
                    vias[statement[1]] = def_via(statement)
            elif words and words[0] == "COMPONENTS":
                break
        for statement in statements(text, "COMPONENTS", inside=True):
            name, master = statement[1], statement[2]
            place = None
            for status in ("FIXED", "PLACED", "COVER"):
                if status in statement:
                    at = statement.index(status)
                    place = (status, int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
            components[name.replace("\\", "")] = (master, place)
        for statement in statements(text, "NETS"):
            pins = []
            at = 2
            while at + 3 < len(statement) and statement[at] == "(":
                pins.append((statement[at + 1].replace("\\", ""), statement[at + 2]))
                at += 4
            name = statement[1].replace("\\", "")
            nets[name] = pins
            if any(inst.startswith(watched) for inst, _ in pins):
                wires[name] = wiring(statement, vias)
    if units != 1000:
        raise ValueError(f"DEF units {units}, 1000 expected")
    if not components or not nets:
        raise ValueError(f"no components or nets in {path}")
    return rows, components, nets, wires


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(f"{platform}/lef/fake*.lef") + glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef"):
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    if not any(name.startswith("fakeram") for name in sizes):
        raise ValueError(f"no macro LEF under {platform}/lef")
    return sizes


# Leakage of a cell as the mean of its state-dependent values
def leakage(platform, masters):
    totals = {}
    pattern = re.compile(r"cell \((\S+)\)|value : ([-0-9.eE]+);|leakage_power \(\)")
    for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        in_leakage = False
        with opener(path, "rt") as text:
            for line in text:
                match = pattern.search(line)
                if not match:
                    continue
                if match.group(1):
                    cell = match.group(1) if match.group(1) in masters else None
                    in_leakage = False
                elif match.group(0).startswith("leakage_power"):
                    in_leakage = cell is not None
                elif in_leakage:
                    totals.setdefault(cell, []).append(float(match.group(2)))
                    in_leakage = False
    missing = sorted(set(masters) - set(totals))
    if missing:
        raise ValueError(f"no TT leakage for {', '.join(missing)}")
    return {cell: sum(values) / len(values) for cell, values in totals.items()}


# ======================================================================
# Checks
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--record", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="plan of a metal-only change, whose spares may leave their ties")
    parser.add_argument("--outline", required=True, help="outline settings with the listed spare clocks")
    args = parser.parse_args()

    try:
        record = read_record(args.record)
        used = read_used(args.used, record) if args.used else {}
        listed, listed_reason = read_listed(args.outline)
        rows, components, nets, wires = read_def(args.def_file, lef_vias(args.platform), (REVISION,))
        sizes = cell_sizes(args.platform)
        power = leakage(args.platform, {entry[0] for entry in record.values()})
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL spares: {error}")
        return 1

    faults = []
    lines = []

    # Held in place
    present = {name for name in components if name.startswith("spare_")}
    for name in sorted(set(record) - present):
        faults.append(f"{name} removed")
    for name in sorted(present - set(record)):
        faults.append(f"{name} added")
    for name in sorted(present & set(record)):
        master, x, y, orient = record[name][:4]
        found, place = components[name]
        if found != master:
            faults.append(f"{name} is {found}, was {master}")
        if place is None or place[0] != "FIXED":
            faults.append(f"{name} not fixed")
        elif (place[1], place[2], place[3]) != (x, y, orient):
            faults.append(f"{name} moved to ({place[1]}, {place[2]}) {place[3]}, was ({x}, {y}) {orient}")

    # Ties and open outputs
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pins_of[inst][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS or inst == "PIN":
                drivers.setdefault(net, []).append((inst, pin))
    # A used spare keeps its place, master, clock and scan pins only
    for name in sorted(set(used) & present):
        cluster = name.rsplit("_", 1)[0]
        master = record[name][0]
        moved = [pin for pin, net in pins_of[name].items()
                 if net != f"{cluster}_lo" and (pin not in OUTPUTS or not master.startswith("SDF"))
                 and pin not in ("CLK", "SE", "SI")]
        if not moved:
            faults.append(f"{name} listed as used, but no pin of it left its tie")
    for name in sorted(present & set(record) - set(used)):
        cluster = name.rsplit("_", 1)[0]
        master = record[name][0]
        for pin, net in pins_of[name].items():
            if master.startswith("SDF"):
                if pin == "D" and net != f"{cluster}_lo":
                    faults.append(f"{name}/D on {net}, not its tie")
            elif master.startswith("TIE"):
                if pin == "L" and net != f"{cluster}_lo":
                    faults.append(f"{name}/L drives {net}")
            elif pin in OUTPUTS:
                faults.append(f"{name}/{pin} drives {net}")
            elif net != f"{cluster}_lo":
                faults.append(f"{name}/{pin} on {net}, not its tie")

    # Spare flops: scanned and clocked
    instance_master = {name: entry[0] for name, entry in components.items()}

    net_at = {}
    for net, pins in nets.items():
        for pin in pins:
            net_at[pin] = net

    def trace_clock(net):
        for _ in range(40):
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return None
            inst, pin = sources[0]
            if inst == "PIN":
                return f"port {pin}"
            master = instance_master.get(inst, "")
            if master.startswith("ICG"):
                return inst
            if not TREE_CELL.match(master):
                return None
            net = net_at.get((inst, "A"))
        return None

    # The path of a clock net up to its port: the gates passed, their
    # domain and the inverters. The gate of the clock and reset unit is the
    # root of clk_ctrl, as the constraints define it; every other gate is
    # functional, and a spare flop behind one is clocked only when that
    # unit's enable is.
    origins = {}

    def clock_origin(net):
        if net in origins:
            return origins[net]
        start = net
        gates_passed = []
        inversions = 0
        origins[start] = None
        for _ in range(64):
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return None
            inst, pin = sources[0]
            if inst == "PIN":
                if pin != CLOCK_PORT:
                    return None
                domain = "clk_ctrl" if any(gate.startswith(CONTROL_GATE) for gate in gates_passed) else "clk"
                functional = [gate for gate in gates_passed if not gate.startswith(CONTROL_GATE)]
                origins[start] = (domain, functional, inversions, gates_passed[0] if gates_passed else f"port {pin}")
                return origins[start]
            master = instance_master.get(inst, "")
            if master.startswith("ICG"):
                gates_passed.append(inst)
                net = net_at.get((inst, "CLK"))
            elif TREE_CELL.match(master):
                inversions += bool(INVERTER.match(master))
                net = net_at.get((inst, "A"))
            else:
                return None
        return None

    net_of_pin = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_") and pin in ("CLK", "SE", "SI", "QN"):
                net_of_pin[(inst, pin)] = net
    gates = collections.Counter()
    clocks = {}
    flops = [name for name in sorted(present & set(record)) if record[name][0].startswith("SDF")]
    for name in flops:
        for pin in ("CLK", "SE", "SI", "QN"):
            if (name, pin) not in net_of_pin:
                faults.append(f"{name}/{pin} unconnected")
        if (name, "CLK") in net_of_pin:
            origin = clock_origin(net_of_pin[(name, "CLK")])
            if origin is None:
                faults.append(f"{name}/CLK not on the clock tree")
            else:
                gates[origin[3]] += 1
                clocks[name] = origin
                if origin[2] % 2:
                    faults.append(f"{name}/CLK on {net_of_pin[(name, 'CLK')]} is inverted")
        if (name, "SE") in net_of_pin:
            if trace_clock(net_of_pin[(name, "SE")]) != "port scan_en":
                faults.append(f"{name}/SE not on scan_en")

    # Planned domains: the record's, or else that of most design flops
    # within reach of the group's centre, clk on a tie, as the placement
    # stage plans them.
    design = []
    for name, (master, place) in components.items():
        if master.startswith("SDF") and not name.startswith("spare_") and place and (name, "CLK") in net_at:
            origin = clock_origin(net_at[(name, "CLK")])
            if origin is None:
                faults.append(f"design flop {name}/CLK not on the clock tree")
                continue
            design.append((place[1], place[2], origin[0]))
    if not design:
        faults.append("no design flop on the clock tree")

    def majority(cells):
        xs = [cell[0] for cell in cells]
        ys = [cell[1] for cell in cells]
        cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        count = collections.Counter()
        nearest = None
        for x, y, domain in design:
            distance = math.hypot(x - cx, y - cy)
            if distance <= REACH_UM * 1000:
                count[domain] += 1
            if nearest is None or distance < nearest[0]:
                nearest = (distance, domain)
        if not count:
            return nearest[1] if nearest else None
        return "clk_ctrl" if count["clk_ctrl"] > count["clk"] else "clk"

    group_cells = collections.defaultdict(list)
    for name in set(record):
        group_cells[name.rsplit("_", 1)[0]].append(record[name][1:3])
    recorded = any(record[name][5] is not None for name in flops)
    planned = {}
    moved_majority = []
    for name in flops:
        group = name.rsplit("_", 1)[0]
        derived = majority(group_cells[group])
        planned[name] = record[name][5] if recorded else derived
        if recorded and derived != planned[name]:
            moved_majority.append(f"{name} ({planned[name]} planned, {derived} by today's design flops)")

    # Listed flops keep release 1.5's clock; a listed flop that no longer
    # needs it is a fault, so that the list cannot outlive its reason.
    exceptions = []
    for name in listed:
        if name not in flops:
            faults.append(f"{name} is listed in {args.outline} but is no spare flop of the record")
    for name in flops:
        if name not in clocks:
            continue
        domain, functional, _, _ = clocks[name]
        wrong = []
        if functional:
            wrong.append(f"behind the functional clock gate {functional[0]}")
        if domain != planned[name]:
            wrong.append(f"on {domain}, planned {planned[name]}")
        if name in listed:
            if not wrong:
                faults.append(f"{name} is listed in {args.outline} but is clocked as planned")
            else:
                exceptions.append(f"  {name:18s} {' and '.join(wrong)}")
        elif wrong:
            faults.append(f"{name}/CLK {' and '.join(wrong)}")

    # Every standard-cell site within reach of a group centre
    macros = []
    for name, (master, place) in components.items():
        if master.startswith("fake") and master in sizes and place:
            width, height = sizes[master]
            if place[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((place[1], place[2], place[1] + width, place[2] + height))
    centres = []
    groups = collections.defaultdict(list)
    for name in present & set(record):
        if name.startswith("spare_g"):
            groups[name.split("_")[1]].append(record[name][1:3])
    for cells in groups.values():
        xs = [cell[0] for cell in cells]
        ys = [cell[1] for cell in cells]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    if not centres:
        faults.append("no group")
    farthest = 0.0
    step = round(SAMPLE_UM * 1000)
    for x0, y, x1 in rows:
        y += 135
        for x in range(x0, x1, step):
            if any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros):
                continue
            near = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else 1e9
            farthest = max(farthest, near / 1000)
    if farthest > REACH_UM:
        faults.append(f"a site lies {farthest:.1f} um from every group")

    # REVISION ties beside a group with both ties free
    cluster_cells = collections.defaultdict(dict)
    for name in present & set(record):
        if name.startswith("spare_g"):
            cluster, role = name.rsplit("_", 1)
            cluster_cells[cluster][role] = name
    ties = sorted(name for name in components if name.startswith(REVISION))
    if len(ties) != 4:
        faults.append(f"{len(ties)} REVISION ties, 4 expected")
    value = 0
    tie_layers = set()
    net_lines = []
    for name in ties:
        master, place = components[name]
        bit = int(re.search(r"g_bit\[(\d)\]", name).group(1))
        high = master.startswith("TIEHI")
        if not master.startswith(("TIEHI", "TIELO")):
            faults.append(f"{name} is {master}, not a tie cell")
            continue
        value |= high << bit
        if place is None or place[0] != "FIXED":
            faults.append(f"{name} not fixed")
            continue
        width, height = sizes[master]
        x, y = place[1] + width / 2, place[2] + height / 2
        nearest = None
        for cluster, roles in cluster_cells.items():
            if "tiehi" not in roles or "tielo" not in roles:
                continue
            spare = roles["tielo" if high else "tiehi"]
            sx, sy = record[spare][1:3]
            cells = [record[cell][1:3] for cell in roles.values()]
            gap = min(math.hypot(x - cx, y - cy) for cx, cy in cells) / 1000
            if nearest is None or gap < nearest[0]:
                nearest = (gap, cluster, spare, math.hypot(x - sx, y - sy) / 1000)
        driven = [net for net, pins in nets.items() if (name, "H" if high else "L") in pins]
        loads = [pin for pin in nets[driven[0]] if pin[0] != name] if driven else []
        if not loads:
            faults.append(f"{name} drives nothing")

        # A bump removes the wire of a tie net, and may change only M1 to
        # M4 and V1 to V3, so the release keeps every tie net at or below M3.
        if driven:
            layers, length, via_count = wires[driven[0]]
            high_layers = [layer for layer in layers
                           if not re.fullmatch(r"M\d+", layer) or int(layer[1:]) > TIE_TOP_LAYER]
            spans = ", ".join(f"{layer} {length[layer]:.2f} um" for layer in layers if length.get(layer))
            net_lines.append(f"  bit {bit}: {driven[0]} on {' '.join(layers) or 'no layer'}"
                         f" ({spans or 'no wire'}; {via_count} vias)")
            tie_layers.update(layers)
            if not layers:
                faults.append(f"REVISION bit {bit} net {driven[0]} has no wire")
            elif high_layers:
                faults.append(f"REVISION bit {bit} net {driven[0]} reaches {' '.join(high_layers)}, "
                              f"above M{TIE_TOP_LAYER}")

        if nearest is None or nearest[0] > BESIDE_UM:
            faults.append(f"{name} stands {nearest[0] if nearest else 0:.1f} um from every group")
            continue
        spare_pin = "L" if high else "H"
        if spare_pin in pins_of[nearest[2]] and pins_of[nearest[2]][spare_pin] not in (f"{nearest[1]}_lo",):
            faults.append(f"{nearest[2]} of the group beside {name} is used")
        lines.append(f"REVISION bit {bit}: {name} {master} at ({place[1] / 1000:.3f}, {place[2] / 1000:.3f}) um, "
                     f"{len(loads)} loads, {nearest[0]:.1f} um from group {nearest[1]}, whose {nearest[2]} "
                     f"stands {nearest[3]:.1f} um away")
    lines.append(f"REVISION tie nets, at most M{TIE_TOP_LAYER} allowed:")
    lines.extend(net_lines)
    if ties and value != REVISION_VALUE:
        faults.append(f"REVISION ties read {value}, {REVISION_VALUE} expected")

    # Figures
    placed = sum(1 for master, place in components.values()
                 if place and not master.startswith(PHYSICAL) and not master.startswith("fake"))
    area = 0.0
    kinds = collections.Counter()
    total_leakage = 0.0
    for name in present & set(record):
        master = record[name][0]
        kinds[master] += 1
        total_leakage += power[master]
        area += sizes[master][0] * sizes[master][1] / 1e6
    edges = {name.rsplit("_", 1)[0] for name in present if name.startswith("spare_e")}
    count = len(present & set(record))
    lines.append(f"groups {len(groups)}, macro-edge clusters {len(edges)}, spare cells {count} "
                 f"of {placed} placed logic cells ({100.0 * count / placed:.2f}%), {area:.1f} um2")
    for master, number in sorted(kinds.items()):
        lines.append(f"  {master:24s} {number:5d}   leakage {power[master] / 1000:8.2f} nW each at TT")
    if used:
        lines.append(f"spares used by the change of {args.used}: {len(used)}")
        for name, gate in sorted(used.items()):
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins_of[name].items()))
            lines.append(f"  {name:24s} {gate:16s} {connections}")
    lines.append(f"clock sinks {len(flops)} on {len(gates)} clock gates or ports")
    for gate, number in gates.most_common():
        lines.append(f"  {number:3d}  {gate}")
    found = collections.Counter((planned[name], clocks[name][0], bool(clocks[name][1])) for name in clocks)
    source = "the record" if recorded else f"most design flops within {REACH_UM:.0f} um of the group"
    lines.append(f"spare flop clocks against the planned domain (from {source}):")
    for (domain, reached, gated), number in sorted(found.items()):
        lines.append(f"  {number:3d}  planned {domain:8s} on {reached:8s} {'behind a functional gate' if gated else 'ungated'}")
    if moved_majority:
        lines.append(f"groups whose design flops now lean to the other domain ({len(moved_majority)} flops, not a fault):")
        lines.extend(f"  {entry}" for entry in moved_majority)
    if listed:
        lines.append(f"listed exceptions of {args.outline}: {len(exceptions)} flops; {listed_reason}")
        lines.extend(exceptions)
    lines.append(f"leakage at TT {total_leakage / 1e6:.3f} uW")
    lines.append(f"farthest standard-cell site from a group centre {farthest:.1f} um (limit {REACH_UM:.0f}, "
                 f"sampled every {SAMPLE_UM:.0f} um along every row)")

    verdict = "FAIL" if faults else "PASS"
    summary = (f"{verdict} spares: {count} cells ({100.0 * count / placed:.2f}%), {area:.1f} um2, {len(groups)} groups and {len(edges)} edge clusters, "
               f"{len(flops)} clock sinks ({sum(1 for name in clocks if clocks[name][0] == 'clk')} clk, "
               f"{sum(1 for name in clocks if clocks[name][0] == 'clk_ctrl')} clk_ctrl, {len(exceptions)} listed), "
               f"{total_leakage / 1e6:.2f} uW at TT, every site within "
               f"{farthest:.1f} um, {len(used)} used by a change, {len(ties)} REVISION ties beside groups, their nets on {' '.join(sorted(tie_layers)) or 'no layer'}, "
               f"{len(faults)} faults")
    with open(args.report, "w") as report:
        report.write(f"# spare cells of {args.def_file} against {args.record}\n")
        report.write("\n".join(lines) + "\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
        report.write(summary + "\n")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more in {args.report}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

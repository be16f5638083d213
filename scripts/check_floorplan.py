#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, scan and layer targets of a layout
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

import outline

ASPECT = 1.25
UTILIZATION = 0.52
EDGE_CLEARANCE = 14.0
CHANNEL = 8.0
CHAINS = 16
CHAIN_SPREAD = 0.05
CLOCK_CORNER = 12.0
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}

NORTH_PORTS = [r"m_axi_"]
WEST_PORTS = [r"s_axil_", r"irq$", r"scan_", r"test_mode$", r"rst_n$", r"ctrl_rst_n$", r"ctrl_phase$"]

# Pin edge of a macro whose pins lie on its west side in the LEF
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east",
            "W": "south", "FE": "south", "E": "north", "FW": "north"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    units = 1000.0
    with open(path) as text:
        statement = []
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / units for w in re.findall(r"-?\d+", line)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    x, y = float(words[3]) / units, float(words[4]) / units
                    count, step = int(words[7]), float(words[11]) / units
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement, units)
            statement = []
    return design


def parse_statement(design, section, words, units):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5])
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = words[1]
        layer, rect, at = None, None, None
        for i, word in enumerate(words):
            if word == "LAYER":
                layer = words[i + 1]
                rect = [float(words[i + k]) / units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED"):
                at = (float(words[i + 2]) / units, float(words[i + 3]) / units)
        design["pins"][name] = (layer, rect, at)
    elif section == "NETS":
        name = words[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][name] = members
    elif section == "SPECIALNETS":
        text = " ".join(words)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", text)[1:]:
            parts = segment.split()
            if not parts or not re.fullmatch(r"M\d+", parts[0]):
                continue
            points = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)", segment)
            if len(points) >= 2:
                design["special_layers"].add(parts[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/tech_rules.tcl")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--outline", required=True, help="the outline's settings, flow/outlines/NAME.toml")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    target = outline.load(args.outline)["vars"]
    die = (float(target["die_width_um"]), float(target["die_height_um"]))
    ceiling = float(target["placed_utilization_max_pct"]) / 100
    faults = []

    # Outline and utilization
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if abs(width / height - ASPECT) > 0.001:
        faults.append(f"aspect {width / height:.3f}, target {ASPECT}")
    if abs(die[0] / die[1] - ASPECT) > 0.001:
        faults.append(f"the {target['outline']} outline's aspect is {die[0] / die[1]:.3f}, target {ASPECT}")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        faults.append(f"die {width:.2f} x {height:.2f} um, {target['outline']} outline {die[0]:.2f} x {die[1]:.2f} um")

    # The floorplan script must take its die from the outline's settings
    floorplan_text = open(args.floorplan).read()
    for name in ("die_width", "die_height"):
        if not re.search(rf"^set {name}\s+\$::outline\({name}_um\)\s*$", floorplan_text, re.M):
            faults.append(f"the floorplan script does not take {name} from the outline's settings")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, place in design["components"].values()
               if master in sizes and not master.startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    if not UTILIZATION - 0.02 <= utilization <= ceiling:
        faults.append(f"utilization {utilization:.1%} outside {UTILIZATION - 0.02:.0%} to {ceiling:.0%}")

    # Macros
    macros = []
    for name, (master, place) in design["components"].items():
        if not master.startswith(("fakeram", "fakeregfile")):
            continue
        if place is None:
            faults.append(f"macro {name} is not placed")
            continue
        status, mx, my, orient = place
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros.append((name, mx, my, mx + w, my + h, orient))
    for name, mx0, my0, mx1, my1, orient in macros:
        gaps = {"west": mx0 - core[0], "south": my0 - core[1], "east": core[2] - mx1, "north": core[3] - my1}
        for edge, gap in gaps.items():
            if gap < -0.01:
                faults.append(f"macro {name} leaves the core on the {edge}")
            elif 0.01 < gap < EDGE_CLEARANCE:
                faults.append(f"macro {name} is {gap:.2f} um from the {edge} core edge")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if a[1] < b[3] - 0.01 and b[1] < a[3] - 0.01 and a[2] < b[4] - 0.01 and b[2] < a[4] - 0.01:
                faults.append(f"macros {a[0]} and {b[0]} overlap")

    # Pin edges face a channel of cells, never a macro or the core edge
    for name, mx0, my0, mx1, my1, orient in macros:
        edge = PIN_EDGE[orient]
        if edge == "west":
            probe = (mx0 - CHANNEL, my0, mx0, my1)
        elif edge == "east":
            probe = (mx1, my0, mx1 + CHANNEL, my1)
        elif edge == "south":
            probe = (mx0, my0 - CHANNEL, mx1, my0)
        else:
            probe = (mx0, my1, mx1, my1 + CHANNEL)
        if probe[0] < core[0] - 0.01 or probe[2] > core[2] + 0.01 or probe[1] < core[1] - 0.01 or probe[3] > core[3] + 0.01:
            faults.append(f"macro {name} turns its pins to the core edge")
        for other in macros:
            if other[0] != name and probe[0] < other[3] - 0.01 and other[1] < probe[2] - 0.01 \
                    and probe[1] < other[4] - 0.01 and other[2] < probe[3] - 0.01:
                faults.append(f"macro {name} turns its pins to macro {other[0]}")

    # Pin sides
    def side(at):
        px, py = at
        distances = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
        return min(distances, key=distances.get)

    for name, (layer, rect, at) in design["pins"].items():
        if at is None:
            faults.append(f"pin {name} is not placed")
            continue
        if name in ("VDD", "VSS"):
            if layer not in SUPPLY_LAYERS - {"M1", "M2"}:
                faults.append(f"supply pin {name} is on {layer}")
            continue
        if layer and int(layer[1:]) > SIGNAL_TOP:
            faults.append(f"pin {name} is on {layer}")
        bare = name.replace("\\", "")
        if any(re.match(p, bare) for p in NORTH_PORTS) and side(at) != "north":
            faults.append(f"pin {name} is on the {side(at)} edge, not the north")
        if any(re.match(p, bare) for p in WEST_PORTS) and side(at) != "west":
            faults.append(f"pin {name} is on the {side(at)} edge, not the west")
    clock = design["pins"].get("clk", (None, None, None))[2]
    if clock is None or min(clock[0] - x0, clock[1] - y0) > 0.5 or max(clock[0] - x0, clock[1] - y0) > CLOCK_CORNER:
        faults.append(f"clk at {clock} is not at the south-west corner")
    phase = design["pins"].get("ctrl_phase", (None, None, None))[2]
    if clock and phase and abs(phase[0] - clock[0]) + abs(phase[1] - clock[1]) > 2 * CLOCK_CORNER:
        faults.append("ctrl_phase is not beside clk")

    # Scan chains, traced from each scan_in through SI and QN, and through
    # any buffer that repair put on the way
    masters = {name: master for name, (master, place) in design["components"].items()}
    output_net = {}
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for component, pin in members:
            if pin in ("QN", "Y"):
                output_net[(component, pin)] = net
            else:
                loads[net].append((component, pin))

    def next_stage(net, depth=0):
        found, port = [], False
        for component, pin in loads[net]:
            if component == "PIN":
                port = port or pin.startswith("scan_out")
            elif pin == "SI":
                found.append(component)
            elif depth < 8 and re.match(r"(BUF|HB|INV)", masters.get(component, "")):
                more, more_port = next_stage(output_net.get((component, "Y")), depth + 1)
                found += more
                port = port or more_port
        return found, port

    lengths = []
    for index in range(CHAINS):
        net = next((n for n, m in design["nets"].items() if ("PIN", f"scan_in[{index}]") in m), None)
        length = 0
        complete = False
        while net is not None and length <= len(masters):
            stages, port = next_stage(net)
            if port and not stages:
                complete = True
                break
            if len(stages) != 1:
                break
            length += 1
            net = output_net.get((stages[0], "QN"))
        if not complete:
            faults.append(f"scan chain {index} does not run from scan_in to scan_out")
        lengths.append(length)
    if lengths and min(lengths) > 0 and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        faults.append(f"scan chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")

    # Routing layers
    settings = open(args.settings).read()
    layers = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", settings)
    if not layers:
        faults.append("the flow sets no signal and clock layers")
    else:
        low, high, clock_low, clock_high = map(int, layers.groups())
        if high > SIGNAL_TOP or low < 1:
            faults.append(f"signals routed on M{low} to M{high}")
        if (clock_low, clock_high) != (6, 7):
            faults.append(f"clock trunks routed on M{clock_low} to M{clock_high}")
    for layer in sorted(design["special_layers"] - SUPPLY_LAYERS):
        faults.append(f"supply wires on {layer}")

    # Report
    print(f"outline {target['outline']}, die {die[0]:.2f} x {die[1]:.2f} um, "
          f"utilization {UTILIZATION - 0.02:.0%} to {ceiling:.0%}")
    print(f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1%}")
    print(f"macros {len(macros)}, pins {len(design['pins'])}")
    print(f"scan chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    print(f"supply layers {' '.join(sorted(design['special_layers']))}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("check floorplan: " + ("FAIL" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

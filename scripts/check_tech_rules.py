#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_tech_rules.py
# Compliance of a routed layout with the product rules
# ----------------------------------------------------------------------

import argparse
import bisect
import glob
import os
import re
import sys
from collections import defaultdict

TRUNK_LOW = 6
PIN_REACH = 1.0
PAD_SITES = 1
DENSE_PINS = 4
RESERVED_EVERY = 5
RESERVED_LAYER = "M7"
LISTED = 10

TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG|CKINV|CKBUF)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
FREE_CELL = ("FILLER", "DECAP")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ======================================================================
# LEF
# ======================================================================

def read_lef(path, lef):
    macro = None
    pin = None
    via = None
    layer = None
    in_layer = None
    in_obs = False
    in_properties = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if in_properties or key == "PROPERTYDEFINITIONS":
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None and via is None and in_layer is None:
                if key == "LAYER" and len(words) >= 2:
                    in_layer = words[1]
                    lef["layers"].setdefault(in_layer, {"type": None, "width": None})
                elif key == "VIA" and len(words) >= 2:
                    via = words[1]
                    lef["vias"][via] = []
                elif key == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "obs": []}
                    lef["macros"][words[1]] = macro
                elif key == "SITE":
                    site = words[1]
                    lef["sites"].setdefault(site, None)
                    lef["_site"] = site
                elif key == "SIZE" and "_site" in lef:
                    lef["sites"][lef.pop("_site")] = (float(words[1]), float(words[3]))
                continue
            if in_layer is not None:
                if key == "END" and len(words) >= 2 and words[1] == in_layer:
                    in_layer = None
                elif key == "TYPE":
                    lef["layers"][in_layer]["type"] = words[1]
                elif key == "WIDTH" and lef["layers"][in_layer]["width"] is None and len(words) >= 3 and words[2] == ";":
                    lef["layers"][in_layer]["width"] = float(words[1])
                continue
            if via is not None:
                if key == "END":
                    via = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    lef["vias"][via].append((layer, tuple(float(w) for w in words[1:5])))
                continue
            if key == "END" and len(words) == 2 and pin is None and not in_obs and words[1] in lef["macros"]:
                macro = None
                continue
            if pin is not None:
                if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    pin["rects"].append((layer, tuple(float(w) for w in words[1:5])))
                continue
            if in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    macro["obs"].append((layer, tuple(float(w) for w in words[1:5])))
                continue
            if key == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True


def read_lefs(platform):
    lef = {"layers": {}, "vias": {}, "macros": {}, "sites": {}}
    lef_dir = os.path.join(platform, "lef")
    tech = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cells = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    macros = [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
    for path in [tech] + cells + macros:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        read_lef(path, lef)
    return lef


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# ======================================================================
# DEF statements
# ======================================================================

def statements(path, wanted):
    """Yield (section, words) for each statement of the wanted sections."""
    section = None
    words = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                head = stripped.split()
                if head[0] in wanted and head[0] not in ("UNITS", "TRACKS") and len(head) >= 2 \
                        and head[-1] == ";" and head[1].isdigit():
                    section = head[0]
                elif head[0] in wanted:
                    yield head[0], head
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if words:
                    raise Unreadable(f"unterminated statement in {section}: {' '.join(words[:8])}")
                section = None
                continue
            words.extend(stripped.replace("(", " ( ").replace(")", " ) ").split())
            if words[-1] == ";":
                yield section, words
                words = []
    if section is not None:
        raise Unreadable(f"section {section} has no end")


def points_and_rest(words, i):
    """Read '( x y [ext] )' at words[i]; returns ((x, y, ext), next index)."""
    if words[i] != "(":
        raise Unreadable(f"point expected at '{' '.join(words[i:i + 4])}'")
    close = words.index(")", i)
    values = words[i + 1:close]
    if len(values) not in (2, 3, 4):
        raise Unreadable(f"bad point {' '.join(words[i:close + 1])}")
    return values, close + 1


def transform(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    ox, oy = origin
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        if orient == "N":
            moved.append((x, y))
        elif orient == "S":
            moved.append((width - x, height - y))
        elif orient == "FN":
            moved.append((width - x, y))
        elif orient == "FS":
            moved.append((x, height - y))
        elif orient == "W":
            moved.append((height - y, x))
        elif orient == "E":
            moved.append((y, width - x))
        elif orient == "FW":
            moved.append((height - y, width - x))
        elif orient == "FE":
            moved.append((y, x))
        else:
            raise Unreadable(f"orientation {orient}")
    xs = [ox + p[0] for p in moved]
    ys = [oy + p[1] for p in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


# ======================================================================
# Layout
# ======================================================================

class Layout:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.units = None
        self.m7_tracks = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.connections = {}
        self.net_rule = {}
        for name, shapes in lef["vias"].items():
            self.vias[name] = [(layer, rect) for layer, rect in shapes]
        self.read_structure()

    def dbu(self, value):
        return float(value) / self.units

    def read_structure(self):
        wanted = {"UNITS", "TRACKS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"}
        for section, words in statements(self.path, wanted):
            if section == "UNITS":
                self.units = float(words[3])
            elif section == "TRACKS":
                if words[-2] == RESERVED_LAYER and words[1] == "X":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    self.m7_tracks.extend(start + k * step for k in range(count))
            elif section == "VIAS":
                self.read_via(words)
            elif section == "NONDEFAULTRULES":
                self.read_rule(words)
            elif section == "COMPONENTS":
                self.read_component(words)
            elif section == "PINS":
                self.read_pin(words)
            elif section == "NETS":
                self.read_connections(words)
        if self.units is None:
            raise Unreadable("no UNITS")
        if not self.m7_tracks:
            raise Unreadable(f"no {RESERVED_LAYER} tracks")
        self.m7_tracks = sorted(set(self.m7_tracks))

    def read_via(self, words):
        name = words[1]
        fields = " ".join(words[2:]).split("+")
        settings = {}
        rects = []
        for field in fields:
            parts = field.split()
            if not parts:
                continue
            if parts[0] == "RECT":
                numbers = [self.dbu(v) for v in parts[2:] if v not in ("(", ")", ";")]
                rects.append((parts[1], tuple(numbers[:4])))
            elif parts[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                settings[parts[0]] = [p for p in parts[1:] if p != ";"]
            elif parts[0] == ";":
                continue
            else:
                raise Unreadable(f"via {name}: {field.strip()}")
        if "CUTSIZE" in settings:
            cut_x, cut_y = (self.dbu(v) for v in settings["CUTSIZE"])
            space_x, space_y = (self.dbu(v) for v in settings["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (self.dbu(v) for v in settings["ENCLOSURE"])
            rows, columns = (int(v) for v in settings.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (self.dbu(v) for v in settings.get("ORIGIN", ["0", "0"]))
            offsets = [self.dbu(v) for v in settings.get("OFFSET", ["0", "0", "0", "0"])]
            bottom, cut, top = settings["LAYERS"]
            half_w = (columns * cut_x + (columns - 1) * space_x) / 2
            half_h = (rows * cut_y + (rows - 1) * space_y) / 2
            cx, cy = origin_x, origin_y
            rects.append((bottom, (cx + offsets[0] - half_w - bottom_x, cy + offsets[1] - half_h - bottom_y,
                                   cx + offsets[0] + half_w + bottom_x, cy + offsets[1] + half_h + bottom_y)))
            rects.append((top, (cx + offsets[2] - half_w - top_x, cy + offsets[3] - half_h - top_y,
                                cx + offsets[2] + half_w + top_x, cy + offsets[3] + half_h + top_y)))
        if not rects:
            raise Unreadable(f"via {name} has no shape")
        self.vias[name] = rects

    def read_rule(self, words):
        name = words[1]
        widths = {}
        for i, word in enumerate(words):
            if word == "LAYER" and i + 3 < len(words) and words[i + 2] == "WIDTH":
                widths[words[i + 1]] = self.dbu(words[i + 3])
        self.rules[name] = widths

    def read_component(self, words):
        name, master = words[1], words[2]
        if master not in self.lef["macros"]:
            raise Unreadable(f"component {name}: master {master} not in the LEFs")
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (self.dbu(words[i + 2]), self.dbu(words[i + 3]), words[i + 5])
        self.components[name] = (master, place)

    def read_pin(self, words):
        name = words[1]
        net = None
        shapes = []
        place = None
        orient = "N"
        i = 2
        while i < len(words):
            if words[i] == "NET":
                net = words[i + 1]
            elif words[i] == "LAYER":
                layer = words[i + 1]
                j = i + 2
                while words[j] != "(":
                    j += 2
                (a, j) = points_and_rest(words, j)
                (b, j) = points_and_rest(words, j)
                shapes.append((layer, tuple(self.dbu(v) for v in a[:2] + b[:2])))
                i = j
                continue
            elif words[i] in ("PLACED", "FIXED", "COVER"):
                (point, j) = points_and_rest(words, i + 1)
                place = (self.dbu(point[0]), self.dbu(point[1]))
                orient = words[j]
                i = j + 1
                continue
            i += 1
        rects = []
        if place:
            for layer, (x0, y0, x1, y1) in shapes:
                rects.append((layer, transform((x0, y0, x1, y1), place, orient, (0.0, 0.0))))
        self.pins[name] = (net, rects)

    def read_connections(self, words):
        name = words[1]
        members = []
        i = 2
        while i < len(words) and words[i] == "(":
            close = words.index(")", i)
            if close - i < 3:
                raise Unreadable(f"net {name}: bad connection")
            members.append((words[i + 1], words[i + 2]))
            i = close + 1
        self.connections[name] = members
        if "NONDEFAULTRULE" in words:
            self.net_rule[name] = words[words.index("NONDEFAULTRULE") + 1]

    # Pin rectangles of one connection, in microns
    def pin_rects(self, component, pin):
        if component == "PIN":
            return [rect for layer, rect in self.pins.get(pin, (None, []))[1]]
        master, place = self.components[component]
        if place is None:
            return []
        macro = self.lef["macros"][master]
        lef_pin = macro["pins"].get(pin)
        if lef_pin is None:
            raise Unreadable(f"{component}: {master} has no pin {pin}")
        return [transform(rect, place[:2], place[2], macro["size"]) for layer, rect in lef_pin["rects"]]

    # Routed shapes of the NETS and SPECIALNETS sections, by net
    def shapes(self, wanted_nets):
        self.reserved_vias = {name for name, rects in self.vias.items() if any(l == RESERVED_LAYER for l, r in rects)}
        for section, words in statements(self.path, {"NETS", "SPECIALNETS"}):
            name = words[1]
            if section == "NETS" and name not in wanted_nets:
                if RESERVED_LAYER not in words and not any(w in self.reserved_vias for w in words):
                    continue
            yield from self.route_shapes(section, name, words)

    def route_shapes(self, section, name, words):
        special = section == "SPECIALNETS"
        rule = self.rules.get(self.net_rule.get(name), {})
        i = 0
        while i < len(words) and words[i] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if special and words[i] == "RECT" and words[i - 1] == "+":
                layer = words[i + 1]
                (a, j) = points_and_rest(words, i + 2)
                (b, j) = points_and_rest(words, j)
                yield name, special, "wire", layer, tuple(self.dbu(v) for v in a[:2] + b[:2])
                i = j
                continue
            i += 1
        layer = None
        width = None
        last = None
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[i + 1]
                i += 2
                last = None
                if special:
                    width = self.dbu(words[i])
                    i += 1
                else:
                    width = rule.get(layer, self.layer_width(layer))
                continue
            if word == "SHIELD":
                raise Unreadable(f"net {name}: shield wiring is not handled")
            if word == "+":
                key = words[i + 1]
                if key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN",
                           "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "TAPERRULE", "PROPERTY"):
                    if key == "PROPERTY":
                        i += 4
                    else:
                        i += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    i += 1
                    continue
                if key == "RECT" and special:
                    rect_layer = words[i + 2]
                    (a, j) = points_and_rest(words, i + 3)
                    (b, j) = points_and_rest(words, j)
                    yield name, special, "wire", rect_layer, tuple(self.dbu(v) for v in a[:2] + b[:2])
                    i = j
                    continue
                if key == "POLYGON" and special:
                    raise Unreadable(f"net {name}: polygon shapes are not handled")
                raise Unreadable(f"net {name}: + {key}")
            if word == ";":
                break
            if word == "TAPER":
                i += 1
                continue
            if word in ("STYLE", "MASK", "TAPERRULE"):
                i += 2
                continue
            if word == "VIRTUAL":
                (point, i) = points_and_rest(words, i + 1)
                last = self.point(point, last)
                continue
            if word == "(":
                (point, i) = points_and_rest(words, i)
                here = self.point(point, last)
                if last is not None:
                    yield name, special, "wire", layer, self.segment(last, here, width, special)
                last = here
                continue
            if word == "RECT":
                if last is None:
                    raise Unreadable(f"net {name}: RECT without a point")
                values = [self.dbu(v) for v in words[i + 2:i + 6]]
                if words[i + 1] != "(" or words[i + 6] != ")":
                    raise Unreadable(f"net {name}: bad RECT")
                yield name, special, "wire", layer, (last[0] + values[0], last[1] + values[1],
                                                     last[0] + values[2], last[1] + values[3])
                i += 7
                continue
            if word in self.vias:
                if last is None:
                    raise Unreadable(f"net {name}: via {word} without a point")
                i += 1
                if i < len(words) and words[i] in ORIENTATIONS:
                    if words[i] != "N":
                        raise Unreadable(f"net {name}: via orientation {words[i]} is not handled")
                    i += 1
                repeat = (1, 1, 0.0, 0.0)
                if i < len(words) and words[i] == "DO":
                    repeat = (int(words[i + 1]), int(words[i + 3]), self.dbu(words[i + 5]), self.dbu(words[i + 6]))
                    i += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x = last[0] + column * repeat[2]
                        y = last[1] + row * repeat[3]
                        for via_layer, (x0, y0, x1, y1) in self.vias[word]:
                            yield name, special, "via", via_layer, (x + x0, y + y0, x + x1, y + y1)
                layer = self.other_layer(word, layer)
                continue
            raise Unreadable(f"net {name}: unexpected '{word}' in its routing")

    def layer_width(self, layer):
        width = self.lef["layers"].get(layer, {}).get("width")
        if width is None:
            raise Unreadable(f"layer {layer} has no width")
        return width

    def other_layer(self, via, layer):
        metals = sorted({l for l, r in self.vias[via] if metal_index(l) is not None}, key=metal_index)
        if layer in metals and len(metals) == 2:
            return metals[1] if layer == metals[0] else metals[0]
        return layer

    def point(self, values, last):
        x = last[0] if values[0] == "*" else self.dbu(values[0])
        y = last[1] if values[1] == "*" else self.dbu(values[1])
        extension = None if len(values) < 3 else self.dbu(values[2])
        return (x, y, extension)

    @staticmethod
    def segment(a, b, width, special):
        half = width / 2
        start = half if a[2] is None else a[2]
        end = half if b[2] is None else b[2]
        if special and a[2] is None and b[2] is None:
            start = end = 0.0
        if a[1] == b[1]:
            left, right = (a, b) if a[0] <= b[0] else (b, a)
            left_ext, right_ext = (start, end) if left is a else (end, start)
            return (left[0] - left_ext, a[1] - half, right[0] + right_ext, a[1] + half)
        if a[0] == b[0]:
            low, high = (a, b) if a[1] <= b[1] else (b, a)
            low_ext, high_ext = (start, end) if low is a else (end, start)
            return (a[0] - half, low[1] - low_ext, a[0] + half, high[1] + high_ext)
        raise Unreadable("diagonal wire")


# ======================================================================
# Rule 1: clock trunks on M6 and M7
# ======================================================================

def clock_nets(layout, clock_port):
    lef = layout.lef["macros"]
    driver = {}
    loads = defaultdict(list)
    for net, members in layout.connections.items():
        for component, pin in members:
            if component == "PIN":
                if pin == clock_port:
                    driver[net] = ("PIN", pin)
                continue
            master = layout.components[component][0]
            direction = lef[master]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    output_net = {}
    for net, (component, pin) in driver.items():
        output_net.setdefault(component, []).append(net)

    start = [net for net, (component, pin) in driver.items() if component == "PIN"]
    if not start:
        raise Unreadable(f"port {clock_port} drives no net")
    kinds = {}
    others = 0
    pending = list(start)
    while pending:
        net = pending.pop()
        if net in kinds:
            continue
        sinks = 0
        for component, pin in loads[net]:
            master = layout.components[component][0]
            if REGISTER_CELL.match(master) or lef[master]["class"].startswith("BLOCK"):
                sinks += 1
            elif TREE_CELL.match(master):
                pending.extend(output_net.get(component, []))
            else:
                others += 1
        kinds[net] = "leaf" if sinks else "trunk"
    return kinds, others


def near_pin(rect, pins):
    """Whether every point of rect lies within PIN_REACH of one of the pins."""
    x0, y0, x1, y1 = rect
    reach = [(p0 - PIN_REACH, q0 - PIN_REACH, p1 + PIN_REACH, q1 + PIN_REACH) for p0, q0, p1, q1 in pins]
    horizontal = x1 - x0 >= y1 - y0
    spans = []
    for p0, q0, p1, q1 in reach:
        if horizontal and q0 <= y0 and q1 >= y1 and p0 < x1 and p1 > x0:
            spans.append((max(p0, x0), min(p1, x1)))
        elif not horizontal and p0 <= x0 and p1 >= x1 and q0 < y1 and q1 > y0:
            spans.append((max(q0, y0), min(q1, y1)))
    covered = x0 if horizontal else y0
    for start, end in sorted(spans):
        if start > covered + 1e-6:
            break
        covered = max(covered, end)
    return covered >= (x1 if horizontal else y1) - 1e-6


# ======================================================================
# Rule 2: padding of pin-dense cells
# ======================================================================

def padding_faults(layout):
    lef = layout.lef["macros"]
    site = layout.lef["sites"].get("asap7sc7p5t")
    if site is None:
        raise Unreadable("no site asap7sc7p5t in the LEFs")
    step = site[0]
    dense = set()
    for name, macro in lef.items():
        if macro["class"].startswith("CORE"):
            signals = sum(1 for pin in macro["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK"))
            if signals > DENSE_PINS:
                dense.add(name)

    rows = defaultdict(list)
    row_height = site[1]
    macros = []
    for name, (master, place) in layout.components.items():
        if place is None or master.startswith(FREE_CELL):
            continue
        width, height = placed_size(lef[master]["size"], place[2])
        if lef[master]["class"].startswith("BLOCK"):
            macros.append((place[0], place[1], place[0] + width, place[1] + height, name))
        else:
            rows[round(place[1] / row_height)].append((place[0], place[0] + width, name, master))
    for x0, y0, x1, y1, name in macros:
        for row in range(round(y0 / row_height), round(y1 / row_height)):
            rows[row].append((x0, x1, name, "macro"))

    checked = 0
    faults = []
    gap = PAD_SITES * step - 1e-6
    for row, cells in rows.items():
        cells.sort()
        for k, (x0, x1, name, master) in enumerate(cells):
            if master not in dense:
                continue
            checked += 1
            if k > 0 and x0 - cells[k - 1][1] < gap:
                faults.append(f"{name} ({master}) touches {cells[k - 1][2]} on its left, "
                              f"gap {x0 - cells[k - 1][1]:.3f} um")
            if k + 1 < len(cells) and cells[k + 1][0] - x1 < gap:
                faults.append(f"{name} ({master}) touches {cells[k + 1][2]} on its right, "
                              f"gap {cells[k + 1][0] - x1:.3f} um")
    return len(dense), checked, faults


# ======================================================================
# Rule 3: one M7 track in five reserved
# ======================================================================

def reserved_track(box, tracks, width):
    """The reserved track that a shape overlaps, or None."""
    k = bisect.bisect_left(tracks, box[0] - width / 2)
    if k < len(tracks) and tracks[k] - width / 2 < box[2] - 1e-6 and box[0] < tracks[k] + width / 2 - 1e-6:
        return tracks[k]
    return None


# ======================================================================
# Checks
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        lef = read_lefs(args.platform)
        width = lef["layers"][RESERVED_LAYER]["width"]
        layout = Layout(args.def_file, lef)
        kinds, others = clock_nets(layout, args.clock)
        trunks = {net for net, kind in kinds.items() if kind == "trunk"}
        trunk_pins = {net: [r for c, p in layout.connections[net] for r in layout.pin_rects(c, p)] for net in trunks}

        reserved = layout.m7_tracks[::RESERVED_EVERY]
        reserved_um = [layout.dbu(x) for x in reserved]
        counts = defaultdict(int)
        on_track = []
        low_shapes = 0
        low_faults = []
        routed = 0
        for net, special, kind, layer, rect in layout.shapes(trunks):
            if not special:
                routed += 1
            if layer == RESERVED_LAYER:
                counts["supply " + kind if special else kind] += 1
                track = reserved_track(rect, reserved_um, width)
                if track is not None:
                    on_track.append(f"{net} {kind} at x {rect[0]:.3f}-{rect[2]:.3f} y {rect[1]:.3f}-{rect[3]:.3f} "
                                    f"on track x {track:.3f}")
            index = metal_index(layer)
            if not special and net in trunks and index is not None and index < TRUNK_LOW:
                low_shapes += 1
                if not near_pin(rect, trunk_pins[net]):
                    low_faults.append(f"{net} {layer} {kind} at ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f})")

        # Pins and macro views on the reserved layer
        for name, (net, rects) in layout.pins.items():
            for layer, rect in rects:
                if layer == RESERVED_LAYER:
                    counts["pin"] += 1
                    track = reserved_track(rect, reserved_um, width)
                    if track is not None:
                        on_track.append(f"pin {name} on track x {track:.3f}")
        for name, (master, place) in layout.components.items():
            macro = lef["macros"][master]
            if place is None or not macro["class"].startswith("BLOCK"):
                continue
            for layer, rect in macro["obs"] + [s for p in macro["pins"].values() for s in p["rects"]]:
                if layer == RESERVED_LAYER:
                    box = transform(rect, place[:2], place[2], macro["size"])
                    counts["macro"] += 1
                    track = reserved_track(box, reserved_um, width)
                    if track is not None:
                        on_track.append(f"macro {name} shape on track x {track:.3f}")

        dense_masters, dense_cells, pad_faults = padding_faults(layout)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL tech rules: cannot read {args.def_file}: {error!r}")
        return 1

    # Report
    lines.append(f"Technology rule compliance of {os.path.basename(args.def_file)}")
    lines.append("")
    lines.append("Rule 1: clock nets above the leaf level on M6 and M7")
    lines.append(f"  clock nets from {args.clock}      {len(kinds)} ({len(trunks)} trunk, {len(kinds) - len(trunks)} leaf)")
    lines.append(f"  trunk shapes below M6   {low_shapes}")
    lines.append(f"  of them beyond 1 um of a pin of their net   {len(low_faults)}"
                 f" (on {len({fault.split()[0] for fault in low_faults})} nets)")
    if others:
        lines.append(f"  loads other than registers, macros, buffers and gates   {others}")
    lines += [f"    {fault}" for fault in low_faults[:LISTED]]
    lines.append("")
    lines.append("Rule 2: one free site beside each cell with more than four signal pins")
    lines.append(f"  pin-dense masters       {dense_masters}")
    lines.append(f"  placed instances        {dense_cells}")
    lines.append(f"  sides without a free site   {len(pad_faults)}")
    lines.append("  (fill and decap cells count as free space; taps and macros do not)")
    lines += [f"    {fault}" for fault in pad_faults[:LISTED]]
    lines.append("")
    lines.append(f"Rule 3: every fifth {RESERVED_LAYER} track kept free of the block")
    lines.append(f"  {RESERVED_LAYER} tracks               {len(layout.m7_tracks)}, reserved {len(reserved)} "
                 f"(index 0 mod {RESERVED_EVERY}, from x {reserved_um[0]:.3f} um)")
    lines.append("  block shapes on " + RESERVED_LAYER + "        " +
                 (", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"))
    lines.append(f"  on a reserved track     {len(on_track)}")
    lines += [f"    {fault}" for fault in on_track[:LISTED]]

    if routed == 0:
        lines.append("")
        lines.append("The layout holds no routed wire, so rules 1 and 3 are unchecked.")
    passed = routed > 0 and not low_faults and not pad_faults and not on_track
    summary = (f"{'PASS' if passed else 'FAIL'} tech rules: {len(low_faults)} trunk shapes below M6 off pin access "
               f"of {low_shapes}, {len(pad_faults)} unpadded sides of {dense_cells} dense cells, "
               f"{len(on_track)} shapes on {len(reserved)} reserved {RESERVED_LAYER} tracks")
    lines.append("")
    lines.append(summary)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# base_digest.py
# Digest of a final layout's layers and routing
# ----------------------------------------------------------------------

import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb

BAND_UM = 10.0
SHORT = 16
LISTED = 20
NET_GROUPS = 1024
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENT = {"PLACED", "FIXED", "FIRM", "COVER"}

# Routing metal and its vias; V0 joins the cells' local interconnect to M1
# inside the cell layouts, so it stays with the base layers.
METAL_NAME = re.compile(r"^(M[0-9]+|V[1-9][0-9]*)$")


class Unreadable(Exception):
    pass


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# ======================================================================
# DEF instances
# ======================================================================

def read_instances(path):
    instances = []
    metal = hashlib.sha256()
    die = None
    declared = None
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            instances.append(parse_component(statement))
            statement = []
        for line in text:
            metal.update(line.encode())
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if len(instances) != declared:
        raise Unreadable(f"{path}: {len(instances)} components read, {declared} declared")
    if not die or len(die) != 4:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    return die, instances, metal.hexdigest()


def parse_component(words):
    if words[0] != "-" or len(words) < 3:
        raise Unreadable("unreadable component: " + " ".join(words))
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in PLACEMENT and index + 5 < len(words) and words[index + 1] == "(":
            x, y, orient = words[index + 2], words[index + 3], words[index + 5]
            if orient not in ORIENTATIONS:
                raise Unreadable(f"component {name}: orientation {orient}")
            return name.replace("\\", ""), master, int(x), int(y), orient
    raise Unreadable(f"component {name} is not placed")


def instance_digest(die, instances, units):
    band = int(BAND_UM * units)
    lines = sorted(f"{name} {master} {x} {y} {orient}" for name, master, x, y, orient in instances)
    rows = defaultdict(list)
    columns = defaultdict(list)
    for name, master, x, y, orient in instances:
        line = f"{name} {master} {x} {y} {orient}"
        rows[y].append(line)
        columns[x // band].append(line)
    return {
        "count": len(instances),
        "sha256": sha(lines),
        "masters": dict(sorted(Counter(master for _, master, _, _, _ in instances).items())),
        "band_um": BAND_UM,
        "rows": {str(y): sha(sorted(rows[y]))[:SHORT] for y in sorted(rows)},
        "columns": {str(band_index): sha(sorted(columns[band_index]))[:SHORT] for band_index in sorted(columns)},
    }


def def_units(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] == "COMPONENTS":
                break
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")


# ======================================================================
# GDS base layers
# ======================================================================

def metal_layers(technology_file):
    with open(technology_file) as text:
        content = text.read()
    pairs = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", content)
    if not pairs:
        raise Unreadable(f"{technology_file}: no layer map")
    metal = set()
    for name, layer, _ in pairs:
        if METAL_NAME.match(name.split(".")[0]):
            metal.add(int(layer))
    return metal


def read_gds(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")
    return layout, top


def gds_digest(layout, top, metal):
    top_name = top.name
    base_layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metal:
            base_layers.append((info.layer, info.datatype, index))
    base_layers.sort()

    # Children before parents, so that a placement can be judged by
    # whether the placed cell holds any base shape.
    hashes = {}
    shape_counts = Counter()
    placements = 0
    tree = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [index for index in layout.each_cell_bottom_up() if index in tree]:
        cell = layout.cell(cell_index)
        lines = []
        for layer, datatype, index in base_layers:
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                shape_counts[f"{layer}/{datatype}"] += len(shapes)
                lines.append(f"layer {layer}/{datatype}")
                lines.extend(shapes)
        placed = []
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            if child.name not in hashes:
                continue
            array = ""
            if instance.is_regular_array():
                array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
            placed.append(f"{child.name} {instance.cplx_trans}{array}")
        placed.sort()
        if cell_index == top.cell_index():
            placements = len(placed)
        lines.extend(placed)
        if lines:
            hashes[cell.name] = sha(lines)

    if top_name not in hashes:
        raise Unreadable(f"no base-layer shape under {top_name} in the GDS")
    return {
        "layers": [f"{layer}/{datatype}" for layer, datatype, _ in base_layers],
        "shapes": dict(sorted(shape_counts.items())),
        "top_placements": placements,
        "cells": dict(sorted((name, value) for name, value in hashes.items() if name != top_name)),
        "top": hashes[top_name],
    }


# ======================================================================
# GDS layer hashes
# ======================================================================

def layer_names(technology_file):
    """GDS layer number to the layer map's name of its drawing layer."""
    with open(technology_file) as text:
        pairs = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text.read())
    names = {}
    for name, layer, _ in pairs:
        if "." not in name:
            names.setdefault(int(layer), name)
    return names


def geometry(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"polygon {shape.polygon}"


def band_range(low, high, band):
    return range(low // band, high // band + 1)


def joined(lines):
    return "".join(line + "\n" for line in lines).encode()


def layer_digest(layout, top, names, metal):
    """A hash of each GDS layer number over the whole tree under the top.

    A cell's hash on a layer covers its own shapes on every datatype of
    the layer and its placements of the cells that hold the layer, each
    with that cell's hash, so a change inside a cell shows on every layer
    that it touches. Metal layers also keep the hashes of the cells and of
    the top's shapes and placements by 10 um band of x and of y.
    """
    groups = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        groups[info.layer].append((info.datatype, index))
    band = int(round(BAND_UM / layout.dbu))
    area_unit = layout.dbu * layout.dbu

    hashes = defaultdict(dict)
    result = {}
    tree = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [index for index in layout.each_cell_bottom_up() if index in tree]:
        cell = layout.cell(cell_index)
        at_top = cell_index == top.cell_index()

        # Placements by child, sorted once for all layers
        placed = defaultdict(list)
        for instance in cell.each_inst():
            array = ""
            if instance.is_regular_array():
                array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
            origin = instance.cplx_trans.disp
            placed[instance.cell_index].append((f"{instance.cplx_trans}{array}", int(origin.x), int(origin.y)))
        children = sorted(placed, key=lambda child: layout.cell(child).name)
        blobs = {}
        band_blobs = {}
        for child in children:
            lines = sorted(placed[child])
            blobs[child] = joined(line for line, _, _ in lines)
            if at_top:
                columns, rows = defaultdict(list), defaultdict(list)
                for line, x, y in lines:
                    columns[x // band].append(line)
                    rows[y // band].append(line)
                band_blobs[child] = ({key: joined(value) for key, value in columns.items()},
                                     {key: joined(value) for key, value in rows.items()})

        for layer, parts in sorted(groups.items()):
            own = []
            for datatype, index in sorted(parts):
                for shape in cell.shapes(index).each():
                    own.append((f"{datatype} {geometry(shape)}", shape))
            holders = [child for child in children if layer in hashes[child]]
            if not own and not holders:
                continue
            own.sort(key=lambda item: item[0])
            digest = hashlib.sha256(joined(line for line, _ in own))
            for child in holders:
                digest.update(f"cell {layout.cell(child).name} {hashes[child][layer]}\n".encode())
                digest.update(blobs[child])
            hashes[cell_index][layer] = digest.hexdigest()
            if not at_top:
                continue

            entry = {
                "layer": layer,
                "datatypes": sorted(datatype for datatype, _ in parts),
                "sha256": hashes[cell_index][layer],
                "shapes": len(own),
                "area_um2": round(sum(shape.area() for _, shape in own) * area_unit, 3),
                "placements": sum(len(placed[child]) for child in holders),
            }
            if layer in metal:
                columns, rows = defaultdict(hashlib.sha256), defaultdict(hashlib.sha256)
                for line, shape in own:
                    box = shape.bbox()
                    for key in band_range(box.left, box.right, band):
                        columns[key].update(line.encode() + b"\n")
                    for key in band_range(box.bottom, box.top, band):
                        rows[key].update(line.encode() + b"\n")
                for child in holders:
                    head = f"cell {layout.cell(child).name} {hashes[child][layer]}\n".encode()
                    for target, blob_set in zip((columns, rows), band_blobs[child]):
                        for key, blob in blob_set.items():
                            target[key].update(head)
                            target[key].update(blob)
                entry["cells"] = dict(sorted((layout.cell(index).name, hashes[index][layer][:SHORT])
                                             for index in tree if index != cell_index and layer in hashes[index]))
                entry["columns"] = {str(key): columns[key].hexdigest()[:SHORT] for key in sorted(columns)}
                entry["rows"] = {str(key): rows[key].hexdigest()[:SHORT] for key in sorted(rows)}
            result[names.get(layer, str(layer))] = entry

    if not result:
        raise Unreadable(f"no shape under {top.name} in the GDS")
    return {"band_um": BAND_UM, "layers": result}


# ======================================================================
# DEF routing
# ======================================================================

ELEMENT_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON"}
ELEMENT_PLUS = {"SHAPE", "STYLE", "MASK"}


def via_layers(platform, def_file):
    """Via name to the layers that it draws, from the kit's LEF and the DEF."""
    vias = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*tech*.lef"))):
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    name = words[1]
                    vias[name] = set()
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and words[:1] == ["LAYER"]:
                    vias[name].add(words[1])
    if not vias:
        raise Unreadable(f"no via in a technology LEF of {platform}")
    with open(def_file) as text:
        inside = False
        for line in text:
            words = line.split()
            if words[:1] == ["VIAS"]:
                inside = True
            elif words[:2] == ["END", "VIAS"] or words[:1] == ["COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and "LAYERS" in words:
                at = words.index("LAYERS")
                vias[words[1]] = set(words[at + 1:at + 4])
    return vias


def split_net(words, vias):
    """A net statement's words as its head (name, pins, options) and its
    wiring elements, each with the layers that it draws on."""
    head, elements = [], []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "NEW" or (word == "+" and following in ELEMENT_START):
            current = [following] if word == "+" else []
            elements.append(current)
            index += 2 if word == "+" else 1
            continue
        if word == "+" and following not in ELEMENT_PLUS or word == ";":
            current = None
        if current is not None:
            current.append(word)
        elif word != ";":
            head.append(word)
        index += 1

    wiring = []
    for element in elements:
        words_only = [word for word in element if word not in ("RECT", "POLYGON", "ROUTED", "FIXED", "COVER", "NOSHIELD")]
        layers = {words_only[0]} if words_only else set()
        for word in element:
            if word in vias:
                layers |= vias[word]
        wiring.append((" ".join(element), sorted(layers), element_box(element)))
    return head, wiring


def element_box(element):
    """Bounding box of a wiring element's points in DEF units, or None."""
    xs, ys = [], []
    last = None
    index = 0
    while index < len(element):
        if element[index] != "(" or ")" not in element[index:]:
            index += 1
            continue
        close = element.index(")", index)
        values = element[index + 1:close]
        try:
            if element[index - 1] == "RECT" and last and len(values) == 4:
                xs += [last[0] + int(values[0]), last[0] + int(values[2])]
                ys += [last[1] + int(values[1]), last[1] + int(values[3])]
            elif len(values) >= 2:
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                last = (x, y)
                xs.append(x)
                ys.append(y)
        except ValueError:
            pass
        index = close + 1
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def net_group(name):
    return str(int(hashlib.sha256(name.encode()).hexdigest()[:8], 16) % NET_GROUPS)


def read_routing(path, vias, keep_groups=()):
    """Hashes of the DEF's sections other than its components, of its
    wiring by layer, and of its nets in groups by name. The nets of
    keep_groups are returned with the boxes of their wiring by layer."""
    sections = {}
    layers = defaultdict(list)
    groups = defaultdict(list)
    kept = {}
    header = []
    section = None
    statements = []
    statement = []
    nets = 0
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                    section = words[0]
                    statements = []
                elif words[:2] != ["END", "DESIGN"]:
                    header.append(" ".join(words))
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise Unreadable(f"{path}: {section} ends inside a statement")
                if section != "COMPONENTS":
                    sections[section] = {"count": len(statements), "sha256": sha(sorted(statements))}
                section = None
                continue
            if section == "COMPONENTS":
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue

            if section in ("NETS", "SPECIALNETS"):
                if statement[0] != "-" or len(statement) < 2:
                    raise Unreadable(f"{path}: unreadable {section} statement: {' '.join(statement[:8])}")
                name = statement[1]
                head, wiring = split_net(statement, vias)
                line_text = " ".join(head) + " | " + " | ".join(sorted(element for element, _, _ in wiring))
                statements.append(line_text)
                group = net_group(name)
                groups[group].append(f"{section} {line_text}")
                for element, element_layers, _ in wiring:
                    for layer in element_layers:
                        layers[layer].append(f"{name} {element}")
                if group in keep_groups:
                    boxes = defaultdict(list)
                    for _, element_layers, box in wiring:
                        for layer in element_layers:
                            if box:
                                boxes[layer].append(box)
                    kept[name] = {"group": group, "boxes": boxes}
                nets += 1
            else:
                statements.append(" ".join(statement))
            statement = []

    if section is not None:
        raise Unreadable(f"{path}: section {section} has no end")
    if "NETS" not in sections:
        raise Unreadable(f"{path}: no NETS section")
    sections["header"] = {"count": len(header), "sha256": sha(sorted(header))}
    return {
        "sections": dict(sorted(sections.items())),
        "layers": {layer: sha(sorted(lines)) for layer, lines in sorted(layers.items())},
        "nets": nets,
        "net_groups": NET_GROUPS,
        "groups": {group: sha(sorted(lines))[:SHORT]
                   for group, lines in sorted(groups.items(), key=lambda item: int(item[0]))},
    }, kept


# ======================================================================
# Digest
# ======================================================================

def make_digest(args, with_def=True):
    technology = os.path.join(args.platform, "KLayout", "asap7.lyt")
    metal = metal_layers(technology)
    digest = {
        "generated": "by scripts/base_digest.py (make base-digest); do not edit",
        "design": args.top,
        "source": {"def": os.path.basename(args.def_file) if with_def else None,
                   "gds": os.path.basename(args.gds_file)},
    }
    instances = []
    if with_def:
        units = def_units(args.def_file)
        die, instances, routing = read_instances(args.def_file)
        digest.update({
            "units": units,
            "die": die,
            "instances": instance_digest(die, instances, units),
            "routing_sha256": routing,
        })
    layout, top = read_gds(args.gds_file, args.top)
    digest["gds"] = {"metal_layers": sorted(metal), **gds_digest(layout, top, metal)}
    digest["masks"] = layer_digest(layout, top, layer_names(technology), metal)
    del layout
    if with_def:
        digest["routing"], _ = read_routing(args.def_file, via_layers(args.platform, args.def_file))
    tools = {}
    for item in args.tool:
        key, _, value = item.partition("=")
        if not key or not value.strip():
            raise Unreadable(f"tool version '{item}' is empty")
        tools[key] = value.strip()
    digest["tools"] = tools
    return digest, instances


def span(numbers):
    parts = []
    for number in numbers:
        if parts and number == parts[-1][1] + 1:
            parts[-1][1] = number
        else:
            parts.append([number, number])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in parts) or "-"


def changed_keys(old, new):
    return sorted(int(key) for key in set(old) | set(new) if old.get(key) != new.get(key))


def layer_changes(committed, rebuilt):
    """Each GDS layer whose hash differs, as (name, metal or not, text)."""
    changes = []
    old_layers, new_layers = committed["masks"]["layers"], rebuilt["masks"]["layers"]
    metal = set(committed["gds"]["metal_layers"])
    band = committed["masks"]["band_um"]
    for name in sorted(set(old_layers) | set(new_layers), key=lambda key: (old_layers.get(key) or new_layers[key])["layer"]):
        old, new = old_layers.get(name), new_layers.get(name)
        is_metal = (old or new)["layer"] in metal
        if old is None or new is None:
            changes.append((name, is_metal, "new" if old is None else "gone", {}))
            continue
        if old["sha256"] == new["sha256"]:
            continue
        parts = []
        shapes = new["shapes"] - old["shapes"]
        area = new["area_um2"] - old["area_um2"]
        if old["shapes"] or new["shapes"]:
            parts.append(f"top shapes {new['shapes']} ({shapes:+d}), area {area:+.3f} um2")
        if old["placements"] != new["placements"]:
            parts.append(f"placements {new['placements']} ({new['placements'] - old['placements']:+d})")
        elif not shapes:
            parts.append("as many shapes and placements, some moved or swapped")
        cells = changed_keys_named(old.get("cells", {}), new.get("cells", {}))
        if cells:
            more = f" and {len(cells) - LISTED} more" if len(cells) > LISTED else ""
            parts.append("cells " + " ".join(cells[:LISTED]) + more)
        where = {}
        if "columns" in old and "columns" in new:
            where = {"columns": changed_keys(old["columns"], new["columns"]),
                     "rows": changed_keys(old["rows"], new["rows"])}
            parts.append(f"{band:g} um columns {span(where['columns'])}, rows {span(where['rows'])}")
        changes.append((name, is_metal, "; ".join(parts), where))
    return changes


def changed_keys_named(old, new):
    return sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))


def routing_changes(committed, rebuilt, changes, find_nets):
    """Sections, wiring layers and nets of the DEF that differ."""
    lines = []
    old, new = committed["routing"], rebuilt["routing"]
    for section in sorted(set(old["sections"]) | set(new["sections"])):
        before, after = old["sections"].get(section), new["sections"].get(section)
        if before != after:
            counts = f"{after['count'] if after else 0} statements against {before['count'] if before else 0}"
            lines.append(f"DEF {section} differs ({counts})")
    layers = changed_keys_named(old["layers"], new["layers"])
    if layers:
        lines.append("DEF wiring differs on " + " ".join(layers))

    groups = changed_keys_named(old["groups"], new["groups"])
    if not groups or old["net_groups"] != new["net_groups"]:
        return lines

    # A group's hash names no net. Of the nets in the changed groups, those
    # with wiring on a changed layer inside a changed band are named; the
    # others of those groups are only counted.
    kept = find_nets(set(groups))
    units = rebuilt["units"]
    band = committed["masks"]["band_um"]
    where = {name: place for name, _, _, place in changes if place}
    named = []
    for net, info in sorted(kept.items()):
        hits = []
        for layer in sorted(info["boxes"]):
            if layers and layer not in layers:
                continue
            place = where.get(layer)
            for low_x, low_y, high_x, high_y in info["boxes"][layer]:
                if place is None:
                    hits.append(layer)
                    break
                columns = range(int(low_x / units // band), int(high_x / units // band) + 1)
                rows = range(int(low_y / units // band), int(high_y / units // band) + 1)
                if set(columns) & set(place["columns"]) and set(rows) & set(place["rows"]):
                    hits.append(f"{layer} at column {columns[0]}, row {rows[0]}")
                    break
        if hits:
            named.append(f"net {net}: " + ", ".join(hits))
    lines.extend(named[:LISTED])
    if len(named) > LISTED:
        lines.append(f"and {len(named) - LISTED} more nets")
    lines.append(f"{len(groups)} of {new['net_groups']} net groups differ, {len(kept)} nets in them; "
                 f"named above are the {len(named)} of those with wiring on a changed layer in a changed band")
    return lines


def compare(committed, rebuilt, instances, metal_only, find_nets):
    faults = []
    notes = []

    if committed["die"] != rebuilt["die"]:
        faults.append(f"die {rebuilt['die']} against {committed['die']}")

    old, new = committed["instances"], rebuilt["instances"]
    if old["count"] != new["count"]:
        faults.append(f"{new['count']} instances against {old['count']}")
    for master in sorted(set(old["masters"]) | set(new["masters"])):
        before, after = old["masters"].get(master, 0), new["masters"].get(master, 0)
        if before != after:
            faults.append(f"{master}: {after} instances against {before}")
    if old["sha256"] != new["sha256"]:
        rows = sorted(int(y) for y in set(old["rows"]) | set(new["rows"])
                      if old["rows"].get(y) != new["rows"].get(y))
        columns = sorted(int(c) for c in set(old["columns"]) | set(new["columns"])
                         if old["columns"].get(c) != new["columns"].get(c))
        faults.append(f"instance list differs in {len(rows)} rows and {len(columns)} bands of "
                      f"{old['band_um']:g} um")
        units = rebuilt["units"]
        band = int(old["band_um"] * units)
        suspects = [item for item in instances if item[3] in rows and item[2] // band in columns]
        for name, master, x, y, orient in sorted(suspects, key=lambda item: (item[3], item[2]))[:LISTED]:
            notes.append(f"  in a changed row and band: {name} {master} ({x / units:.3f}, {y / units:.3f}) {orient}")
        if len(suspects) > LISTED:
            notes.append(f"  and {len(suspects) - LISTED} more in changed rows and bands")
        for y in rows[:LISTED]:
            notes.append(f"  row at y {y / units:.3f} um")

    old_gds, new_gds = committed["gds"], rebuilt["gds"]
    if old_gds["metal_layers"] != new_gds["metal_layers"]:
        faults.append("the GDS layers taken as metal differ")
    if old_gds["layers"] != new_gds["layers"]:
        faults.append(f"GDS base layers {new_gds['layers']} against {old_gds['layers']}")
    for name in sorted(set(old_gds["cells"]) | set(new_gds["cells"])):
        if old_gds["cells"].get(name) != new_gds["cells"].get(name):
            faults.append(f"GDS cell {name}: base shapes differ or the cell is new or gone")
    if old_gds["top_placements"] != new_gds["top_placements"]:
        faults.append(f"GDS top: {new_gds['top_placements']} placements against {old_gds['top_placements']}")
    if old_gds["top"] != new_gds["top"]:
        faults.append("GDS top: base-layer hash of the placements differs")

    # Metal and via layers, and the DEF's routing: faults for a metal-only
    # start, whose unchanged masks are reused, and notes otherwise.
    routing_lines = []
    if "masks" not in committed or "routing" not in committed:
        if metal_only:
            faults.append("the digest holds no metal layer or routing hashes; write it again with make base-digest")
    else:
        changes = layer_changes(committed, rebuilt)
        for name, is_metal, text, _ in changes:
            if is_metal:
                routing_lines.append(f"GDS {name}: {text}")
            else:
                faults.append(f"GDS base layer {name}: {text}")
        routing_lines.extend(routing_changes(committed, rebuilt, changes, find_nets))
    if committed.get("routing_sha256") != rebuilt["routing_sha256"] and not routing_lines:
        notes.append("note: the DEF text after its components differs in order or spacing only")
    if metal_only:
        faults.extend(routing_lines)
    elif routing_lines or committed.get("routing_sha256") != rebuilt["routing_sha256"]:
        notes.append("note: the DEF's pins, blockages and wiring differ from the digested layout's; "
                     "a frozen check against this start holds the metal to it, not to the digested masks")
        notes.extend(f"note: {line}" for line in routing_lines)

    for tool in sorted(set(committed["tools"]) | set(rebuilt["tools"])):
        before, after = committed["tools"].get(tool), rebuilt["tools"].get(tool)
        if before != after:
            notes.append(f"note: {tool} is {after}, the digest was made with {before}")
    return faults, notes


def masks(committed, changed):
    """Each layer of a changed GDS as reused or changed against the digest."""
    if "masks" not in committed:
        raise Unreadable("the digest holds no layer hashes; write it again with make base-digest")
    metal = set(committed["gds"]["metal_layers"])
    changes = {name: (is_metal, text) for name, is_metal, text, _ in layer_changes(committed, changed)}
    layers = {**committed["masks"]["layers"], **changed["masks"]["layers"]}
    lines = []
    new_masks, base_changed = [], []
    for name in sorted(layers, key=lambda key: layers[key]["layer"]):
        entry = layers[name]
        kind = "metal" if entry["layer"] in metal else "base"
        gds = f"{entry['layer']}/" + ",".join(str(datatype) for datatype in entry["datatypes"])
        if name in changes:
            lines.append(f"  {name:9s} {gds:12s} {kind:5s} changed   {changes[name][1]}")
            (new_masks if kind == "metal" else base_changed).append(name)
        else:
            lines.append(f"  {name:9s} {gds:12s} {kind:5s} reused")
    if committed["gds"]["top"] != changed["gds"]["top"] or committed["gds"]["cells"] != changed["gds"]["cells"]:
        if not base_changed:
            base_changed.append("cell placements")
        lines.append("  base layers: the placements or cells of the base-layer digest differ")
    return lines, new_masks, base_changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "compare", "masks"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds", dest="gds_file", required=True)
    parser.add_argument("--digest", required=True)
    parser.add_argument("--top", default="hdr_recon")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--tool", action="append", default=[], help="NAME=VERSION")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any routing or metal layer difference")
    args = parser.parse_args()
    if args.action != "masks" and not args.def_file:
        parser.error(f"{args.action} needs --def")

    try:
        rebuilt, instances = make_digest(args, with_def=args.action != "masks")
    except (OSError, Unreadable, RuntimeError) as error:
        print(f"FAIL base digest: {error}")
        return 1
    if args.action == "write":
        rebuilt["written"] = datetime.date.today().isoformat()
        with open(args.digest, "w") as output:
            json.dump(rebuilt, output, indent=1)
            output.write("\n")
        metal = sum(1 for entry in rebuilt["masks"]["layers"].values() if entry["layer"] in rebuilt["gds"]["metal_layers"])
        print(f"base digest: {rebuilt['instances']['count']} instances, "
              f"{len(rebuilt['gds']['cells'])} GDS cells with base shapes, "
              f"{rebuilt['gds']['top_placements']} placements, {metal} metal and via layers, "
              f"{rebuilt['routing']['nets']} DEF nets, written to {args.digest}")
        return 0

    try:
        with open(args.digest) as text:
            committed = json.load(text)
    except (OSError, ValueError) as error:
        print(f"FAIL base digest: {args.digest}: {error}")
        return 1

    if args.action == "masks":
        try:
            lines, new_masks, base_changed = masks(committed, rebuilt)
        except (Unreadable, KeyError) as error:
            print(f"FAIL masks: {error}")
            return 1
        print(f"masks of {args.gds_file} against {args.digest}")
        print("\n".join(lines))
        reused = sum(1 for line in lines if line.endswith(" reused") and " metal " in line)
        summary = (f"{len(new_masks)} metal and via masks made new ({' '.join(new_masks) or 'none'}), "
                   f"{reused} reused")
        if base_changed:
            print(f"FAIL masks: base layers changed ({' '.join(base_changed)}); {summary}")
            return 1
        print(f"PASS masks: base layers reused; {summary}")
        return 0

    def find_nets(groups):
        vias = via_layers(args.platform, args.def_file)
        return read_routing(args.def_file, vias, groups)[1]

    try:
        faults, notes = compare(committed, rebuilt, instances, args.metal_only, find_nets)
    except (OSError, Unreadable, KeyError) as error:
        print(f"FAIL base digest: {error}")
        return 1
    for fault in faults[:2 * LISTED]:
        print(f"  {fault}")
    if len(faults) > 2 * LISTED:
        print(f"  and {len(faults) - 2 * LISTED} more")
    for note in notes:
        print(note)
    check = "base digest, metal-only start" if args.metal_only else "base digest"
    summary = (f"{rebuilt['instances']['count']} instances, {rebuilt['gds']['top_placements']} GDS placements, "
               f"{len(rebuilt['gds']['cells'])} cells, of {args.def_file} and {args.gds_file}")
    if faults:
        print(f"FAIL {check}: {len(faults)} differences from {args.digest}; {summary}")
        return 1
    print(f"PASS {check}: equal to {args.digest}; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

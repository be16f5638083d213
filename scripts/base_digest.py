#!/usr/bin/env python3
# ----------------------------------------------------------------------
# base_digest.py
# Digest of a final layout's base layers
# ----------------------------------------------------------------------

import argparse
import datetime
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


def gds_digest(path, top_name, metal):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path}: no cell {top_name}")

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
        raise Unreadable(f"{path}: no base-layer shape under {top_name}")
    return {
        "layers": [f"{layer}/{datatype}" for layer, datatype, _ in base_layers],
        "shapes": dict(sorted(shape_counts.items())),
        "top_placements": placements,
        "cells": dict(sorted((name, value) for name, value in hashes.items() if name != top_name)),
        "top": hashes[top_name],
    }


# ======================================================================
# Digest
# ======================================================================

def make_digest(args):
    units = def_units(args.def_file)
    die, instances, routing = read_instances(args.def_file)
    metal = metal_layers(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    tools = {}
    for item in args.tool:
        key, _, value = item.partition("=")
        if not key or not value.strip():
            raise Unreadable(f"tool version '{item}' is empty")
        tools[key] = value.strip()
    return {
        "generated": "by scripts/base_digest.py (make base-digest); do not edit",
        "design": args.top,
        "source": {"def": os.path.basename(args.def_file), "gds": os.path.basename(args.gds_file)},
        "units": units,
        "die": die,
        "instances": instance_digest(die, instances, units),
        "routing_sha256": routing,
        "gds": {"metal_layers": sorted(metal), **gds_digest(args.gds_file, args.top, metal)},
        "tools": tools,
    }, instances


def compare(committed, rebuilt, instances):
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

    if committed.get("routing_sha256") != rebuilt["routing_sha256"]:
        notes.append("note: the DEF's pins, blockages and wiring differ from the digested layout's; "
                     "a frozen check against this start holds the metal to it, not to the digested masks")
    for tool in sorted(set(committed["tools"]) | set(rebuilt["tools"])):
        before, after = committed["tools"].get(tool), rebuilt["tools"].get(tool)
        if before != after:
            notes.append(f"note: {tool} is {after}, the digest was made with {before}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", dest="gds_file", required=True)
    parser.add_argument("--digest", required=True)
    parser.add_argument("--top", default="hdr_recon")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--tool", action="append", default=[], help="NAME=VERSION")
    args = parser.parse_args()

    try:
        rebuilt, instances = make_digest(args)
    except (OSError, Unreadable, RuntimeError) as error:
        print(f"FAIL base digest: {error}")
        return 1
    if args.action == "write":
        rebuilt["written"] = datetime.date.today().isoformat()
        with open(args.digest, "w") as output:
            json.dump(rebuilt, output, indent=1)
            output.write("\n")
        print(f"base digest: {rebuilt['instances']['count']} instances, "
              f"{len(rebuilt['gds']['cells'])} GDS cells with base shapes, "
              f"{rebuilt['gds']['top_placements']} placements, written to {args.digest}")
        return 0

    try:
        with open(args.digest) as text:
            committed = json.load(text)
    except (OSError, ValueError) as error:
        print(f"FAIL base digest: {args.digest}: {error}")
        return 1
    faults, notes = compare(committed, rebuilt, instances)
    for fault in faults[:LISTED]:
        print(f"  {fault}")
    for note in notes:
        print(note)
    summary = (f"{rebuilt['instances']['count']} instances, {rebuilt['gds']['top_placements']} GDS placements, "
               f"{len(rebuilt['gds']['cells'])} cells, of {args.def_file} and {args.gds_file}")
    if faults:
        print(f"FAIL base digest: {len(faults)} differences from {args.digest}; {summary}")
        return 1
    print(f"PASS base digest: equal to {args.digest}; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

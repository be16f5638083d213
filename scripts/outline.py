#!/usr/bin/env python3
# ----------------------------------------------------------------------
# outline.py
# Reads an outline's settings file for the flow, the checks and make
# ----------------------------------------------------------------------
#
# Each outline has one settings file, flow/outlines/NAME.toml, that the
# sign-off configurations of that outline include. Its [vars] hold the
# die, pin file, macro places, guards, check bounds and paths; its
# [power] table holds the bump feed points, written from the power grid
# script's output by the feed-points target.
#
#   outline.py make FILE            KEY:=VALUE;... for make
#   outline.py tcl FILE             set ::outline(KEY) VALUE lines for Tcl
#   outline.py get FILE KEY         one value
#   outline.py digest FILE          hash of the [vars] table only
#   outline.py feed FILE SOURCES    write SOURCES' feed points into FILE
#   outline.py feed-check FILE SOURCES
#                                   fail unless FILE holds SOURCES' points

import hashlib
import json
import re
import sys
import tomllib

REQUIRED = (
    "outline", "build", "die_width_um", "die_height_um", "pin_file",
    "start_utilization_max_pct", "placed_utilization_max_pct",
    "base_digest", "signoff_configs", "eco_configs",
)
BEGIN = "# ---- feed points: written by scripts/outline.py feed from the power grid script's output ----"
END = "# ---- end of feed points ----"


def load(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    values = data.get("vars", {})
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        sys.exit(f"outline: {path} lacks {', '.join(missing)}")
    for key, value in values.items():
        if not isinstance(value, str):
            sys.exit(f"outline: {path}: {key} is not a string")
        if ";" in value:
            sys.exit(f"outline: {path}: {key} holds a ';'")
    return data


def sources_of(data):
    power = data.get("power", {})
    sources = power.get("sources", {})
    return {net: [[layer, round(x, 3), round(y, 3)] for layer, x, y in sources.get(net, [])]
            for net in ("VDD", "VSS")}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__ or "outline.py: see the file's header")
    command, path = sys.argv[1], sys.argv[2]
    data = load(path)
    values = data["vars"]
    if command == "make":
        print(";".join(f"OUTLINE_{key.upper()}:={value}" for key, value in sorted(values.items())))
    elif command == "tcl":
        for key, value in sorted(values.items()):
            print(f"set ::outline({key}) {{{value}}}")
    elif command == "get":
        key = sys.argv[3]
        if key not in values:
            sys.exit(f"outline: {path} has no {key}")
        print(values[key])
    elif command == "digest":
        print(hashlib.sha256(json.dumps(values, sort_keys=True).encode()).hexdigest())
    elif command in ("feed", "feed-check"):
        with open(sys.argv[3], "rb") as handle:
            built = sources_of(tomllib.load(handle))
        if not built["VDD"] or not built["VSS"]:
            sys.exit(f"FAIL feed points: {sys.argv[3]} has no VDD or VSS points")
        if command == "feed-check":
            held = sources_of(data)
            for net in ("VDD", "VSS"):
                if held[net] != built[net]:
                    print(f"FAIL feed points: {path} holds {len(held[net])} {net} points, "
                          f"the power grid of this layout gives {len(built[net])} others (make feed-points)")
                    sys.exit(1)
            print(f"PASS feed points: {path} holds the {len(built['VDD'])} VDD and {len(built['VSS'])} VSS "
                  f"points of {sys.argv[3]}")
            return
        text = open(path).read()
        block = [BEGIN, "[power]"]
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in built[net])
            block.append(f"sources.{net} = [{points}]")
        block.append(END)
        pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
        if pattern.search(text):
            text = pattern.sub(lambda _: "\n".join(block), text)
        else:
            text = text.rstrip("\n") + "\n\n" + "\n".join(block) + "\n"
        with open(path, "w") as handle:
            handle.write(text)
        print(f"feed points: {len(built['VDD'])} VDD and {len(built['VSS'])} VSS points written into {path}")
    else:
        sys.exit(f"outline: unknown command {command}")


if __name__ == "__main__":
    main()

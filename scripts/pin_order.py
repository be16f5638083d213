#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py
# Pin order of a layout along each die edge
# ----------------------------------------------------------------------

import argparse
import os
import sys

EDGES = ("north", "east", "south", "west")
COLUMNS = ("edge", "order", "pin", "direction", "use", "layer", "x_um", "y_um")


class Unreadable(Exception):
    pass


# ======================================================================
# DEF pins
# ======================================================================

def read_pins(path):
    units = None
    die = None
    pins = []
    statement = []
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise Unreadable(f"die area of {len(numbers) // 2} points")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise Unreadable(f"unterminated pin {' '.join(statement[:4])}")
                break
            statement.extend(words)
            if statement[-1] == ";":
                pins.append(read_pin(statement))
                statement = []
    if units is None or die is None:
        raise Unreadable("no UNITS or DIEAREA")
    if not pins:
        raise Unreadable("no PINS section")
    return units, die, pins


def read_pin(words):
    """A pin statement: name, direction, use, and ports of shapes and a placement."""
    if words[0] != "-":
        raise Unreadable(f"pin statement '{' '.join(words[:4])}'")
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    shapes = []
    i = 2
    while i < len(words):
        word = words[i]
        if word == "DIRECTION":
            pin["direction"] = words[i + 1]
        elif word == "USE":
            pin["use"] = words[i + 1]
        elif word == "PORT":
            if shapes:
                raise Unreadable(f"pin {pin['name']}: port without a placement")
        elif word == "LAYER":
            layer = words[i + 1]
            corners = [w for w in words[i + 2:i + 12] if w not in ("(", ")")][:4]
            if words[i + 2] != "(" or len(corners) != 4:
                raise Unreadable(f"pin {pin['name']}: shape {' '.join(words[i:i + 10])}")
            shapes.append((layer, tuple(int(c) for c in corners)))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
            if orient != "N":
                raise Unreadable(f"pin {pin['name']}: orientation {orient}")
            for layer, (x0, y0, x1, y1) in shapes:
                pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
            shapes = []
        i += 1
    if shapes or not pin["shapes"]:
        raise Unreadable(f"pin {pin['name']} has a shape without a placement")
    return pin


# ======================================================================
# Edges
# ======================================================================

def edge_of(rect, die):
    x0, y0, x1, y1 = rect
    touched = []
    if y1 == die[3]:
        touched.append("north")
    if x1 == die[2]:
        touched.append("east")
    if y0 == die[1]:
        touched.append("south")
    if x0 == die[0]:
        touched.append("west")
    if len(touched) != 1:
        return None
    return touched[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL pin order: cannot read {args.def_file}: {error}")
        return 1

    rows = {edge: [] for edge in EDGES}
    for pin in pins:
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, die)
            if edge is None:
                print(f"FAIL pin order: pin {pin['name']} has a {layer} shape off the die edge or on a corner")
                return 1
            x = (rect[0] + rect[2]) / 2 / units
            y = (rect[1] + rect[3]) / 2 / units
            rows[edge].append((y if edge in ("east", "west") else x, pin, layer, x, y))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(args.output, "w") as out:
        out.write(f"# hdr_recon pins of {os.path.basename(args.def_file)}, die {width:.3f} x {height:.3f} um\n")
        out.write("# Positions are shape centres in um from the die's south-west corner. Each edge runs\n")
        out.write("# from its west or south end: north and south by rising x, east and west by rising y.\n")
        out.write(",".join(COLUMNS) + "\n")
        for edge in EDGES:
            for order, (_, pin, layer, x, y) in enumerate(sorted(rows[edge], key=lambda row: (row[0], row[1]["name"])), 1):
                out.write(f"{edge},{order},{pin['name']},{pin['direction'].lower()},{pin['use'].lower()},"
                          f"{layer},{x:.3f},{y:.3f}\n")

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    print(f"pin order: {len(pins)} pins, shapes on each edge: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

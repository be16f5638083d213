#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pin_order.py
# Signal pins of a layout against release 1.5's order
# ----------------------------------------------------------------------

import argparse
import csv
import sys

from pin_order import EDGES, Unreadable, edge_of, read_pins

# M4 and M5 tracks of the kit's make_tracks, from the die's corner
TRACK_OFFSET_UM = 0.012
TRACK_PITCH_UM = 0.048
SHOWN = 5


def read_reference(path):
    """Edge to the signal pins in their order, and each pin's edge and layer."""
    rows = []
    with open(path) as text:
        lines = [line for line in text if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["use"] == "signal":
            rows.append((row["edge"], int(row["order"]), row["pin"], row["layer"]))
    if not rows:
        raise Unreadable(f"no signal pins in {path}")
    order = {edge: [pin for _, _, pin, _ in sorted(r for r in rows if r[0] == edge)] for edge in EDGES}
    places = {pin: (edge, layer) for edge, _, pin, layer in rows}
    return order, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reference", default="flow/pins.csv", help="release 1.5's pin file")
    args = parser.parse_args()

    try:
        order, places = read_reference(args.reference)
        units, die, pins = read_pins(args.def_file)
    except (OSError, KeyError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL pin order: cannot read {args.def_file} or {args.reference}: {error}")
        return 1
    offset = round(TRACK_OFFSET_UM * units)
    pitch = round(TRACK_PITCH_UM * units)

    # Edge, layer and track of each signal pin
    faults = []
    found = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        name = pin["name"].replace("\\", "")
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, die)
        if edge is None:
            faults.append(f"pin {name} is off the die edge or on a corner")
            continue
        along = (rect[0] + rect[2] - 2 * die[0]) if edge in ("north", "south") else (rect[1] + rect[3] - 2 * die[1])
        if along % 2 or (along // 2 - offset) % pitch:
            faults.append(f"pin {name} at {along / 2 / units:.4f} um along the {edge} edge is off the {layer} tracks")
        if name not in places:
            faults.append(f"pin {name} is not a signal pin of release 1.5")
            continue
        if (edge, layer) != places[name]:
            faults.append(f"pin {name} is on the {edge} edge on {layer}, release 1.5 on the {places[name][0]} "
                          f"edge on {places[name][1]}")
        found[edge].append((along, name))
    missing = sorted(set(places) - {name for edge in EDGES for _, name in found[edge]})
    if missing:
        faults.append(f"signal pins of release 1.5 not on an edge: {len(missing)} ({' '.join(missing[:SHOWN])})")

    # Order along each edge, from its west or south end
    counts = []
    for edge in EDGES:
        layout = [name for _, name in sorted(found[edge])]
        if not layout and not order[edge]:
            continue
        counts.append(f"{edge} {len(layout)}")
        expected = [name for name in order[edge] if name in layout]
        placed = [name for name in layout if name in order[edge]]
        moved = [(index, have, want) for index, (have, want) in enumerate(zip(placed, expected), 1) if have != want]
        if moved:
            shown = "; ".join(f"place {index} holds {have}, release 1.5 {want}" for index, have, want in moved[:SHOWN])
            faults.append(f"{edge} edge: {len(moved)} pins out of release 1.5's order ({shown})")

    figure = (f"{sum(len(found[edge]) for edge in EDGES)} signal pins of {args.def_file} ({', '.join(counts)}) "
              f"against {args.reference}, tracks at {TRACK_OFFSET_UM} + n x {TRACK_PITCH_UM} um")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print(f"{'FAIL' if faults else 'PASS'} pin order: {figure}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

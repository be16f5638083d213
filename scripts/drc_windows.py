#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py
# Windows that the sign-off DRC draws have covered
# ----------------------------------------------------------------------

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

from base_digest import Unreadable, split_net, via_layers

WINDOW_UM = 10
M8 = (80, 0)
M9 = (90, 0)
WEST = range(0, 5)


# ======================================================================
# Die and window grid
# ======================================================================

def read_die(def_file):
    """The die of a DEF as (x0, y0, x1, y1) in um, from its header."""
    units = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    break
                return tuple(number / units for number in numbers)
            elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                break
    raise Unreadable(f"{def_file}: no units or die area in its header")


def grid_of(die):
    """Columns and rows of the draw: the die cut into equal windows of at most 10 um."""
    width, height = die[2] - die[0], die[3] - die[1]
    return math.ceil(round(width / WINDOW_UM, 6)), math.ceil(round(height / WINDOW_UM, 6))


def run_die(run, def_file):
    """The die that a draw was cut from: the sign-off's copy of the layout, else the DEF given."""
    path = os.path.join(run, "layout", "final.def")
    if not os.path.exists(path):
        if not def_file:
            raise ValueError(f"{run} holds no layout/final.def; give the layout's DEF with --def")
        path = def_file
    return read_die(path)


def window_of(path, die):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes[(info.layer, info.datatype)] = region.bbox().to_dtype(layout.dbu)

    # The M8 straps run east to west and the M9 straps north to south
    # across the die, and every window keeps them whole, so the M9 span
    # gives its column and the M8 span its row.
    if M8 not in boxes or M9 not in boxes:
        raise ValueError(f"{path} has no M8 or M9 strap to place it")
    columns, rows = grid_of(die)
    column = int((boxes[M9].center().x - die[0]) // ((die[2] - die[0]) / columns))
    row = int((boxes[M8].center().y - die[1]) // ((die[3] - die[1]) / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path} lies outside the die")
    return column, row


def draw_name(run):
    match = re.search(r"seed(\d+)/*$", run)
    return f"seed {match.group(1)}" if match else "default"


# ======================================================================
# Map of the draws
# ======================================================================

def write_map(args):
    covered = set()
    lines = []
    draws = []
    failed = False
    die = None
    for run in args.runs:
        try:
            with open(os.path.join(run, "report.json")) as text:
                check = json.load(text)["checks"]["drc"]
            windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if not windows:
                raise ValueError(f"no window in {run}/drc")
            cut = run_die(run, args.def_file)
            if die is not None and cut != die:
                raise ValueError(f"{run} was cut from a die of {cut[2] - cut[0]:.2f} x {cut[3] - cut[1]:.2f} um, "
                                 f"the runs before it from {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
            die = cut
            drawn = {window_of(path, die) for path in windows}
        except (OSError, KeyError, ValueError, Unreadable) as error:
            print(f"FAIL drc windows: {error}")
            return 1
        markers = check["figures"]["drc_violations"]["value"]
        failed |= check["status"] != "pass" or markers != 0
        new = drawn - covered
        covered |= drawn
        west = sum(1 for column, _ in covered if column in WEST)
        lines.append(f"{run}: {check['status']}, {markers} markers, {len(drawn)} windows, "
                     f"{len(new)} new, {len(covered)} covered, {west} of the west columns")
        draws.append((draw_name(run), sorted(drawn)))

    columns, rows = grid_of(die)
    width, height = die[2] - die[0], die[3] - die[1]
    missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in covered]
    with open(args.report, "w") as report:
        report.write(f"# DRC windows of {columns} x {rows} over the die of {width:.2f} x {height:.2f} um, "
                     f"{width / columns:.2f} x {height / rows:.2f} um each\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"covered {len(covered)} of {columns * rows}\n")
        report.write("unsampled (column, row from the south-west corner):\n")
        for row in range(rows):
            cells = [c for c, r in missing if r == row]
            if cells:
                report.write(f"  row {row:2d}: {' '.join(str(c) for c in cells)}\n")
        report.write("map, south row last (# drawn, . unsampled):\n")
        for row in reversed(range(rows)):
            report.write("  " + "".join("#" if (c, row) in covered else "." for c in range(columns)) + "\n")
        report.write("windows of each draw (column,row):\n")
        for name, drawn in draws:
            report.write(f"  {name}: {' '.join(f'{c},{r}' for c, r in drawn)}\n")
    print("\n".join(lines))
    print(f"{'FAIL' if failed else 'PASS'} drc windows: {len(covered)} of {columns * rows} covered by "
          f"{len(args.runs)} draws, {len(missing)} unsampled")
    return 1 if failed else 0


def read_map(path):
    """The grid, and draw name to its windows, from the map that write_map made."""
    draws = {}
    grid = None
    inside = False
    with open(path) as text:
        for line in text:
            size = re.match(r"# DRC windows of (\d+) x (\d+) ", line)
            if size:
                grid = (int(size.group(1)), int(size.group(2)))
            if line.startswith("windows of each draw"):
                inside = True
                continue
            if not inside:
                continue
            name, _, windows = line.strip().partition(":")
            try:
                draws[name] = {tuple(int(value) for value in window.split(",")) for window in windows.split()}
            except ValueError:
                raise Unreadable(f"{path}: unreadable draw line: {line.strip()}")
    if not draws:
        raise Unreadable(f"{path}: no windows of each draw")
    if grid is None:
        raise Unreadable(f"{path}: no grid line")
    return grid, draws


def reached_by(draws):
    seeds = defaultdict(list)
    for name, windows in draws.items():
        for window in windows:
            seeds[window].append(name)
    return seeds


def seed_order(name):
    return -1 if name == "default" else int(name.split()[-1])


# ======================================================================
# Windows of changed nets
# ======================================================================

def read_plan(path):
    nets = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["net"] and len(words) > 1:
                nets.append(words[1])
    return nets


def net_windows(def_file, names, platform):
    """Windows crossed by each named net's wiring in a routed DEF."""
    vias = via_layers(platform, def_file)
    wanted = {name.replace("\\", "") for name in names}
    units = None
    die = None
    windows = {}
    inside = False
    statement = None
    skipping = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "NETS":
                    inside = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if statement is None and not skipping:
                if words[0] == "-" and len(words) > 1 and words[1].replace("\\", "") in wanted:
                    statement = []
                else:
                    skipping = True
            if skipping:
                skipping = words[-1] != ";"
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if units is None or die is None or len(die) != 4:
                raise Unreadable(f"{def_file}: no units or die area before its nets")
            _, wiring = split_net(statement, vias)
            crossed = set()
            for _, _, box in wiring:
                if box:
                    crossed |= box_windows(box, die, grid_of([number / units for number in die]))
            windows[statement[1].replace("\\", "")] = crossed
            statement = None
    if not inside:
        raise Unreadable(f"{def_file}: no NETS section")
    return windows


def box_windows(box, die, grid):
    width = (die[2] - die[0]) / grid[0]
    height = (die[3] - die[1]) / grid[1]
    low_x, low_y, high_x, high_y = box
    columns = range(max(0, int((low_x - die[0]) // width)), min(grid[0] - 1, int((high_x - die[0]) // width)) + 1)
    rows = range(max(0, int((low_y - die[1]) // height)), min(grid[1] - 1, int((high_y - die[1]) // height)) + 1)
    return {(column, row) for column in columns for row in rows}


def show_nets(args):
    names = list(args.nets)
    if args.plan:
        names += read_plan(args.plan)
    if not names:
        print("FAIL drc windows: no net given or listed in the plan")
        return 1
    grid, draws = read_map(args.map)
    cut = grid_of(read_die(args.def_file))
    if grid != cut:
        print(f"FAIL drc windows: the die of {args.def_file} holds {cut[0]} x {cut[1]} windows, "
              f"the draws of {args.map} {grid[0]} x {grid[1]}")
        return 1
    seeds = reached_by(draws)
    windows = net_windows(args.def_file, names, args.platform)
    missing = [name for name in names if name.replace("\\", "") not in windows]
    if missing:
        print(f"FAIL drc windows: not routed in {args.def_file}: {' '.join(missing)}")
        return 1

    crossed = defaultdict(list)
    for name in names:
        for window in windows[name.replace("\\", "")]:
            crossed[window].append(name)
    unreached = []
    print(f"windows crossed by {len(names)} nets of {args.def_file}, against the draws of {args.map}")
    print(f"  {'window':8s} {'draws':30s} nets")
    for window in sorted(crossed):
        reached = sorted(seeds.get(window, []), key=seed_order)
        if not reached:
            unreached.append(window)
        text = ", ".join(reached) if reached else "none"
        print(f"  {window[0]:2d},{window[1]:<5d} {text:30s} {' '.join(sorted(crossed[window]))}")
    needed = set()
    for window in crossed:
        if seeds.get(window):
            needed.add(min(seeds[window], key=seed_order))
    print(f"{len(crossed)} windows crossed, {len(crossed) - len(unreached)} reached by a known draw, "
          f"{len(unreached)} by none: {' '.join(f'{c},{r}' for c, r in unreached) or '-'}")
    print(f"draws that cover every reached window: {', '.join(sorted(needed, key=seed_order)) or '-'}")
    return 0


def show_columns(args):
    low, _, high = args.columns.partition("-")
    columns = range(int(low), int(high or low) + 1)
    (_, rows), draws = read_map(args.map)
    seeds = reached_by(draws)
    table = []
    for row in reversed(range(rows)):
        cells = []
        for column in columns:
            reached = sorted(seeds.get((column, row), []), key=seed_order)
            cells.append(",".join("d" if name == "default" else name.split()[-1] for name in reached) or "-")
        table.append((row, cells))
    width = max(len(cell) for _, cells in table for cell in cells)
    print(f"draws reaching each window of columns {args.columns} (d the default draw, - none), against {args.map}")
    print("  column  " + " ".join(f"{column:<{width}d}" for column in columns))
    for row, cells in table:
        print(f"  row {row:2d}  " + " ".join(f"{cell:{width}s}" for cell in cells))
    unreached = sum(1 for _, cells in table for cell in cells if cell == "-")
    print(f"{len(columns) * rows - unreached} of {len(columns) * rows} windows reached, {unreached} by none")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="sign-off output folders of DRC draws")
    parser.add_argument("--report", help="map to write from the runs")
    parser.add_argument("--map", default="runs/drc_windows.txt", help="map to read")
    parser.add_argument("--def", dest="def_file",
                        help="routed DEF of a change; with runs, the layout drawn where a run holds no layout/final.def")
    parser.add_argument("--plan", help="the stage's plan.txt, whose 'net' lines name the changed nets")
    parser.add_argument("--nets", nargs="*", default=[])
    parser.add_argument("--columns", help="A-B: the draws that reach each window of these columns")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    try:
        if args.runs:
            if not args.report:
                parser.error("give --report with the runs")
            return write_map(args)
        if args.def_file:
            return show_nets(args)
        if args.columns:
            return show_columns(args)
    except (OSError, Unreadable, ValueError) as error:
        print(f"FAIL drc windows: {error}")
        return 1
    parser.error("give runs and --report, --def with --plan or --nets, or --columns")


if __name__ == "__main__":
    sys.exit(main())

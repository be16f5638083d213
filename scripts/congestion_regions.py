#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_regions.py
# Global-route overflow by layer and floorplan region
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from density_map import region_of, regions  # noqa: E402
from layout_reader import LayoutError, read_def, read_lef  # noqa: E402

LAYER_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
FIRST = re.compile(r"GRT-9038\] Overflow of the first routes: (\d+) tracks on (\d+) gcell edges")
TIGHTEST = re.compile(r"GRT-9011\] Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)% .*?; ([\d.]+)% of the die")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_log(path):
    text = path.read_text()
    start = text.rfind("Final congestion report")
    if start < 0:
        raise LayoutError(f"{path}: no final congestion report")
    layers = []
    for line in text[start:].splitlines()[1:]:
        match = LAYER_ROW.match(line.strip())
        if match:
            layers.append(match.groups())
            if match.group(1) == "Total":
                break
    if not layers or layers[-1][0] != "Total":
        raise LayoutError(f"{path}: the layer table has no Total row")
    first = FIRST.search(text)
    tightest = TIGHTEST.search(text)
    return layers, first, tightest


def read_report(path):
    """Congested gcells as (direction, x, y, overflow)."""
    gcells = []
    direction = None
    overflow = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            direction = "H" if "Horizontal" in line else "V" if "Vertical" in line else None
            if direction is None:
                raise LayoutError(f"{path}: unknown violation {line!r}")
            overflow = None
        elif line.startswith("comment:"):
            match = COMMENT.search(line)
            if not match:
                raise LayoutError(f"{path}: unreadable comment {line!r}")
            overflow = int(match.group(3))
        elif line.startswith("bbox"):
            match = BOX.search(line)
            if not match or direction is None or overflow is None:
                raise LayoutError(f"{path}: unreadable box {line!r}")
            x0, y0, x1, y1 = map(float, match.groups())
            gcells.append((direction, (x0 + x1) / 2, (y0 + y1) / 2, overflow))
        elif line and not line.startswith("srcs:"):
            raise LayoutError(f"{path}: unreadable line {line[:80]!r}")
    return gcells


def iteration(path):
    match = re.search(r"-(\d+)\.rpt$", path.name)
    return int(match.group(1)) if match else 10 ** 9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="placed DEF of the routed layout")
    parser.add_argument("--log", type=Path, required=True, help="log of the global route")
    parser.add_argument("--reports", type=Path, required=True, help="folder of congestion*.rpt")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    try:
        layers, first, tightest = read_log(args.log)
        masters = read_lef(args.lef)
        named = regions(read_def(args.def_file), masters)
        final_report = args.reports / "congestion.rpt"
        total_overflow = int(layers[-1][6])
        if total_overflow > 0 and not final_report.exists():
            raise LayoutError(f"overflow {total_overflow} but no {final_report}")
        reports = sorted(args.reports.glob("congestion-*.rpt"), key=iteration)
        if final_report.exists():
            reports.append(final_report)
        loaded = [(path, read_report(path)) for path in reports]
    except (LayoutError, OSError) as error:
        sys.exit(f"FAIL congestion: {error}")

    print("Overflow by layer after the last round (tracks)")
    print(f"{'layer':<6} {'resource':>9} {'demand':>9} {'usage':>7} {'max_h':>6} {'max_v':>6} {'total':>6}")
    for layer, resource, demand, usage, max_h, max_v, total in layers:
        print(f"{layer:<6} {int(resource):>9d} {int(demand):>9d} {float(usage):>6.2f}% {int(max_h):>6d} {int(max_v):>6d} {int(total):>6d}")
    if first:
        print(f"first routes, before the rounds that remove overflow: {first.group(1)} tracks on {first.group(2)} gcell edges")

    if tightest:
        x = (float(tightest.group(1)) + float(tightest.group(3))) / 2
        y = (float(tightest.group(2)) + float(tightest.group(4))) / 2
        print(f"tightest gcell ({x:.1f}, {y:.1f}) um in {named[region_of(x, y, named)][0]}: "
              f"{tightest.group(5)}% of what detailed routing can fill, {tightest.group(6)}% of the die over 100%")

    print()
    print("Overflowed gcell edges by region, each congestion report (round of the router, final last)")
    names = [name for name, _ in named]
    header = f"{'region':<24}" + "".join(f" {path.stem[len('congestion'):].lstrip('-') or 'final':>13}" for path, _ in loaded)
    print(header if loaded else f"{'region':<24} (no congestion report: no overflow in any reported round)")
    table = []
    for path, gcells in loaded:
        counts = defaultdict(lambda: [0, 0, 0])
        for direction, x, y, overflow in gcells:
            entry = counts[region_of(x, y, named)]
            entry[0 if direction == "H" else 1] += 1
            entry[2] += overflow
        table.append(counts)
    for index, name in enumerate(names):
        cells = "".join(f" {c[index][0]:>3d}H {c[index][1]:>3d}V {c[index][2]:>3d}" for c in table)
        print(f"{name:<24}{cells}")
    if loaded:
        print("(H and V: horizontal and vertical gcells over capacity; last figure: overflow tracks)")


if __name__ == "__main__":
    main()

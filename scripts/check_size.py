#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_size.py
# Placed utilization, cell count and area of a layout
# ----------------------------------------------------------------------

import argparse
import os
import sys

import outline
from check_floorplan import read_def, read_lef_sizes

NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL", "fakeram", "fakeregfile")


def bound(settings, key):
    value = settings.get(key, "")
    return float(value) if value else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--outline", required=True, help="the outline's settings, flow/outlines/NAME.toml")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    # Bounds of the outline
    settings = outline.load(args.outline)["vars"]
    outline_name = settings["outline"]
    utilization_limit = float(settings["placed_utilization_max_pct"]) / 100
    reference = int(settings["cells_reference"])
    spread = bound(settings, "cells_spread_pct")
    cells_max = bound(settings, "cells_max")
    area_max = bound(settings, "cell_area_max_um2")
    if spread is None and cells_max is None:
        sys.exit(f"FAIL size: {args.outline} bounds the cells by neither cells_spread_pct nor cells_max")

    lef_dir = os.path.join(args.platform, "lef")
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")])
    design = read_def(args.def_file)
    if not design["rows"] or not design["components"]:
        sys.exit(f"FAIL size: no rows or components in {args.def_file}")

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if unknown:
        sys.exit(f"FAIL size: no LEF size for {', '.join(unknown[:5])}")
    placed = [master for master, _ in design["components"].values() if not master.startswith(NOT_COUNTED)]
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if not master.startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    cells = len(placed)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in placed)
    change = cells / reference - 1

    # Bounds
    faults = []
    if utilization > utilization_limit:
        faults.append(f"utilization {utilization:.2%} over {utilization_limit:.0%}")
    if spread is not None and abs(change) > spread / 100:
        faults.append(f"{cells} cells, {change:+.2%} against {reference}, outside {spread:g}%")
    if cells_max is not None and cells > cells_max:
        faults.append(f"{cells} cells, over {cells_max:.0f}")
    if area_max is not None and cell_area > area_max:
        faults.append(f"cell area {cell_area:.1f} um2, over {area_max:.0f} um2")

    # Report
    cell_bound = f"within {spread:g}%" if spread is not None else f"at most {cells_max:.0f}"
    area_bound = f" (at most {area_max:.0f} um2)" if area_max is not None else ""
    figure = (f"{outline_name} outline, placed utilization {utilization:.2%} (at most {utilization_limit:.0%}), "
              f"{cells} cells without macros, taps, fill and decoupling, {change:+.2%} against {reference} "
              f"({cell_bound}), cell area {cell_area:.1f} um2{area_bound}")
    if faults:
        print(f"FAIL size: {figure}; " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS size: {figure}")


if __name__ == "__main__":
    main()

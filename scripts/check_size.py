#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_size.py
# Placed utilization and cell count of a layout
# ----------------------------------------------------------------------

import argparse
import os
import sys

from check_floorplan import read_def, read_lef_sizes

# Release 1.4's final layout by this script (run 40's clean build)
REFERENCE_CELLS = 89960
CELL_SPREAD = 0.03
UTILIZATION_LIMIT = 0.64

NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL", "fakeram", "fakeregfile")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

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
    change = cells / REFERENCE_CELLS - 1

    faults = []
    if utilization > UTILIZATION_LIMIT:
        faults.append(f"utilization {utilization:.2%} over {UTILIZATION_LIMIT:.0%}")
    if abs(change) > CELL_SPREAD:
        faults.append(f"{cells} cells, {change:+.2%} against release 1.4's {REFERENCE_CELLS}, outside {CELL_SPREAD:.0%}")

    figure = (f"placed utilization {utilization:.2%} (at most {UTILIZATION_LIMIT:.0%}), {cells} cells without macros, "
              f"taps, fill and decoupling, {change:+.2%} against release 1.4's {REFERENCE_CELLS} (within {CELL_SPREAD:.0%})")
    if faults:
        print(f"FAIL size: {figure}; " + "; ".join(faults))
        sys.exit(1)
    print(f"PASS size: {figure}")


if __name__ == "__main__":
    main()

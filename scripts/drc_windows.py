#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py
# Windows that the sign-off DRC draws have covered
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import sys

import klayout.db as kdb

COLUMNS = 25
ROWS = 20
DIE = (249.75, 199.80)
M8 = (80, 0)
M9 = (90, 0)


def window_of(path):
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
    column = int(boxes[M9].center().x // (DIE[0] / COLUMNS))
    row = int(boxes[M8].center().y // (DIE[1] / ROWS))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC draws")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    covered = set()
    lines = []
    failed = False
    for run in args.runs:
        try:
            with open(os.path.join(run, "report.json")) as text:
                check = json.load(text)["checks"]["drc"]
            windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if not windows:
                raise ValueError(f"no window in {run}/drc")
            drawn = {window_of(path) for path in windows}
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL drc windows: {error}")
            return 1
        markers = check["figures"]["drc_violations"]["value"]
        failed |= check["status"] != "pass" or markers != 0
        new = drawn - covered
        covered |= drawn
        lines.append(f"{run}: {check['status']}, {markers} markers, {len(drawn)} windows, "
                     f"{len(new)} new, {len(covered)} covered")

    missing = [(c, r) for r in range(ROWS) for c in range(COLUMNS) if (c, r) not in covered]
    with open(args.report, "w") as report:
        report.write(f"# DRC windows of {COLUMNS} x {ROWS} over the die, 10 um square\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"covered {len(covered)} of {COLUMNS * ROWS}\n")
        report.write("unsampled (column, row from the south-west corner):\n")
        for row in range(ROWS):
            cells = [c for c, r in missing if r == row]
            if cells:
                report.write(f"  row {row:2d}: {' '.join(str(c) for c in cells)}\n")
        report.write("map, south row last (# drawn, . unsampled):\n")
        for row in reversed(range(ROWS)):
            report.write("  " + "".join("#" if (c, row) in covered else "." for c in range(COLUMNS)) + "\n")
    print("\n".join(lines))
    print(f"{'FAIL' if failed else 'PASS'} drc windows: {len(covered)} of {COLUMNS * ROWS} covered by "
          f"{len(args.runs)} draws, {len(missing)} unsampled")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

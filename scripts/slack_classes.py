#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_classes.py
# Failing setup endpoints of a timing run by class
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# First match wins, so the port and gate classes go ahead of the units.
CLASSES = [
    ("NoC ports",                  lambda end, start, kind: kind == "output setup" and end.startswith(("m_axi_", "ctrl_phase"))
                                                            or start.startswith(("m_axi_", "ctrl_phase"))),
    ("register port and clk_ctrl", lambda end, start, kind: end.startswith(("s_axil_", "irq")) or start.startswith("s_axil_")
                                                            or end.startswith(("u_regs.", "u_clkrst.")) or start.startswith(("u_regs.", "u_clkrst."))),
    ("clock-gate enables",         lambda end, start, kind: re.search(r"/(ENA|SE)$", end) is not None),
    ("window select and lanes",    lambda end, start, kind: re.match(r"u_me\.(u_window|u_select|u_sad|g_window|u_lane)", end) is not None
                                                            or re.match(r"u_me\.(u_window|g_window)", start) is not None),
    ("estimator loop and vectors", lambda end, start, kind: end.startswith("u_me.")),
    ("other",                      lambda end, start, kind: True),
]


def classify(end, start, kind):
    for name, test in CLASSES:
        if test(end, start, kind):
            return name
    raise AssertionError(end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", type=Path, help="sta.tsv of one mode and corner")
    parser.add_argument("--paths", type=int, default=3, help="worst endpoints listed a class")
    args = parser.parse_args()

    rows = []
    for line in args.tsv.read_text().splitlines():
        field = line.split("\t")
        if field[0] != "slack" or field[1] != "max" or field[2] not in ("setup", "output setup"):
            continue
        if len(field) < 7:
            sys.exit(f"FAIL slack classes: unreadable row {line!r}")
        slack = float(field[4])
        if slack < 0:
            rows.append((slack, field[5], field[6], field[2]))
    if not any(line.startswith("slack\tmax\tsetup") for line in args.tsv.read_text().splitlines()):
        sys.exit(f"FAIL slack classes: no setup rows in {args.tsv}")

    classes = {name: [] for name, _ in CLASSES}
    for slack, end, start, kind in rows:
        classes[classify(end, start, kind)].append((slack, end, start))

    print(f"{'class':<28} {'endpoints':>9} {'worst_ps':>9} {'total_ps':>9}")
    for name, found in classes.items():
        worst = min((slack for slack, _, _ in found), default=0.0)
        total = sum(slack for slack, _, _ in found)
        print(f"{name:<28} {len(found):>9d} {worst * 1000:>9.1f} {total * 1000:>9.1f}")
    print(f"{'all':<28} {len(rows):>9d} {min((r[0] for r in rows), default=0.0) * 1000:>9.1f} {sum(r[0] for r in rows) * 1000:>9.1f}")

    print()
    for name, found in classes.items():
        for slack, end, start in sorted(found)[:args.paths]:
            print(f"{name:<28} {slack * 1000:>7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()

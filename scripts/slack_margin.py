#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_margin.py
# Setup endpoints by class under each slack margin
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slack_classes import CLASSES, classify  # noqa: E402

MARGINS_PS = (0, 10, 30, 50, 100)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", type=Path, help="timing rows in sign-off's sta.tsv form")
    args = parser.parse_args()

    rows = []
    for line in args.tsv.read_text().splitlines():
        field = line.split("\t")
        if field[:2] != ["slack", "max"] or field[2] not in ("setup", "output setup"):
            continue
        if len(field) < 7:
            sys.exit(f"FAIL slack margin: unreadable row {line!r}")
        rows.append((float(field[4]) * 1000, field[5], field[6], field[2]))
    if not rows:
        sys.exit(f"FAIL slack margin: no setup rows in {args.tsv}")

    found = {name: [] for name, _ in CLASSES}
    for slack, end, start, kind in rows:
        found[classify(end, start, kind)].append(slack)

    header = "".join(f" {'<' + str(margin) + 'ps':>8}" for margin in MARGINS_PS)
    print(f"{'class':<28} {'endpoints':>9} {'worst_ps':>9}{header}")
    for name, slacks in list(found.items()) + [("all", [row[0] for row in rows])]:
        counts = "".join(f" {sum(slack < margin for slack in slacks):>8d}" for margin in MARGINS_PS)
        worst = min(slacks) if slacks else 0.0
        print(f"{name:<28} {len(slacks):>9d} {worst:>9.1f}{counts}")


if __name__ == "__main__":
    main()

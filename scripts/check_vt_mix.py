#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt_mix.py
# Share of SLVT cells among placed instances
# ----------------------------------------------------------------------

import argparse
import re
import sys

SLVT_LIMIT = 0.35
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PLACEMENT = {"PLACED", "FIXED", "FIRM", "COVER"}


def read_components(path):
    components = []
    declared = None
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise ValueError(f"unreadable component: {' '.join(statement)}")
            status = next((w for w in statement if w in PLACEMENT), "UNPLACED")
            components.append((statement[2], status))
            statement = []
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{len(components)} components read, {declared} declared")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL vt mix: {error}")
        return 1

    # Placed standard cells by Vt
    logic = {"SL": 0, "L": 0, "R": 0}
    physical = {"SL": 0, "L": 0, "R": 0}
    unplaced = 0
    for master, status in components:
        match = CELL.search(master)
        if not match:
            continue
        if status == "UNPLACED":
            unplaced += 1
            continue
        counts = physical if master.startswith(PHYSICAL) else logic
        counts[match.group(1)] += 1

    # The share over logic cells is the binding figure, because taps and
    # fill, all LVT or RVT here, only dilute it.
    cells = sum(logic.values())
    everything = cells + sum(physical.values())
    if cells == 0:
        print(f"FAIL vt mix: no placed standard cell in {args.def_file}")
        return 1
    share = logic["SL"] / cells
    share_all = (logic["SL"] + physical["SL"]) / everything
    figure = (f"SLVT {logic['SL']} of {cells} placed logic cells ({share:.1%}), "
              f"LVT {logic['L']}, RVT {logic['R']}; "
              f"{share_all:.1%} of {everything} with taps, fill and decap; limit {SLVT_LIMIT:.0%}")
    if unplaced:
        figure += f"; {unplaced} unplaced cells left out"
    passed = share <= SLVT_LIMIT and share_all <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} vt mix: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

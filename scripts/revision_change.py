#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_change.py
# Metal-only change list for a new REVISION value
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys

from check_spares import REVISION, read_def


# ======================================================================
# Ties and their groups
# ======================================================================

def revision_ties(components, nets):
    ties = {}
    for name, (master, place) in components.items():
        if not name.startswith(REVISION):
            continue
        if not master.startswith(("TIEHI", "TIELO")) or place is None:
            raise ValueError(f"{name} is {master}, placed {place}")
        bit = int(re.search(r"g_bit\[(\d)\]", name).group(1))
        high = master.startswith("TIEHI")
        output = (name, "H" if high else "L")
        driven = [net for net, pins in nets.items() if output in pins]
        if len(driven) != 1:
            raise ValueError(f"{name} drives {len(driven)} nets")
        loads = [pin for pin in nets[driven[0]] if pin[0] != name]
        if not loads:
            raise ValueError(f"{name} drives nothing")
        ties[bit] = (name, high, place[1], place[2], driven[0], loads)
    if sorted(ties) != [0, 1, 2, 3]:
        raise ValueError(f"REVISION ties of bits {sorted(ties)}, 0 to 3 expected")
    return ties


# The group whose cells stand nearest to a tie, as own-spares finds it
def group_beside(components, x, y):
    best = None
    for name, (master, place) in components.items():
        match = re.match(r"(spare_g\d+)_", name)
        if not match or place is None:
            continue
        distance = math.hypot(place[1] - x, place[2] - y)
        if best is None or distance < best[0]:
            best = (distance, match.group(1))
    if best is None:
        raise ValueError("no spare group")
    return best[1]


# ======================================================================
# Change list
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--value", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        _, components, nets, _ = read_def(args.def_file, {})
        ties = revision_ties(components, nets)
    except (OSError, ValueError, IndexError) as error:
        print(f"revision change: {error}")
        return 1
    current = sum(high << bit for bit, (_, high, *_) in ties.items())
    if not 0 <= args.value <= 15 or args.value == current:
        print(f"revision change: the layout reads {current}, {args.value} asked")
        return 1

    # A bit that becomes 0 moves its loads to the low tie net of the group
    # beside its tie, and a bit that becomes 1 takes a spare TIEHI. The
    # tie cells stay where they are, and their nets lose every load.
    lines = []
    for bit, (name, high, x, y, net, loads) in sorted(ties.items()):
        wanted = (args.value >> bit) & 1
        if wanted == high:
            continue
        lines.append("")
        lines.append(f"# Bit {bit}, {int(high)} to {wanted}: {len(loads)} load{'s' if len(loads) != 1 else ''} of {net} from {name}")
        if wanted:
            target = f"revision_bit{bit}"
            lines.append(f"gate {target} TIEHI H={target}")
        else:
            target = f"{group_beside(components, x, y)}_lo"
        for inst, pin in loads:
            lines.append(f"connect {inst}/{pin} {target}")

    with open(args.output, "w") as output:
        output.write("# " + "-" * 70 + "\n# changes.eco\n")
        output.write(f"# Metal-only change: register map revision {args.value}\n")
        output.write("# " + "-" * 70 + "\n\n")
        output.write(f"# Written by scripts/revision_change.py from {args.def_file},\n")
        output.write(f"# whose ties read {current}. Names are those of that layout.\n")
        output.write("\n".join(lines) + "\n")
    print(f"revision change: {current} to {args.value} on {args.def_file}, "
          f"{sum(1 for line in lines if line.startswith('connect'))} pins moved, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

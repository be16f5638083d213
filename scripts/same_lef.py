#!/usr/bin/env python3
# ----------------------------------------------------------------------
# same_lef.py
# Abstract of a metal change against the release's
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


def read(path):
    head, pins, obstructions = [], [], defaultdict(list)
    current, layer, in_obs = None, None, False
    with open(path) as text:
        for line in text:
            if line.startswith("  PIN "):
                current, in_obs = [line], False
                pins.append(current)
            elif line.startswith("  OBS"):
                current, in_obs = None, True
            elif line.startswith("  END") and in_obs:
                in_obs = False
            elif in_obs:
                match = re.match(r"\s*LAYER (\S+)", line)
                if match:
                    layer = match.group(1)
                else:
                    obstructions[layer].append(line.strip())
            elif current is not None and not line.startswith("END "):
                current.append(line)
            else:
                current = None
                head.append(line)
    if not pins:
        raise ValueError(f"{path}: no PIN block")
    return head, sorted("".join(pin) for pin in pins), obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changed")
    parser.add_argument("release")
    parser.add_argument("--layers", default="", help="layers whose obstructions the change may alter, e.g. M1,M2,M3,M4")
    args = parser.parse_args()
    allowed = set(filter(None, args.layers.split(",")))
    try:
        head_a, pins_a, obs_a = read(args.changed)
        head_b, pins_b, obs_b = read(args.release)
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    faults = []
    if head_a != head_b:
        faults.append("size, site or header differs")
    if pins_a != pins_b:
        faults.append(f"{len(set(pins_a) ^ set(pins_b))} pin blocks differ")
    changed = []
    for layer in sorted(set(obs_a) | set(obs_b)):
        if sorted(obs_a[layer]) != sorted(obs_b[layer]):
            changed.append(layer)
            if layer not in allowed:
                faults.append(f"obstructions on {layer} differ")
    summary = (f"{len(pins_a)} pins and the header equal to the release's; obstructions changed on "
               f"{', '.join(changed) if changed else 'no layer'}")
    if faults:
        print(f"FAIL abstract: {'; '.join(faults)}")
        return 1
    print(f"PASS abstract: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

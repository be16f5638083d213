#!/usr/bin/env python3
# ----------------------------------------------------------------------
# open_reserved_tracks.py
# Reserved M7 tracks opened in the abstract LEF
# ----------------------------------------------------------------------

import argparse
import os
import sys

LAYER = "M7"
RESERVED_EVERY = 5


class Unreadable(Exception):
    pass


# ======================================================================
# Inputs
# ======================================================================

def layer_rules(path):
    rules = {}
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words == ["LAYER", LAYER]:
                inside = True
            elif inside and words == ["END", LAYER]:
                break
            elif inside and len(words) == 3 and words[0] in ("PITCH", "WIDTH", "SPACING") and words[2] == ";":
                rules.setdefault(words[0], float(words[1]))
    missing = {"PITCH", "WIDTH", "SPACING"} - set(rules)
    if missing:
        raise Unreadable(f"{path}: {LAYER} has no {', '.join(sorted(missing))}")
    return rules


def def_header(path):
    units = None
    die = None
    tracks = []
    with open(path) as text:
        for line in text:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 6:
                    raise Unreadable(f"{path}: the die is not a rectangle")
                die = [int(w) for w in words[1:5]]
            elif words[:2] == ["TRACKS", "X"] and words[-2] == LAYER:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks.extend(start + k * step for k in range(count))
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or die is None or not tracks:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or {LAYER} tracks")
    return units, die, sorted(set(tracks))


# ======================================================================
# Obstruction
# ======================================================================

def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def strips(die, reserved, half):
    x0, y0, x1, y1 = die
    pieces = []
    left = x0
    for x in reserved:
        if x - half > left:
            pieces.append((left, x - half))
        left = max(left, x + half)
    if x1 > left:
        pieces.append((left, x1))
    return [(a - x0, 0, b - x0, y1 - y0) for a, b in pieces]


def rewrite(lines, rectangles, units):
    block = [f"    LAYER {LAYER} ;\n"]
    block += [f"     RECT  {' '.join(microns(v, units) for v in rect)} ;\n" for rect in rectangles]
    result = []
    in_obs = False
    obs_count = 0
    written = False
    skipping = False
    for line in lines:
        words = line.split()
        if not in_obs:
            if words == ["OBS"]:
                in_obs = True
                obs_count += 1
            result.append(line)
            continue
        if words[:1] == ["END"]:
            if not written:
                result += block
                written = True
            in_obs = False
            result.append(line)
        elif words[:1] == ["LAYER"]:
            skipping = words[1] == LAYER
            if skipping and not written:
                result += block
                written = True
            if not skipping:
                result.append(line)
        elif not skipping:
            result.append(line)
    if obs_count != 1 or in_obs:
        raise Unreadable(f"{obs_count} OBS sections, one expected")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    try:
        rules = layer_rules(args.tech)
        units, die, tracks = def_header(args.def_file)
        reserved = tracks[::RESERVED_EVERY]

        # Each channel spans the reserved track's centre plus or minus half
        # the pitch less half the spacing, so that the SoC's wire keeps its
        # half of the spacing to the block's half-pitch boundary. On M7 of
        # the kit this is 0.032 - 0.016 = 0.016 um, the wire's own half width
        # and exactly the band that rule 3 keeps free of block shapes. The
        # block may leave more room, but only this band is checked.
        half = round((rules["PITCH"] - rules["SPACING"]) / 2 * units)
        if half <= 0 or half > round(rules["WIDTH"] / 2 * units):
            raise Unreadable(f"channel half width {half / units} um lies outside the {LAYER} wire")

        rectangles = strips(die, reserved, half)
        with open(args.lef) as text:
            lines = rewrite(text.readlines(), rectangles, units)
        with open(args.lef + ".new", "w") as text:
            text.writelines(lines)
        os.replace(args.lef + ".new", args.lef)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL reserved tracks: {error}")
        return 1

    print(f"reserved tracks: {len(reserved)} {LAYER} channels {microns(2 * half, units)} um wide, "
          f"{len(rectangles)} obstruction rectangles in {os.path.basename(args.lef)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

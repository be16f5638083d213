#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_wire.py
# Copy of a final layout with one wire moved
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

import klayout.db as kdb

SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED) )(M\d+) \( (\d+) (\d+) \) \( \* (\d+) \)\s*(;?)\s*$")


def track_step(path, layer):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["TRACKS", "X"] and layer in words[words.index("LAYER") + 1:]:
                return int(words[words.index("STEP") + 1])
            if words[:1] == ["COMPONENTS"]:
                break
    raise SystemExit(f"move wire: no vertical tracks of {layer} in {path}")


def move_in_def(source, target, prefix, layer, step):
    """Moves the longest vertical segment of the first net named PREFIX*
    that has one on the layer, by one track east."""
    lines = open(source).readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    net, best = None, None
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            if best:
                break
            net = line.split()[1] if line.split()[1].startswith(prefix) else None
            continue
        match = SEGMENT.match(line)
        if net and match and match.group(2) == layer:
            length = abs(int(match.group(5)) - int(match.group(4)))
            if best is None or length > best[1]:
                best = (index, length, match)
    if not best:
        raise SystemExit(f"move wire: no net {prefix}* with a vertical {layer} segment")

    index, _, match = best
    x, low, high = int(match.group(3)), int(match.group(4)), int(match.group(5))
    lines[index] = f"{match.group(1)}{layer} ( {x + step} {low} ) ( * {high} ){' ;' if match.group(6) else ''}\n"
    with open(target, "w") as output:
        output.writelines(lines)
    return net, x, low, high


def move_in_gds(source, target, layer_number, x, low, high, step, units):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)
    ends = {kdb.Point(round(x * scale), round(low * scale)), kdb.Point(round(x * scale), round(high * scale))}
    shapes = top.shapes(layout.layer(layer_number, 0))
    found = [shape for shape in shapes.each() if shape.is_path() and set(shape.path.each_point()) == ends]
    if len(found) != 1:
        raise SystemExit(f"move wire: {len(found)} GDS paths on {layer_number}/0 match the DEF segment")
    found[0].transform(kdb.Trans(round(step * scale), 0))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="folder with hdr_recon.def and hdr_recon.gds")
    parser.add_argument("--output", required=True)
    parser.add_argument("--net-prefix", default="u_regs.")
    parser.add_argument("--layer", default="M3")
    parser.add_argument("--gds-layer", type=int, default=30)
    args = parser.parse_args()

    same = os.path.join(args.output, "same")
    moved = os.path.join(args.output, "moved")
    for folder in (same, moved):
        os.makedirs(folder, exist_ok=True)
    definition = os.path.join(args.final, "hdr_recon.def")
    gds = os.path.join(args.final, "hdr_recon.gds")
    for path in (definition, gds):
        shutil.copyfile(path, os.path.join(same, os.path.basename(path)))

    units = next(int(line.split()[3]) for line in open(definition) if line.startswith("UNITS DISTANCE MICRONS"))
    step = track_step(definition, args.layer)
    net, x, low, high = move_in_def(definition, os.path.join(moved, "hdr_recon.def"), args.net_prefix, args.layer, step)
    move_in_gds(gds, os.path.join(moved, "hdr_recon.gds"), args.gds_layer, x, low, high, step, units)
    print(f"move wire: net {net}, {args.layer} ({x / units:.3f}, {low / units:.3f}) to "
          f"({x / units:.3f}, {high / units:.3f}) moved east by one track ({step / units:.3f} um) in {moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# density_map.py
# Standard-cell density by floorplan region and bin
# ----------------------------------------------------------------------

import argparse
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import LayoutError, read_def, read_lef  # noqa: E402

BUFFER_MACRO = "fakeram_256x64"
VECTOR_MACRO = "fakeram_256x128"
WINDOW_MACRO = "fakeregfile_128x64"
SKIPPED = ("FILLER", "DECAP")

# ======================================================================
# Regions from the macro places
# ======================================================================


def macro_boxes(layout, masters, master_name):
    boxes = []
    scale = layout.units
    for component in layout.components:
        if component.master != master_name:
            continue
        size = masters[master_name]
        width, height = size.width, size.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = component.x / scale
        y0 = component.y / scale
        boxes.append((x0, y0, x0 + width, y0 + height))
    return sorted(boxes)


def span(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def gaps(boxes, y0, y1, tolerance=0.01):
    """Open x ranges between the macros of one row, as boxes."""
    found = []
    for left, right in zip(boxes, boxes[1:]):
        if right[0] - left[2] > tolerance:
            found.append((left[2], y0, right[0], y1))
    return found


def regions(layout, masters):
    """Named regions of the floorplan, each a list of boxes in um; the first to hold a point owns it."""
    counts = {name: 0 for name in (BUFFER_MACRO, VECTOR_MACRO, WINDOW_MACRO)}
    for component in layout.components:
        if component.master in counts:
            counts[component.master] += 1
    expected = {BUFFER_MACRO: 8, VECTOR_MACRO: 5, WINDOW_MACRO: 8}
    if counts != expected:
        raise LayoutError(f"macro counts {counts}, expected {expected}")

    scale = layout.units
    row_boxes = [(row[1] / scale, row[2] / scale) for row in layout.rows]
    core = (min(x for x, _ in row_boxes), min(y for _, y in row_boxes),
            layout.die[2] / scale - min(x for x, _ in row_boxes), layout.die[3] / scale - min(y for _, y in row_boxes))

    buffers = macro_boxes(layout, masters, BUFFER_MACRO)
    vectors = macro_boxes(layout, masters, VECTOR_MACRO)
    windows = macro_boxes(layout, masters, WINDOW_MACRO)
    bx0, by0, bx1, by1 = span(buffers)
    vx0, vy0, vx1, vy1 = span(vectors)
    wx0, wy0, wx1, wy1 = span(windows)
    cx0, cy0, cx1, cy1 = core

    # Window columns: macros sorted by x, one box per column
    columns = {}
    for box in windows:
        column = columns.setdefault(round(box[0], 3), list(box))
        column[1] = min(column[1], box[1])
        column[3] = max(column[3], box[3])
    columns = sorted(tuple(column) for column in columns.values())

    return [
        ("north band",               [(cx0, by1, cx1, cy1)]),
        ("buffer channels",          gaps(buffers, by0, by1)),
        ("west of buffer row",       [(cx0, by0, bx0, by1)]),
        ("above window cluster",     [(cx0, wy1, wx1, by0)]),
        ("buffer-vector band",       [(wx1, vy1, cx1, by0)]),
        ("vector channels",          gaps(vectors, vy0, vy1)),
        ("window-vector gap",        [(wx1, cy0, vx0, vy1)]),
        ("window channels",          gaps(columns, wy0, wy1)),
        ("south-west clock corner",  [(cx0, cy0, wx1, wy0)]),
        ("over buffer macros",       buffers),
        ("over vector macros",       vectors),
        ("over window macros",       windows),
        ("remainder",                [(cx0, cy0, cx1, cy1)]),
    ]


def region_of(point_x, point_y, named):
    for index, (_, boxes) in enumerate(named):
        for x0, y0, x1, y1 in boxes:
            if x0 <= point_x < x1 and y0 <= point_y < y1:
                return index
    return len(named) - 1


# ======================================================================
# Sites and cells
# ======================================================================


def row_segments(layout, masters):
    """Rows as (x0, x1, y0, y1) in um."""
    scale = layout.units
    segments = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in layout.rows:
        site_height = 0.27
        length = count_x * step_x / scale
        segments.append((x / scale, x / scale + length, y / scale, y / scale + site_height))
    return segments


def placed_cells(layout, masters):
    scale = layout.units
    cells = []
    for component in layout.components:
        if component.master.startswith(SKIPPED):
            continue
        master = masters.get(component.master)
        if master is None:
            raise LayoutError(f"{component.master} has no LEF size")
        if master.kind.startswith("BLOCK"):
            continue
        if not component.status:
            raise LayoutError(f"{component.name} is not placed")
        x = component.x / scale + master.width / 2
        y = component.y / scale + master.height / 2
        cells.append((x, y, master.area))
    if not cells:
        raise LayoutError("no placed standard cells")
    return cells


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


# ======================================================================
# Heat map picture
# ======================================================================


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(density):
    # Blue at 0%, green at 50%, yellow at 75%, red at 100% and above
    stops = [(0.0, (40, 60, 160)), (0.5, (40, 170, 80)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
    density = min(max(density, 0.0), 1.0)
    for (d0, c0), (d1, c1) in zip(stops, stops[1:]):
        if density <= d1:
            t = (density - d0) / (d1 - d0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


# ======================================================================
# Main
# ======================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="placed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--bin", type=float, default=10.0, help="bin of the text map, um")
    parser.add_argument("--png", type=Path, help="heat map picture")
    parser.add_argument("--png-bin", type=float, default=2.0, help="bin of the picture, um")
    parser.add_argument("--tsv", type=Path, help="region table written as TSV")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        named = regions(layout, masters)
        cells = placed_cells(layout, masters)
    except (LayoutError, OSError, KeyError) as error:
        sys.exit(f"FAIL density map: {error}")
    segments = row_segments(layout, masters)

    # Site area of each region, row by row
    site_area = defaultdict(float)
    region_area = defaultdict(float)
    owner_boxes = []
    for index, (_, boxes) in enumerate(named):
        for box in boxes:
            owner_boxes.append((index, box))
    for x0, x1, y0, y1 in segments:
        middle = (y0 + y1) / 2
        # Walk the row through the owners in order, so that the first owner keeps a span.
        free = [(x0, x1)]
        for index, (bx0, by0, bx1, by1) in owner_boxes:
            if not by0 <= middle < by1:
                continue
            left = []
            for a, b in free:
                taken = overlap(a, b, bx0, bx1)
                if taken > 0:
                    site_area[index] += taken * (y1 - y0)
                    if a < bx0:
                        left.append((a, bx0))
                    if b > bx1:
                        left.append((bx1, b))
                else:
                    left.append((a, b))
            free = left
    for index, (_, boxes) in enumerate(named):
        for box in boxes:
            region_area[index] += max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])
    # The remainder's area is what the regions before it leave of the core.
    remainder = len(named) - 1
    region_area[remainder] -= sum(region_area[index] for index in range(remainder))

    cell_area = defaultdict(float)
    cell_count = defaultdict(int)
    for x, y, area in cells:
        index = region_of(x, y, named)
        cell_area[index] += area
        cell_count[index] += 1

    lines = [f"{'region':<24} {'area_um2':>9} {'sites_um2':>9} {'cells_um2':>9} {'density':>8} {'cells':>7}"]
    rows = []
    for index, (name, _) in enumerate(named):
        sites = site_area[index]
        density = 100 * cell_area[index] / sites if sites else 0.0
        rows.append((name, region_area[index], sites, cell_area[index], density, cell_count[index]))
        lines.append(f"{name:<24} {region_area[index]:>9.1f} {sites:>9.1f} {cell_area[index]:>9.1f} "
                     f"{density:>7.1f}% {cell_count[index]:>7d}")
    total_sites = sum(site_area.values())
    total_cells = sum(cell_area.values())
    lines.append(f"{'core':<24} {sum(region_area.values()):>9.1f} {total_sites:>9.1f} {total_cells:>9.1f} "
                 f"{100 * total_cells / total_sites:>7.1f}% {len(cells):>7d}")

    # Region boxes, for the record
    lines.append("")
    for name, boxes in named[:-4]:
        text = "  ".join(f"({b[0]:.2f},{b[1]:.2f})-({b[2]:.2f},{b[3]:.2f})" for b in boxes)
        lines.append(f"{name:<24} {text}")

    # Text map: density in tens of percent, '#' at 100% or more, '.' no sites
    scale = layout.units
    die_x, die_y = layout.die[2] / scale, layout.die[3] / scale

    def binned(step):
        columns = int(numpy.ceil(die_x / step))
        lines_y = int(numpy.ceil(die_y / step))
        sites = numpy.zeros((lines_y, columns))
        used = numpy.zeros((lines_y, columns))
        for x0, x1, y0, y1 in segments:
            row = min(int(((y0 + y1) / 2) / step), lines_y - 1)
            first = int(x0 / step)
            last = min(int(x1 / step), columns - 1)
            for column in range(first, last + 1):
                sites[row, column] += overlap(x0, x1, column * step, (column + 1) * step) * (y1 - y0)
        for x, y, area in cells:
            used[min(int(y / step), lines_y - 1), min(int(x / step), columns - 1)] += area
        return sites, used

    sites, used = binned(args.bin)
    lines.append("")
    lines.append(f"Density by {args.bin:g} um bin, north at the top: 0-9 tens of percent, # 100% or more, "
                 "M no sites (macro), . under a tenth of a bin of sites")
    bin_area = args.bin * args.bin
    for row in range(sites.shape[0] - 1, -1, -1):
        text = []
        for column in range(sites.shape[1]):
            if sites[row, column] < 0.1 * bin_area:
                text.append("M" if sites[row, column] == 0 else ".")
                continue
            density = used[row, column] / sites[row, column]
            text.append("#" if density >= 1.0 else str(int(density * 10)))
        lines.append(f"{row * args.bin:6.0f} {''.join(text)}")
    dense = (sites > 0.5 * bin_area) & (used > 0.9 * sites)
    lines.append(f"bins over 90%: {int(dense.sum())} of {int((sites > 0.5 * bin_area).sum())} with half a bin of sites or more")

    print("\n".join(lines))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("region\tarea_um2\tsites_um2\tcells_um2\tdensity_pct\tcells\n")
            for name, area, site, cell, density, count in rows:
                out.write(f"{name}\t{area:.2f}\t{site:.2f}\t{cell:.2f}\t{density:.2f}\t{count}\n")

    if args.png:
        sites, used = binned(args.png_bin)
        zoom = max(1, int(round(4 * args.png_bin / 2)))
        picture = numpy.zeros((sites.shape[0], sites.shape[1], 3))
        for row in range(sites.shape[0]):
            for column in range(sites.shape[1]):
                if sites[row, column] < 0.05 * args.png_bin ** 2:
                    picture[row, column] = (90, 90, 90)
                else:
                    picture[row, column] = colour(used[row, column] / sites[row, column])
        picture = numpy.flipud(picture).repeat(zoom, axis=0).repeat(zoom, axis=1)
        write_png(args.png, picture)
        print(f"picture {args.png}")


if __name__ == "__main__":
    main()

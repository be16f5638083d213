#!/usr/bin/env python3
# ----------------------------------------------------------------------
# area_table.py
# Placed cell area of a layout by kind
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import LayoutError, read_def, read_lef, read_netlist_masters  # noqa: E402

# ======================================================================
# Name patterns of the layout stages
# ======================================================================

# Left out of the table: fill and decap (finish.tcl) and the macros.
SKIPPED = re.compile(r"^(FILLER|DECAP)")

# Clock tree builder (cts.tcl)
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|cts_|delaybuf)")

# Repair of placement, clock tree, route and ECO, by the name that each
# repair gives its cells
REPAIR = [
    ("port buffers",          re.compile(r"^(input|output)\d+$")),
    ("rebuffer",              re.compile(r"^rebuffer\d+$")),
    ("load slew buffers",     re.compile(r"^load_slew\d+$")),
    ("wire, fanout, cap",     re.compile(r"^(wire|fanout|max_cap|max_length|split|gain|buffer)\d+$")),
    ("rebuilt logic",         re.compile(r"^(remap|clone)\d+$")),
]
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
TAP = re.compile(r"^TAPCELL")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
TIE = re.compile(r"^TIE(HI|LO)")

# A synthesis flop and its scan twin (scan_swap.tcl)
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_[A-Z]+)$")

# Share of the placed area above which the other row fails
OTHER_LIMIT = 0.005


def scan_twin(master):
    match = SCAN_TWIN.match(master)
    return f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" if match else None


def classify(component, synthesis, clock_instances):
    name = component.name
    master = component.master
    if TAP.match(master):
        return "taps"
    if SPARE.match(name):
        return "spares"
    if name in synthesis:
        original = synthesis[name]
        if master.startswith("ICG"):
            return "clock gates"
        if master == original:
            return "logic from synthesis"
        if master == scan_twin(original):
            return "scan flops"
        return "resized synthesis cells"
    if HOLD.match(name):
        return "hold buffers"
    if CLOCK_TREE.match(name):
        return "clock-tree buffers"
    if name in clock_instances and BUFFER.match(master):
        return "clock-tree buffers"
    for label, pattern in REPAIR:
        if pattern.match(name):
            return f"repair: {label}"
    # Tie copies from repair keep their tie's or load's name with a count.
    if TIE.match(master) and re.search(r"_\d+$", name):
        return "repair: tie copies"
    return "other"


ROWS = ["logic from synthesis", "scan flops", "resized synthesis cells", "clock gates", "clock-tree buffers"] \
    + [f"repair: {label}" for label, _ in REPAIR] + ["repair: tie copies", "hold buffers", "spares", "taps", "other"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="placed or final DEF")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--signoff-area", type=float, help="sign-off's cell_area_um2 to compare against")
    parser.add_argument("--tsv", type=Path, help="table written as TSV")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_file, clock_nets=True)
        synthesis = read_netlist_masters(args.netlist)
    except (LayoutError, OSError) as error:
        sys.exit(f"FAIL area table: {error}")

    def area(master):
        if master not in masters:
            sys.exit(f"FAIL area table: {master} has no LEF size")
        return masters[master].area

    # Placed cells by kind
    cells = Counter()
    areas = defaultdict(float)
    skipped = Counter()
    skipped_area = defaultdict(float)
    others = []
    scan_added = 0.0
    scan_count = 0
    resize_delta = 0.0
    resize_up = resize_down = 0
    gate_delta = 0.0
    placed_names = set()
    for component in layout.components:
        if not component.status:
            sys.exit(f"FAIL area table: {component.name} is not placed")
        kind = masters.get(component.master)
        if SKIPPED.match(component.master):
            skipped["fill and decap"] += 1
            skipped_area["fill and decap"] += area(component.master)
            continue
        if kind and kind.kind.startswith("BLOCK"):
            skipped["macros"] += 1
            skipped_area["macros"] += area(component.master)
            continue
        placed_names.add(component.name)
        row = classify(component, synthesis, layout.clock_instances)
        cells[row] += 1
        areas[row] += area(component.master)
        if row == "other":
            others.append(component)

        original = synthesis.get(component.name)
        if original is None or row in ("taps", "spares"):
            continue
        twin = scan_twin(original)
        if twin:
            scan_added += area(twin) - area(original)
            scan_count += 1
            base = twin
        else:
            base = original
        if row == "clock gates":
            gate_delta += area(component.master) - area(base)
        elif component.master != base:
            delta = area(component.master) - area(base)
            resize_delta += delta
            resize_up += delta > 0
            resize_down += delta < 0

    total_cells = sum(cells.values())
    total_area = sum(areas.values())
    if total_cells == 0:
        sys.exit(f"FAIL area table: no placed standard cells in {args.def_file}")

    # Synthesis cells that repair removed or rebuilt
    removed = [name for name, master in synthesis.items()
               if name not in placed_names and master in masters and not masters[master].kind.startswith("BLOCK")]
    removed_area = sum(area(synthesis[name]) for name in removed)
    synthesis_area = sum(area(master) for master in synthesis.values()
                         if master in masters and not masters[master].kind.startswith("BLOCK"))
    unknown = sorted({master for master in synthesis.values() if master not in masters})
    if unknown:
        sys.exit(f"FAIL area table: synthesis masters without LEF size: {' '.join(unknown[:5])}")

    # Table
    lines = []
    lines.append(f"{'kind':<28} {'cells':>8} {'um2':>10} {'share':>7}")
    for row in ROWS:
        lines.append(f"{row:<28} {cells[row]:>8,d} {areas[row]:>10.1f} {100 * areas[row] / total_area:>6.2f}%")
    lines.append(f"{'total placed':<28} {total_cells:>8,d} {total_area:>10.1f} {100.0:>6.2f}%")
    taps = areas["taps"]
    lines.append(f"{'total without taps':<28} {total_cells - cells['taps']:>8,d} {total_area - taps:>10.1f}")
    lines.append("")
    lines.append("Within the rows above")
    lines.append(f"{'  scan swap (SDF - DFF)':<28} {scan_count:>8,d} {scan_added:>10.1f}   of the scan and resized flops")
    lines.append(f"{'  clock gate swap':<28} {cells['clock gates']:>8,d} {gate_delta:>10.1f}   gates against their synthesis master")
    lines.append(f"{'  resize delta':<28} {resize_up + resize_down:>8,d} {resize_delta:>10.1f}   "
                 f"{resize_up} up, {resize_down} down, against synthesis (scan twin for flops)")
    lines.append(f"{'  synthesis cells removed':<28} {len(removed):>8,d} {-removed_area:>10.1f}   by repair")
    for label in sorted(skipped):
        lines.append(f"{'  not counted: ' + label:<28} {skipped[label]:>8,d} {skipped_area[label]:>10.1f}")
    lines.append("")

    # Closure: synthesis area plus every change gives the placed area.
    added_rows = [row for row in ROWS if row not in ("logic from synthesis", "scan flops", "resized synthesis cells",
                                                     "clock gates", "taps")]
    added = sum(areas[row] for row in added_rows)
    kept_synthesis = synthesis_area - removed_area
    closure = kept_synthesis + scan_added + gate_delta + resize_delta + added
    lines.append(f"synthesis {synthesis_area:.1f} um2 - removed {removed_area:.1f} + scan swap {scan_added:.1f} "
                 f"+ gate swap {gate_delta:.1f} + resize {resize_delta:.1f} + added cells {added:.1f} "
                 f"= {closure:.1f} um2 (placed without taps {total_area - taps:.1f})")
    if abs(closure - (total_area - taps)) > 0.05:
        lines.append("FAIL area table: the changes do not add up to the placed area")
    if args.signoff_area is not None:
        lines.append(f"sign-off cell_area_um2 {args.signoff_area:.1f}: placed without taps differs by "
                     f"{total_area - taps - args.signoff_area:+.1f} um2")

    if others:
        lines.append("")
        lines.append("Other cells")
        for component in sorted(others, key=lambda c: c.name)[:50]:
            lines.append(f"  {component.name} {component.master}")
        if len(others) > 50:
            lines.append(f"  ... {len(others) - 50} more")

    print("\n".join(lines))
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("kind\tcells\tum2\n")
            for row in ROWS:
                out.write(f"{row}\t{cells[row]}\t{areas[row]:.3f}\n")
            out.write(f"total\t{total_cells}\t{total_area:.3f}\n")

    status = 0
    if any(line.startswith("FAIL") for line in lines):
        status = 1
    if areas["other"] > OTHER_LIMIT * total_area:
        print(f"FAIL area table: other cells hold {areas['other']:.1f} um2, over {OTHER_LIMIT:.1%} of the placed area")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------
# gds_merge.py
# Routed DEF and the kit's cell layouts into one GDS
# ----------------------------------------------------------------------


import os
import sys

import pya

# ======================================================================
# Reader settings
# ======================================================================

# The technology file's layer map is kept, but its LEF list names paths
# relative to the flow's folder, which would drop every via here: the
# LEFs are given again by absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
)]
lefdef.macro_resolution_mode = 1

# ======================================================================
# Routed block
# ======================================================================

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in {def_file}")

# Cell views from LEF are cleared so that the kit's layouts replace them;
# vias stay as the reader built them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ======================================================================
# Cell layouts
# ======================================================================

gds_dir = os.path.join(platform, "gds")
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds",
             "asap7sc7p5t_28_R_220121a.gds"):
    layout.read(os.path.join(gds_dir, name))

# The macros have no layout in the kit and stay as empty cells, which
# the checks treat as black boxes. Any other empty cell is an error.
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(("fakeram", "fakeregfile")):
        empty.append(cell.name)
if empty:
    sys.exit("gds_merge: no layout for " + " ".join(sorted(empty)))

# ======================================================================
# Output
# ======================================================================

# Only the block's own tree is written, not the unused cells of the kit.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
output.write(gds_file)
print(f"gds_merge: wrote {gds_file} with {output.cells()} cells")

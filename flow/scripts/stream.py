import os
import sys

import pya

# LEF PATHS
# KLayout takes a relative LEF path from the DEF's folder and skips a file that
# it can't find. A block without its LEF then has no size, and a flipped one
# lands a block's height below its place, so every path must be absolute and
# present.
for path in lef_files.split():
    if not os.path.isabs(path) or not os.path.isfile(path):
        print(f"{path}: not an absolute path to a file")
        sys.exit(1)

# READ THE DEF
# The layer map comes from the kit's technology file, the LEF files from the
# flow, by their full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# Each cell that the DEF places loses the outline made from its LEF and takes
# its layout from the GDS files. The DEF's vias keep theirs. A partition's GDS
# holds the kit's cells again, so a later file overwrites a cell rather than
# adding its shapes twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout_options = pya.LoadLayoutOptions()
layout_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layout_files.split():
    layout.read(path, layout_options)

# ONE TREE
# Only the design's own tree is written, so that cells of the kit's files
# that the design does not place stay out.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

allowed_empty = set(empty_cells.split())
missing = [cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name not in allowed_empty]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

streamed.write(gds_file)
print(f"{gds_file}: {streamed.cells()} cells")

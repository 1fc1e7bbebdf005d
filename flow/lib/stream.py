# GDS of a finished block: the DEF's wires with the layouts of the kit's
# cells, the SRAMs and any hardened partition merged in.
# Run as: klayout -zz -r stream.py -rd design=NAME -rd def_file=DEF
#   -rd lef_files="..." -rd gds_files="..." -rd tech_file=LYT -rd layer_map=MAP -rd out_file=GDS
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
# LEF paths are given whole, because a .lyt counts them from the DEF's folder
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.map_file = layer_map
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells from LEF hold only pins and obstructions: empty them, and let the GDS
# files fill them. A cell that a partition's GDS brings again is skipped, so
# no shape is drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, merge_options)

# KLayout places a mirrored or rotated hardened partition at its DEF point
# without shifting it by the partition's size. Each instance of a macro that
# sits at its DEF point but does not start there is moved back onto it.
placed = set()
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*- \S+ (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match and not match.group(1).startswith("sg13g2_"):
            placed.add((match.group(1), int(match.group(2)), int(match.group(3))))
scale = round(1 / layout.dbu / 1000)
for instance in list(top.each_inst()):
    name = instance.cell.name
    where = instance.trans.disp
    box = instance.bbox()
    turned = instance.trans.rot != 0 or instance.trans.is_mirror()
    if turned and (name, where.x * scale, where.y * scale) in placed \
            and (box.left, box.bottom) != (where.x, where.y):
        instance.transform(pya.Trans(where.x - box.left, where.y - box.bottom))
        print(f"Stream: {name} at {where} moved onto its DEF point")

# A cell that no GDS file filled is still a ghost. Some of the SRAM's own
# leaf cells are empty in the kit's GDS, so emptiness alone is no error.
missing = [layout.cell(index).name for index in layout.cell(design).called_cells()
           if layout.cell(index).ghost_cell]
for name in missing:
    print(f"Error: cell {name} has no layout")

# Only the design's tree is kept
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))
result.write(out_file)
print(f"Stream: {result.cells()} cells written to {out_file}")
sys.exit(1 if missing else 0)

# ============================================================================
# stream_gds.py
# Stream a final DEF to GDS with cell layouts
# ============================================================================
# klayout -zz -r flow/stream_gds.py -rd design=NAME -rd def_file=FILE -rd out=FILE
#     -rd tech=LYT -rd lefs="FILES" -rd cells="FILES" -rd blocks="FILES"

import sys

import pya

technology = pya.Technology()
technology.load(tech)
layout_options = technology.load_layout_options
layout_options.lefdef_config.lef_files = lefs.split()
layout_options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, layout_options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The DEF reader draws each cell from its LEF. Those abstracts are cleared
# and the library's layouts read in their place. Via cells stay, since the
# DEF defines them. The SRAMs have no layout and stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# A partition's GDS carries its own copies of the library cells and vias.
# They replace the cells of the same name, which hold the same shapes.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
errors = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() \
            and not cell.name.startswith("fakeram"):
        print(f"No layout for cell {cell.name}")
        errors += 1

layout.write(out)
print(f"Wrote {out}: {sum(1 for _ in layout.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)

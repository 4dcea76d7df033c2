# Stand-in GDS of the tile: its placed cells from a DEF, with the cells' own layouts
#
# Run as: klayout -zz -r tile_gds.py -rd input_def=TILE.def -rd output=OUT.gds -rd lefs="TECH.lef CELLS.lef ..."
#   -rd gds="CELLS.gds ..."
# The layer map is the platform's KLayout technology.

import os
import pya

technology = pya.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_def, options)
top = layout.cell("tile")
if top is None:
    raise RuntimeError(f"tile gds: no cell tile in {input_def}")

# The LEF abstracts give way to the cells' layouts, and vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("tile").copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    raise RuntimeError(f"tile gds: no layout for {', '.join(sorted(empty)[:10])}")
result.write(output)
print(f"tile gds: {sum(1 for _ in result.each_cell())} cells written to {output}")

# Stream the final DEF with the kit's cell layouts and its seal ring
# (klayout -n sg13g2 -zz -rd def=... -rd lefs=... -rd cells=... -rd seal=... -rd output=... -r flow/gds.py)
import sys

import pya

# LEF paths are absolute, so that the vias stay whatever folder the DEF is in
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# Cell abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Empty cells other than the macro's own placeholders mean a missing layout
empty = [cell.name for cell in top.each_child_cell()
         if layout.cell(cell).is_empty() and not layout.cell(cell).name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    print(f"cells without a layout: {', '.join(sorted(set(empty))[:20])}")
    sys.exit(1)

# Pin shapes are drawn metal as well, so that the decks see them connected
for number in (8, 10, 30, 50, 67, 126, 134):
    pin = layout.find_layer(number, 2)
    if pin is None:
        continue
    drawing = layout.layer(number, 0)
    top.shapes(drawing).insert(top.shapes(pin), pya.Shapes.SBoxes | pya.Shapes.SPolygons)

# Seal ring, placed at the die's origin in the top cell
ring = pya.Layout()
ring.read(seal)
ring_top = ring.top_cell()
target = layout.create_cell(ring_top.name)
target.copy_tree(ring_top)
top.insert(pya.CellInstArray(target.cell_index(), pya.Trans()))

# Only the top cell's tree goes out
out = pya.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top.name)
out_top.copy_tree(top)
for cell in list(out.each_cell()):
    if cell.cell_index() != out_top.cell_index() and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        sys.exit(1)
out.write(output)
print(f"wrote {output}")

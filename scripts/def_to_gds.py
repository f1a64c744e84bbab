"""Streams a routed DEF to GDS with KLayout, with the kit's cells merged in.

Run as: klayout -zz -r scripts/def_to_gds.py -rd def_file=F.def -rd lefs="TECH CELLS" -rd cell_gds="A.gds"
-rd tech=sg13g2.lyt -rd top=NAME -rd gds=OUT.gds
"""
import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The technology counts its LEF and map files from the DEF's folder, so both are named here in full.
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
routed = layout.cell(top)

# Cells read with the DEF hold only their LEF shapes, so each is replaced by the kit's drawn cell.
kit = pya.Layout()
for name in cell_gds.split():
    kit.read(name)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == routed.cell_index() or cell.name.startswith("VIA_"):
        continue
    drawn = kit.cell(cell.name)
    if drawn is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn)
if missing:
    raise RuntimeError(f"cells without a drawing: {' '.join(sorted(missing))}")

# pin shapes as drawn metal
# The top's router ends its wires on the block's pin shapes, so each must be drawn metal and not only pin
# purpose. The kit's map file streams DEF pins to both; the copy keeps that so under a map that doesn't.
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
for name, number in metals.items():
    pins = layout.find_layer(number, 2)
    if pins is None:
        continue
    drawing = layout.layer(number, 0)
    routed.shapes(drawing).insert(pya.Region(routed.shapes(pins)))

routed.write(gds)
print(f"wrote {gds}: {layout.cells()} cells")

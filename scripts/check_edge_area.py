"""Minimum metal area at a hardened partition's edge, on the die's full GDS.

The sign-off deck checks the die with each partition that has passed on its own as a black box, and keeps
only the partition's shapes near its outline. Those kept shapes can be parts of a wire that the deck then
measures alone. This script merges each metal across the outline with nothing left out and reports every
polygon that touches a band of BAND um on either side of an outline and is smaller than the kit's minimum
area (Metal1 0.09 um2, Metal2 to Metal5 0.144 um2).

Run as: klayout -zz -r scripts/check_edge_area.py -rd input=DIE.gds -rd block=ftl_ctrl
        [-rd band=2.0] [-rd plant=X,Y]
plant adds a 0.2 x 0.2 um Metal1 square at X,Y in um before the check, to show that it fails.
Exits 1 on any small polygon and 2 when the layout holds no instance of the block.
"""
import sys

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
band_um = float(globals().get("band", "2.0"))


def um(value):
    return int(round(value / dbu))


if globals().get("plant"):
    x, y = (float(value) for value in plant.split(","))
    top.shapes(layout.layer(8, 0)).insert(pya.Box(um(x), um(y), um(x + 0.2), um(y + 0.2)))
    print(f"planted a 0.04 um2 Metal1 square at ({x}, {y})")

outlines = [instance.bbox() for instance in top.each_inst() if layout.cell(instance.cell_index).name == block]
if not outlines:
    print(f"no instance of {block} in {top.name}")
    sys.exit(2)

minimum = {("Metal1", 8): 0.09, ("Metal2", 10): 0.144, ("Metal3", 30): 0.144, ("Metal4", 50): 0.144,
           ("Metal5", 67): 0.144}
small = 0
for (name, number), least in minimum.items():
    index = layout.find_layer(number, 0)
    if index is None:
        print(f"{name}: no shapes in the layout")
        small += 1
        continue
    found = 0
    for outline in outlines:
        band = pya.Region(outline).sized(um(band_um)) - pya.Region(outline).sized(-um(band_um))
        # every shape within 5 um more of the band, merged, so that a polygon that the band touches is whole
        # unless it reaches farther than that
        reach = um(band_um + 5.0)
        sides = [pya.Box(outline.left - reach, outline.bottom - reach, outline.left + reach, outline.top + reach),
                 pya.Box(outline.right - reach, outline.bottom - reach, outline.right + reach, outline.top + reach),
                 pya.Box(outline.left - reach, outline.bottom - reach, outline.right + reach, outline.bottom + reach),
                 pya.Box(outline.left - reach, outline.top - reach, outline.right + reach, outline.top + reach)]
        shapes = pya.Region()
        for side in sides:
            shapes.insert(pya.Region(top.begin_shapes_rec_overlapping(index, side)))
        shapes.merge()
        for polygon in shapes.interacting(band).each():
            area = polygon.area() * dbu * dbu
            if area < least:
                box = polygon.bbox()
                print(f"{name}: {area:.4f} um2 at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) near the "
                      f"outline at ({outline.left * dbu:.1f}, {outline.bottom * dbu:.1f})")
                found += 1
    print(f"{name}: {found} polygons under {least} um2 within {band_um} um of {len(outlines)} {block} outlines")
    small += found

print("edge area check " + ("failed" if small else "passed"))
sys.exit(1 if small else 0)

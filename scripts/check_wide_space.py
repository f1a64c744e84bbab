"""Checks the space beside wide TopMetal2 lines in a GDS: a line wider than 5.0 um needs 5.0 um of space to any
other TopMetal2 shape along a parallel run of more than 50.0 um (rule TM2.bR of the SG13G2 layout rules, a
recommended rule).

The wide lines are what is left of TopMetal2 after shrinking it by half the width and growing it back. Every
TopMetal2 edge that faces a wide line closer than 5.0 um, and projects onto it over more than 50.0 um, is a
violation. Shielding is off: the wide line is itself part of TopMetal2, so with shielding on its own edge would
hide every pair. Each merged marker is printed with its centre, and the last line gives their number. IND regions
are not left out, since the designs here have none.

Run as: klayout -zz -r scripts/check_wide_space.py -rd input=IN.gds -rd cell=TOP
"""
import pya

WIDTH = 5.0
SPACE = 5.0
RUN = 50.0
LAYER = (134, 0)

layout = pya.Layout()
layout.read(input)
top = layout.cell(cell)
if top is None:
    raise RuntimeError(f"no cell {cell} in {input}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


index = layout.find_layer(*LAYER)
if index is None:
    raise RuntimeError(f"no TopMetal2 ({LAYER[0]}/{LAYER[1]}) in {input}")
metal = pya.Region(top.begin_shapes_rec(index))
metal.merge()
wide = metal.sized(-um(WIDTH / 2)).sized(um(WIDTH / 2))
pairs = metal.separation_check(wide, um(SPACE), False, pya.Region.Projection, None, um(RUN) + 1, None, False)
markers = pairs.polygons().merged()
print(f"TopMetal2 shapes: {metal.count()}, lines wider than {WIDTH} um: {wide.count()}")
for marker in markers.each():
    box = marker.bbox()
    print(f"TM2.bR marker at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}), "
          f"{box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")
print(f"TM2.bR: {markers.count()} markers")

"""Writes a small GDS of TopMetal2 line pairs for the wide-line space check, of which exactly two break it.

Run as: klayout -zz -r tests/cases/wide_space_bad.py -rd output=OUT.gds
"""
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wide_space_bad")
metal = layout.layer(134, 0)


def pair(y, width_a, width_b, gap, run):
    """two lines along x, the first width_a wide at y, the second width_b wide gap above it, both run long"""
    to_dbu = lambda value: int(round(value * 1000))
    top.shapes(metal).insert(pya.Box(0, to_dbu(y), to_dbu(run), to_dbu(y + width_a)))
    top.shapes(metal).insert(pya.Box(0, to_dbu(y + width_a + gap), to_dbu(run), to_dbu(y + width_a + gap + width_b)))


pair(0, 6.0, 6.0, 3.0, 200.0)     # breaks the rule: the supply rings of release 1.3
pair(50, 6.0, 2.0, 3.0, 100.0)    # breaks the rule: one wide line is enough
pair(100, 6.0, 6.0, 5.0, 200.0)   # keeps it: 5.0 um of space
pair(150, 5.0, 5.0, 3.0, 200.0)   # keeps it: neither line is wider than 5.0 um
pair(200, 6.0, 6.0, 3.0, 40.0)    # keeps it: a run of 40 um
layout.write(output)

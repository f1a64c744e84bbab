"""Adds fill tiles to a die's GDS inside its seal ring, or to a hardened block's inside its outline: Activ and
GatPoly outside every cell, and each metal outside the cells that draw on it and clear of the wires and vias of
the top cell.

Run as: klayout -zz -r scripts/fill_tiles.py -rd input=IN.gds -rd output=OUT.gds [-rd block=1]
"""
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# The seal ring's inner edge bounds a die's fill. A block has no ring, so its fill stays 1 um inside its
# outline, clear of the top's wires at its edge, and off TopMetal1 and TopMetal2, where the top's straps
# and their vias reach its supply pins. Its full rows leave Activ, GatPoly and Metal1 no room that the fill
# rules allow: a first block fill broke GFil.d, GFil.e, GFil.j and M1Fil.c, so it fills Metal2 to Metal5.
in_block = globals().get("block", "0") == "1"
if in_block:
    inside = pya.Region(top.bbox()).sized(-um(1.0))
else:
    ring = pya.Region(top.begin_shapes_rec(layout.find_layer(39, 0)))
    ring.merge()
    inside = ring.holes()
    if inside.is_empty():
        raise RuntimeError("no seal ring (39/0) in the layout")
    # The ring's metals and Activ step inwards past EdgeSeal at its corners, and fill bounded by EdgeSeal
    # alone stood 0.5 um from its TopMetal1 and TopMetal2 (TM1Fil.c, TM2Fil.c ask 3 um) and too near its
    # corner steps on every layer. Fill keeps 6 um from all that the ring draws, beyond the 4.9 um that
    # the seal ring rules ask of Activ.
    edge = layout.find_layer(39, 0)
    seal = pya.Region()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.bbox_per_layer(edge).empty():
            continue
        # drawn layers only: a boundary layer of the ring's cell covers the whole die
        for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
            if info.datatype == 0:
                seal.insert(pya.Region(cell.begin_shapes_rec(index)).transformed(instance.cplx_trans))
    if seal.is_empty():
        raise RuntimeError("no seal ring cell in the layout")
    seal.merge()
    inside -= seal.sized(um(6.0))

# Outlines of the placed cells, for each layer that a cell draws on, and the top cell's own shapes with
# those of its vias.
metal_numbers = [8, 10, 30, 50, 67, 126, 134]
layers = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
via_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
via_set = set(via_cells)
# Filler cells draw only the rails on the metals, so their own shapes keep the metal fill out, not their
# outlines. The 2.5 um between two rails still holds no tile with its spacing.
filler_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill_")]
filler_set = set(filler_cells)
edge_seal = layout.find_layer(39, 0)
drawn = {}
outline = {number: pya.Region() for number in metal_numbers}
front = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index in via_set or not layout.cell(index).bbox_per_layer(edge_seal).empty():
        continue
    if index not in drawn:
        cell = layout.cell(index)
        drawn[index] = [number for number in metal_numbers
                        if any((number, datatype) in layers and not cell.bbox_per_layer(layers[(number, datatype)]).empty()
                               for datatype in (0, 2))]
    box = instance.bbox()
    front.insert(box)
    if index in filler_set:
        continue
    for number in drawn[index]:
        outline[number].insert(box)


def top_shapes(number):
    region = pya.Region()
    for datatype in (0, 2):
        if (number, datatype) not in layers:
            continue
        index = layers[(number, datatype)]
        region.insert(top.shapes(index))
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(via_cells + filler_cells)
        region.insert(pya.Region(shapes))
    return region


def fill(name, layer, datatype, width, height, space_x, space_y, free, left=None, aligned=True):
    """Tiles the free region and returns their count; what they leave goes to left when given. Unaligned
    tiles start afresh in each free polygon, which fits more of them."""
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(pya.Box(0, 0, um(width), um(height)))
    footprint = pya.Box(0, 0, um(width + space_x), um(height + space_y))
    origin = pya.Point(0, 0) if aligned else None
    top.fill_region(free, cell.cell_index(), footprint, origin=origin, remaining_parts=left,
                    fill_margin=pya.Vector(0, 0), remaining_polygons=None, glue_box=pya.Box())
    return sum(instance.na * instance.nb if instance.is_regular_array() else 1
               for instance in top.each_inst() if instance.cell_index == cell.cell_index())


front.merge()
filler_rows = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in filler_set:
        filler_rows.insert(instance.bbox())
filler_rows.merge()
front_free = inside - front.sized(um(1.5))
report = []
if not in_block:
    # Each Activ tile carries a GatPoly bar across its middle, 0.4 um past both its sides. Laid on grids of
    # their own, the two crossed with no end cap (GFil.j) and stood closer than 1.1 um (GFil.d).
    cell = layout.create_cell("fill_activ_gatpoly")
    cell.shapes(layout.layer(1, 22)).insert(pya.Box(0, 0, um(3.4), um(3.4)))
    cell.shapes(layout.layer(5, 22)).insert(pya.Box(um(-0.4), um(1.0), um(3.8), um(2.4)))
    top.fill_region(front_free, cell.cell_index(), pya.Box(0, 0, um(5.0), um(5.0)), pya.Point(0, 0), None,
                    pya.Vector(0, 0), None, pya.Box())
    tiles = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    report.append(f"Activ and GatPoly {tiles}")

# Metal tiles of 5 x 2 um, 0.42 um apart and 0.42 um from other metal, the least that the kit's fill rules
# allow (MFil.b and MFil.c). Metal1 and Metal2 lay them along the layer's direction, between its wires,
# since across it three windows over the logic bands stayed under 25 %. Metal3 to Metal5 keep them across,
# since Metal4 already stands at 53 % of the 60 % that the layer may hold. Where they don't fit, 2 um
# squares follow.
# The filler cells' rows then take Metal1 squares of the least width (MFil.a1), the only tile that fits
# between two rails. A pass of those over all that is left ran for half an hour without ending.
# With the platform's 1.2 and 1 um, Metal2 stayed at 29 %. TopMetal1 and TopMetal2 keep the platform's
# 10 x 5 um tiles, 3 um apart and 4.9 um from other metal.
metals = [
    ("Metal1", 8, 5.0, 2.0, 0.42, 0.42, 0.42), ("Metal2", 10, 2.0, 5.0, 0.42, 0.42, 0.42),
    ("Metal3", 30, 2.0, 5.0, 0.42, 0.42, 0.42), ("Metal4", 50, 5.0, 2.0, 0.42, 0.42, 0.42),
    ("Metal5", 67, 2.0, 5.0, 0.42, 0.42, 0.42), ("TopMetal1", 126, 10.0, 5.0, 3.0, 4.9, None),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 4.9, None),
]
for name, number, width, height, space, clearance, distance in metals:
    if in_block and (name.startswith("TopMetal") or name == "Metal1"):
        continue
    blocked = outline[number] + top_shapes(number)
    blocked.merge()
    free = inside - blocked.sized(um(clearance))
    left = pya.Region() if distance else None
    # Metal2's tiles start afresh in each free polygon: on the die's grid, one 800 um window over the
    # channel logic, u_ftl1 and the page buffers held 24.9 % (M2Fil.h asks 25 %).
    aligned = number != 10
    tiles = fill("fill_" + name.lower(), number, 22, width, height, space, space, free, left, aligned=aligned)
    if distance:
        rest = pya.Region() if number in (8, 10) else None
        tiles += fill("fill_" + name.lower() + "_small", number, 22, 2.0, 2.0, distance, distance, left, rest,
                      aligned=aligned)
        if number == 8:
            tiles += fill("fill_metal1_least", number, 22, 1.0, 1.0, distance, distance, rest & filler_rows)
        elif number == 10:
            tiles += fill("fill_metal2_least", number, 22, 1.0, 1.0, distance, distance, rest, aligned=aligned)
    report.append(f"{name} {tiles}")

print("fill tiles: " + ", ".join(report))
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)

import os
import pathlib
import re

import pya

view = pya.CellView.active()
layout = view.layout()
top = layout.top_cell()
dbu = layout.dbu

outline = {}
with open(outline_file) as lines:  # noqa: F821, set by -rd
    for line in lines:
        name, *values = line.split()
        outline[name] = [float(value) for value in values]
die_x0, die_y0, die_x1, die_y1 = outline["die"]
keepout = pya.Box(*[round(value / dbu) for value in outline["keepout"]])

# SEAL RING
# The kit's seal ring cell is sized to the die and goes into the top cell.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die_x1 - die_x0 - 2 * edge
height = die_y1 - die_y0 - 2 * edge
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(pya.Vector(round(die_x0 / dbu), round(die_y0 / dbu)))))
print(f"Seal ring {width + 2 * edge:.1f} x {height + 2 * edge:.1f} um")

# ACTIV AND GATPOLY FILL
# The kit's Activ and GatPoly script flattens every cell of the die and had not finished
# after 7 minutes and 21 GB here. The same kind of tile goes in by fill_region instead:
# an Activ filler square of 3.4 um on a 5 um pitch (space 1.6 um) under a GatPoly filler
# plate of 4.2 x 2.6 um (end caps 0.4 um, spaces 0.8 and 2.4 um), placed on a grid of its
# own in each free polygon. The earlier 1.4 um poly strip left GatPoly at 13.6% of the die,
# under the 15% minimum, because the pad ring carries almost none. Tiles go only inside
# the seal ring, clear of its own Activ and poly, and outside every cell, pad and macro
# (vias are cells of the stream too, and are no obstacle), which carry their own devices,
# at least 1.5 um from any of them and from the keep-out. This goes ahead of the metal
# fill, whose tiles are cells of the top as well.
def microns(value):
    return round(value / dbu)


def placements():
    return sum(instance.size() for instance in top.each_inst())


seal_inner = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes()
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell_index != seal and not layout.cell(instance.cell_index).name.startswith("VIA_"):
        cells.insert(instance.bbox())
cells.merge()
seal_shapes = pya.Region()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) not in ((189, 4), (39, 4)):
        seal_shapes.insert(layout.cell(seal).begin_shapes_rec(layer))
seal_shapes.transform(pya.Trans(pya.Vector(round(die_x0 / dbu), round(die_y0 / dbu))))
blocked = cells.sized(microns(1.5)) + pya.Region(keepout).sized(microns(1.5)) + seal_shapes.sized(microns(1.5))
room = seal_inner - blocked

tile = layout.create_cell("brx_fill_activ")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(microns(0.8), microns(0.8), microns(4.2), microns(4.2)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(microns(0.4), microns(1.2), microns(4.6), microns(3.8)))
before = placements()
top.fill_region(room, tile.cell_index(), tile.bbox(), pya.Vector(microns(5.0), 0), pya.Vector(0, microns(5.0)), None)
placed = placements() - before
if placed == 0:
    raise RuntimeError("no Activ fill tile fits inside the seal ring")
print(f"Activ and GatPoly fill: {placed} tiles")

# METAL FILL
# The kit's Metal script spaces its 1 um squares 1.5 um apart, which left the placed core
# at 16% of Metal2 (the rules want 25% in any 800 um window and 35% over the die). Metal1
# to Metal5 get 1 um squares at the minimum filler space of 0.42 um instead, over standard
# cells too, but clear of the macros and pads, which keep their own density. Each pass of
# squares lies on one grid for the whole die, and the next, shifted by half a pitch, fills
# only what the earlier ones leave, 0.42 um clear of them. A grid of its own in each free
# polygon had put 78 pairs of Metal2 and Metal3 squares closer than that. The kit's
# TopMetal script still fills the two top metals. Markers on their nofill layers cover the
# keep-out while it runs and are taken out again, so that the keep-out stays empty.
blocks = pya.Region()
for instance in top.each_inst():
    if instance.cell_index != seal and layout.cell(instance.cell_index).name != "brx_fill_activ" and not layout.cell(instance.cell_index).name.startswith("VIA_"):
        cell_name = layout.cell(instance.cell_index).name
        if not cell_name.startswith("sg13g2_") or cell_name.startswith("sg13g2_IO") or cell_name in ("sg13g2_Corner",) or cell_name.startswith("sg13g2_Filler"):
            blocks.insert(instance.bbox())
blocks.merge()

# Squares alone left Metal2 at 31.3% of the die, under the 35% minimum, since the pad
# ring carries little of it. Plates of 4.58 um on a 5 um pitch go in first wherever they
# fit, then bars of 1 x 4.58 um along the vertical Metal2 channels of the routed core, and
# the squares take the rest. The other metals keep squares only, so that Metal4 and
# Metal5 stay well below the 60% maximum.
trans = pya.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(microns(1.0))
margin = pya.Vector(microns(0.42), microns(0.42))
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    nofill = pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
    slit = pya.Region(top.begin_shapes_rec(layout.layer(number, 24)))
    metal_room = seal_inner - blocks.sized(microns(1.0)) - pya.Region(keepout).sized(microns(1.5))
    metal_room -= metal.sized(microns(0.42)) + trans + nofill + slit

    # fill_region hands back the polygons where no tile fits apart from the room left around
    # the tiles, so both go on to the next pass. Without the first, the routed core lost
    # its squares and one 800 um window fell to 23.8% of Metal2.
    if name == "Metal2":
        plate = layout.create_cell(f"brx_fill_{name.lower()}_plate")
        plate.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, microns(4.58), microns(4.58)))
        around_plates = pya.Region()
        without_plates = pya.Region()
        before = placements()
        step = microns(5.0)
        top.fill_region(metal_room, plate.cell_index(), plate.bbox(), pya.Vector(step, 0), pya.Vector(0, step),
                        pya.Point(0, 0), around_plates, margin, without_plates)
        print(f"{name} fill: {placements() - before} plates")
        metal_room = around_plates + without_plates

        bar = layout.create_cell("brx_fill_metal2_bar")
        bar.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, microns(1.0), microns(4.58)))
        before = placements()
        for x in (0, 0.71):
            around_bars = pya.Region()
            without_bars = pya.Region()
            top.fill_region(metal_room, bar.cell_index(), bar.bbox(), pya.Vector(microns(1.42), 0),
                            pya.Vector(0, microns(5.0)), pya.Point(microns(x), 0), around_bars, margin, without_bars)
            metal_room = around_bars + without_bars
        print(f"{name} fill: {placements() - before} bars")

    square = layout.create_cell(f"brx_fill_{name.lower()}")
    square.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, microns(1.0), microns(1.0)))
    before = placements()
    step = microns(1.42)
    for x, y in ((0, 0), (0.71, 0.71), (0, 0.71), (0.71, 0)):
        around_squares = pya.Region()
        without_squares = pya.Region()
        top.fill_region(metal_room, square.cell_index(), square.bbox(), pya.Vector(step, 0), pya.Vector(0, step),
                        pya.Point(microns(x), microns(y)), around_squares, margin, without_squares)
        metal_room = around_squares + without_squares
    print(f"{name} fill: {placements() - before} squares")

markers = []
for number in (126, 134):
    shapes = top.shapes(layout.layer(number, 23))
    if not shapes.is_empty():
        raise RuntimeError(f"top cell already has shapes on {number}/23")
    shapes.insert(keepout)
    markers.append(shapes)

macros = pathlib.Path(os.environ["PDK_ROOT"]) / os.environ["PDK"] / "libs.tech/klayout/tech/macros"
for area in fill_areas.split():  # noqa: F821, set by -rd
    print(f"Filling {area}")
    pya.Macro(str(macros / f"sg13g2_filler_{area}.lym")).run()

for shapes in markers:
    shapes.clear()

# KEEP-OUT
# prBoundary and EdgeSeal.boundary outline the whole die and seal ring, so they are left out.
outlines = [(189, 4), (39, 4)]
intruders = []
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) in outlines:
        continue
    region = pya.Region(top.begin_shapes_rec_overlapping(layer, keepout)) & pya.Region(keepout)
    if not region.is_empty():
        intruders.append(f"{layout.get_info(layer)} {region.bbox().to_dtype(dbu)}")
if intruders:
    raise RuntimeError(f"shapes in the keep-out: {'; '.join(intruders)}")
print("Keep-out empty on every layer")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821, set by -rd

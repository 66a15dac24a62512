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
# an Activ filler square of 3.4 um on a 5 um pitch (space 1.6 um) with a GatPoly filler
# strip of 4.2 x 1.4 um across it (end caps 0.4 um, space 0.8 um), placed on a grid of its
# own in each free polygon. Tiles go only inside
# the seal ring, clear of its own Activ and poly, and outside every cell, pad and macro (vias are cells of the stream too,
# and are no obstacle), which carry their own devices, at
# least 1.5 um from any of them and from the keep-out. This goes ahead of the metal fill,
# whose tiles are cells of the top as well.
def microns(value):
    return round(value / dbu)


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
tile.shapes(layout.layer(5, 22)).insert(pya.Box(microns(0.4), microns(1.8), microns(4.6), microns(3.2)))
before = len(list(top.each_inst()))
top.fill_region(room, tile.cell_index(), tile.bbox(), pya.Vector(microns(5.0), 0), pya.Vector(0, microns(5.0)), None)
placed = len(list(top.each_inst())) - before
if placed == 0:
    raise RuntimeError("no Activ fill tile fits inside the seal ring")
print(f"Activ and GatPoly fill: {placed} tiles")

# METAL FILL
# The kit's Metal script spaces its 1 um squares 1.5 um apart, which left the placed core
# at 16% of Metal2 (the rules want 25% in any 800 um window and 35% over the die). Metal1
# to Metal5 get 1 um squares at the minimum filler space of 0.42 um instead, over standard
# cells too, but clear of the macros and pads, which keep their own density. The kit's
# TopMetal script still fills the two top metals. Markers on their nofill layers cover the
# keep-out while it runs and are taken out again, so that the keep-out stays empty.
blocks = pya.Region()
for instance in top.each_inst():
    if instance.cell_index != seal and layout.cell(instance.cell_index).name != "brx_fill_activ" and not layout.cell(instance.cell_index).name.startswith("VIA_"):
        cell_name = layout.cell(instance.cell_index).name
        if not cell_name.startswith("sg13g2_") or cell_name.startswith("sg13g2_IO") or cell_name in ("sg13g2_Corner",) or cell_name.startswith("sg13g2_Filler"):
            blocks.insert(instance.bbox())
blocks.merge()
trans = pya.Region(top.begin_shapes_rec(layout.layer(26, 0))).sized(microns(1.0))
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    nofill = pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
    slit = pya.Region(top.begin_shapes_rec(layout.layer(number, 24)))
    metal_room = seal_inner - blocks.sized(microns(1.0)) - pya.Region(keepout).sized(microns(1.5))
    metal_room -= metal.sized(microns(0.42)) + trans + nofill + slit
    square = layout.create_cell(f"brx_fill_{name.lower()}")
    square.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, microns(1.0), microns(1.0)))
    before = len(list(top.each_inst()))
    step = microns(1.42)
    top.fill_region(metal_room, square.cell_index(), square.bbox(), pya.Vector(step, 0), pya.Vector(0, step), None)
    print(f"{name} fill: {len(list(top.each_inst())) - before} squares")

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

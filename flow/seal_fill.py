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
# strip of 4.2 x 1.4 um across it (end caps 0.4 um, space 0.8 um). Tiles go only inside
# the seal ring and outside every cell, pad and macro, which carry their own devices, at
# least 1.5 um from any of them and from the keep-out. This goes ahead of the metal fill,
# whose tiles are cells of the top as well.
def microns(value):
    return round(value / dbu)


die_box = pya.Box(microns(die_x0), microns(die_y0), microns(die_x1), microns(die_y1))
seal_shapes = pya.Region()
for layer in layout.layer_indexes():
    seal_shapes.insert(layout.cell(seal).begin_shapes_rec(layer))
seal_shapes.transform(pya.Trans(pya.Vector(microns(die_x0), microns(die_y0))))
frame = pya.Region(die_box) - pya.Region(die_box.enlarged(-1, -1))
seal_inner = (pya.Region(die_box) - seal_shapes.merged().sized(microns(2.0))).not_interacting(frame)
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell_index != seal:
        cells.insert(instance.bbox())
cells.merge()
blocked = cells.sized(microns(1.5)) + pya.Region(keepout).sized(microns(1.5))
room = seal_inner - blocked

tile = layout.create_cell("brx_fill_activ")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(microns(0.8), microns(0.8), microns(4.2), microns(4.2)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(microns(0.4), microns(1.8), microns(4.6), microns(3.2)))
footprint = pya.Box(0, 0, microns(5.0), microns(5.0))
before = len(list(top.each_inst()))
top.fill_region(room, tile.cell_index(), footprint, pya.Point(0, 0))
placed = len(list(top.each_inst())) - before
if placed == 0:
    raise RuntimeError("no Activ fill tile fits inside the seal ring")
print(f"Activ and GatPoly fill: {placed} tiles")

# METAL FILL
# The kit's Metal and TopMetal fill scripts keep clear of every nofill layer. A marker on
# each of them covers the keep-out while they run and is taken out again, so that the
# keep-out stays empty.
metal_layers = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]
markers = []
for number, datatype in metal_layers:
    shapes = top.shapes(layout.layer(number, datatype))
    if not shapes.is_empty():
        raise RuntimeError(f"top cell already has shapes on {number}/{datatype}")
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

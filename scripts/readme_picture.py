# Draws the README's layout picture (PNG) from the outlines written by flow/readme_picture.tcl.
import pya

size = int(globals().get("size", "900"))
boxes = {}
with open(geometry) as file:
    for line in file:
        fields = line.split()
        box = [float(value) for value in fields[1:5]]
        boxes.setdefault(fields[0], []).append((box, fields[5] if len(fields) > 5 else ""))

for kind in ("die", "core", "keepout", "macro"):
    if kind not in boxes:
        raise RuntimeError("%s holds no %s" % (geometry, kind))

die = boxes["die"][0][0]
margin = 4
scale = (size - 2 * margin) / max(die[2] - die[0], die[3] - die[1])


def rectangle(box):
    left = margin + (box[0] - die[0]) * scale
    top = margin + (die[3] - box[3]) * scale
    return pya.QRectF(left, top, (box[2] - box[0]) * scale, (box[3] - box[1]) * scale)


def colour(red, green, blue, alpha=255):
    return pya.QColor(red, green, blue, alpha)


def fill(painter, kind, brush_colour, pen_colour=None, pen_width=1.0):
    painter.setBrush(pya.QBrush(brush_colour))
    if pen_colour is None:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
    else:
        painter.setPen(pya.QPen(pya.QBrush(pen_colour), pen_width))
    for box, name in boxes.get(kind, []):
        painter.drawRect(rectangle(box))


image = pya.QImage(size, size, pya.QImage.Format_RGB32)
image.fill(colour(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)

# DIE, PAD RING AND CORE
fill(painter, "die", colour(236, 236, 236), colour(60, 60, 60), 1.5)
fill(painter, "pad", colour(160, 160, 160))
fill(painter, "bondpad", colour(120, 120, 120))
fill(painter, "core", colour(252, 252, 250))

# CELL DENSITY
# Cells are drawn as their area share in squares of three pixels, in eight shades. Single
# cells at this scale alias into stripes, and a smooth shading triples the file size.
bin_pixels = 3
levels = 8
bins = (size + bin_pixels - 1) // bin_pixels
bin_microns = bin_pixels / scale
offset = margin / bin_pixels
cell_area = [0.0] * (bins * bins)
for box, name in boxes.get("cell", []):
    left = (box[0] - die[0]) / bin_microns + offset
    right = (box[2] - die[0]) / bin_microns + offset
    top = (die[3] - box[3]) / bin_microns + offset
    bottom = (die[3] - box[1]) / bin_microns + offset
    for row in range(int(top), min(bins - 1, int(bottom)) + 1):
        height = min(bottom, row + 1) - max(top, row)
        for column in range(int(left), min(bins - 1, int(right)) + 1):
            width = min(right, column + 1) - max(left, column)
            if width > 0 and height > 0:
                cell_area[row * bins + column] += width * height

density = pya.QImage(bins, bins, pya.QImage.Format_ARGB32)
density.fill(colour(0, 0, 0, 0))
for row in range(bins):
    for column in range(bins):
        share = min(1.0, cell_area[row * bins + column])
        if share > 0.0:
            density.setPixelColor(column, row, colour(190, 160, 90, int(220 * round(levels * share) / levels)))
painter.drawImage(pya.QRectF(0, 0, bins * bin_pixels, bins * bin_pixels), density)

# POWER STRAPS
strap_colours = {"Metal5": colour(60, 110, 200, 70), "TopMetal1": colour(40, 150, 90, 70),
                 "TopMetal2": colour(200, 120, 40, 70)}
painter.setPen(pya.QPen(pya.Qt.NoPen))
for box, layer in boxes.get("strap", []):
    painter.setBrush(pya.QBrush(strap_colours[layer]))
    painter.drawRect(rectangle(box))

fill(painter, "core", colour(0, 0, 0, 0), colour(50, 50, 50), 1.5)

# MACROS
fill(painter, "macro", colour(70, 105, 160), colour(20, 45, 90), 2.0)
font = pya.QFont("DejaVu Sans")
font.setBold(True)
font.setPixelSize(max(10, size // 52))
painter.setFont(font)
painter.setPen(pya.QPen(colour(255, 255, 255)))
for box, name in boxes["macro"]:
    painter.drawText(rectangle(box), int(pya.Qt.AlignCenter), name)

# KEEP-OUT
keepout = rectangle(boxes["keepout"][0][0])
painter.setPen(pya.QPen(pya.Qt.NoPen))
painter.setBrush(pya.QBrush(colour(200, 30, 30, 130), pya.Qt.BDiagPattern))
painter.drawRect(keepout)
painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
painter.setPen(pya.QPen(pya.QBrush(colour(200, 30, 30)), 3.0))
painter.drawRect(keepout)

painter.end()
if not image.save(png, "PNG"):
    raise RuntimeError("cannot write " + png)
print("wrote %s (%d x %d)" % (png, size, size))

# Puts the four IR and current-density maps of one scripts/ir_em.tcl run on one titled sheet (PNG).
import os
import re
import pya

panel = int(globals().get("panel", "400"))
sources = [("ir_VDD.png", "VDD static drop"), ("ir_VSS.png", "VSS static drop"),
           ("em_VDD.png", "VDD current density"), ("em_VSS.png", "VSS current density")]

missing = [name for name, title in sources if not os.path.isfile(os.path.join(maps, name))]
if not os.path.isfile(os.path.join(maps, "report.txt")):
    missing.append("report.txt")
if missing:
    raise RuntimeError("%s lacks %s; run make ir-%s first" % (maps, ", ".join(missing), workload))

# REPORT FIGURES
with open(os.path.join(maps, "report.txt")) as file:
    report = file.read()
power = re.search(r"^Core power\s+([0-9.]+) mW .* analysed at ([0-9.]+) times \(([0-9.]+) mW\)", report, re.M)
limits = re.search(r"^Drop limit\s+([0-9.]+) mV per rail; current limit ([0-9.]+)%", report, re.M)
if power is None or limits is None:
    raise RuntimeError(os.path.join(maps, "report.txt") + " gives no core power or limits")
worst_drop = {}
for net_name, drop in re.findall(r"^\s+(VDD|VSS)\s+drop\s+([0-9.]+) mV", report, re.M):
    worst_drop[net_name] = drop


# MAP REDUCTION
# ir_em.tcl paints blue (0) through green to red (the limit), magenta above it and grey
# where nothing was measured. Each reduced pixel keeps the worst pixel that it covers, as
# ir_em.tcl does when it paints, so one-pixel straps and hot spots survive the reduction.
def severity(rgb):
    red, green, blue = (rgb >> 16) & 255, (rgb >> 8) & 255, rgb & 255
    if red == green == blue:
        return -1.0
    if red == 255 and blue == 255 and green == 0:
        return 2.0
    if blue > 0:
        return (1.0 - blue / 255.0) / 3.0
    if red == 255:
        return 1.0 - green / 510.0
    return (red / 255.0 + 0.5) / 2.0


def reduce(source):
    width, height = source.width(), source.height()
    result = pya.QImage(panel, panel, pya.QImage.Format_RGB32)
    step_x, step_y = width / panel, height / panel
    for row in range(panel):
        rows = range(int(row * step_y), max(int(row * step_y) + 1, int((row + 1) * step_y)))
        for column in range(panel):
            columns = range(int(column * step_x), max(int(column * step_x) + 1, int((column + 1) * step_x)))
            worst = None
            for y in rows:
                for x in columns:
                    rgb = source.pixel(x, y)
                    value = severity(rgb)
                    if worst is None or value > worst[0]:
                        worst = (value, rgb)
            result.setPixel(column, row, worst[1] | 0xff000000)
    return result


def colour(red, green, blue):
    return pya.QColor(red, green, blue)


def map_colour(value):
    red = min(1.0, max(0.0, 2.0 * value - 0.5))
    green = min(1.0, 2.0 * value, 2.0 - 2.0 * value)
    blue = max(0.0, 1.0 - 3.0 * value)
    return colour(int(255 * red), int(255 * green), int(255 * blue))


# SHEET
gap = 12
heading = 34
caption = 24
legend = 56
width = 2 * panel + 3 * gap
height = heading + 2 * (caption + panel) + gap + legend
sheet = pya.QImage(width, height, pya.QImage.Format_RGB32)
sheet.fill(colour(255, 255, 255))
painter = pya.QPainter(sheet)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pya.QPen(colour(20, 20, 20)))

names = {"sustained": "Sustained workload", "bist": "Memory BIST"}
font = pya.QFont("DejaVu Sans")
font.setPixelSize(18)
font.setBold(True)
painter.setFont(font)
painter.drawText(pya.QRectF(gap, 0, width - 2 * gap, heading), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter),
                 "%s, core power %s mW (%s times %s mW)" % (names.get(workload, workload), power.group(3),
                                                             power.group(2), power.group(1)))

font.setPixelSize(14)
font.setBold(False)
painter.setFont(font)
for index, (name, title) in enumerate(sources):
    left = gap + (index % 2) * (panel + gap)
    top = heading + (index // 2) * (caption + panel)
    net_name = title.split()[0]
    if name.startswith("ir_") and net_name in worst_drop:
        title += ", worst %s mV" % worst_drop[net_name]
    painter.drawText(pya.QRectF(left, top, panel, caption), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), title)
    reduced = reduce(pya.QImage(os.path.join(maps, name)))
    painter.drawImage(pya.QPointF(left, top + caption), reduced)

    # A few pixels over the limit would vanish at this size, so each gets a ring.
    over = [(x, y) for y in range(panel) for x in range(panel) if reduced.pixel(x, y) & 0xffffff == 0xff00ff]
    if len(over) <= 40:
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        painter.setPen(pya.QPen(pya.QBrush(colour(255, 0, 255)), 2.0))
        for x, y in over:
            painter.drawEllipse(pya.QPointF(left + x + 0.5, top + caption + y + 0.5), 8.0, 8.0)
        painter.setPen(pya.QPen(colour(20, 20, 20)))

# COLOUR KEY
top = heading + 2 * (caption + panel) + gap
bar = 2 * panel - 220
painter.setRenderHint(pya.QPainter.Antialiasing, False)
painter.setPen(pya.QPen(pya.Qt.NoPen))
for x in range(bar):
    painter.setBrush(pya.QBrush(map_colour(x / (bar - 1.0))))
    painter.drawRect(gap + x, top, 1, 14)
painter.setBrush(pya.QBrush(colour(255, 0, 255)))
painter.drawRect(pya.QRectF(gap + bar + 16, top, 14, 14))
painter.setBrush(pya.QBrush(colour(40, 40, 40)))
painter.drawRect(pya.QRectF(gap + bar + 110, top, 14, 14))

font.setPixelSize(13)
painter.setFont(font)
painter.setPen(pya.QPen(colour(20, 20, 20)))
label = int(pya.Qt.AlignLeft | pya.Qt.AlignTop)
painter.drawText(pya.QRectF(gap, top + 18, 40, 18), label, "0")
painter.drawText(pya.QRectF(gap + bar - 60, top + 18, 60, 18), int(pya.Qt.AlignRight | pya.Qt.AlignTop), "limit")
painter.drawText(pya.QRectF(gap + bar + 34, top - 1, 80, 18), label, "over")
painter.drawText(pya.QRectF(gap + bar + 128, top - 1, 90, 18), label, "no data")
painter.drawText(pya.QRectF(gap + 60, top + 18, bar - 140, 36), int(pya.Qt.AlignHCenter | pya.Qt.AlignTop),
                 "limit %s mV drop per rail, %s%% of the DC current limit" % (limits.group(1), limits.group(2)))

painter.end()
if not sheet.save(png, "PNG"):
    raise RuntimeError("cannot write " + png)
print("wrote %s (%d x %d)" % (png, width, height))

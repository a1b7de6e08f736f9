"""Picture of the line clock's tree, 1000 pixels wide, from the flight lines
that clock_lines.tcl writes (klayout -zz -rd lines_file=FILE -rd picture=PNG -r).

Macros are grey; lines from the pin and the trunk and tap buffers are red,
from delay pads orange, from the tree builder's buffers blue, and from
clock gates green. Lines to registers are drawn thin."""

import pya

colours = {"pin": "#d01010", "trunk": "#d01010", "pad": "#f08000", "tree": "#1060d0", "gate": "#109030"}
die = None
macros = []
lines = []
for line in open(lines_file):
    fields = line.split()
    if fields[0] == "die":
        die = [int(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        macros.append([int(value) for value in fields[1:5]])
    elif fields[0] == "line":
        lines.append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
if die is None or not lines:
    raise RuntimeError("no die or no flight lines in the input")

width = 1000
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def point(x, y):
    return pya.QPointF((x - die[0]) * scale, height - 1 - (y - die[1]) * scale)


painter.setPen(pya.QPen(pya.QColor("#808080")))
painter.setBrush(pya.QBrush(pya.QColor("#d8d8d8")))
for box in macros:
    corner = point(box[0], box[3])
    painter.drawRect(pya.QRectF(corner.x, corner.y, (box[2] - box[0]) * scale, (box[3] - box[1]) * scale))
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(0, 0, width - 1, height - 1))

# Lines to registers first and thin, then the network's own lines on top
for to_cells in (False, True):
    for kind, target, (x0, y0, x1, y1) in lines:
        if (target == "cell") != to_cells:
            continue
        pen = pya.QPen(pya.QColor(colours.get(kind, "#000000")))
        pen.setWidthF(1.6 if to_cells else 0.4)
        painter.setPen(pen)
        painter.drawLine(point(x0, y0), point(x1, y1))
painter.end()
image.convertToFormat(pya.QImage.Format_Indexed8).save(picture)
print(f"Clock picture: {len(lines)} lines drawn into {picture}")

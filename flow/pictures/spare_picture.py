"""Picture of the spare cells, 1000 pixels wide, from the boxes that
spare_boxes.tcl writes (klayout -zz -rd boxes_file=FILE -rd picture=PNG -r).

Macros are grey. Each spare is a dot in its region's colour, drawn larger
than the cell so that a group shows at this scale; spares that a metal fix
uses are black with a red ring."""

import pya

colours = {"regbank": "#1060d0", "overlay": "#109030", "frameseq": "#f08000",
           "marker": "#9030c0", "edgeplacer": "#00a0a0", "north": "#c0a000"}
die = None
macros = []
spares = []
for line in open(boxes_file):
    fields = line.split()
    if fields[0] == "die":
        die = [int(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        macros.append([int(value) for value in fields[1:5]])
    elif fields[0] == "spare":
        spares.append((fields[1], fields[2] == "1", [int(value) for value in fields[3:7]]))
if die is None or not spares:
    raise RuntimeError("no die or no spare cells in the input")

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

for used in (False, True):
    for region, is_used, box in spares:
        if is_used != used:
            continue
        centre = point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if used:
            painter.setPen(pya.QPen(pya.QColor("#d01010")))
            painter.setBrush(pya.QBrush(pya.QColor("#000000")))
            radius = 2.5
        else:
            painter.setPen(pya.QPen(pya.QColor(colours.get(region, "#606060"))))
            painter.setBrush(pya.QBrush(pya.QColor(colours.get(region, "#606060"))))
            radius = 1.5
        painter.drawEllipse(centre, radius, radius)
painter.end()
image.save(picture)

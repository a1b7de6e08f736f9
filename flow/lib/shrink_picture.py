"""Shrinks a layout picture to 1000 pixels wide, in KLayout (klayout -zz -rd picture=FILE -r)."""

import pya

image = pya.QImage(picture)
image.scaledToWidth(1000, pya.Qt.SmoothTransformation).save(picture)

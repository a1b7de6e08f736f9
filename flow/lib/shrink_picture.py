"""Shrinks a layout picture to 1000 pixels wide, with a palette, in KLayout (klayout -zz -rd picture=FILE -r)."""

import pya

image = pya.QImage(picture)
# A palette of 256 colours keeps the file small enough to commit.
small = image.scaledToWidth(1000, pya.Qt.SmoothTransformation)
small.convertToFormat(pya.QImage.Format_Indexed8).save(picture)

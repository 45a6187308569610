"""Writes a layout that breaks two of the kit's fill rules, for tests/kit_drc.sh to fail on.

Usage: python3 tests/cases/kit_drc_bad.py OUTPUT.gds

An NWell box with an Activ filler block 0.5 um from it (AFil.d asks 1.0 um) and a GatPoly filler block 0.6 um
from it (GFil.e asks 1.1 um); both blocks are of legal size and far from each other.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kit_drc_bad")


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


top.shapes(layout.layer(31, 0)).insert(box(10.0, 10.0, 30.0, 30.0))   # NWell
top.shapes(layout.layer(1, 22)).insert(box(30.5, 12.0, 34.5, 16.0))   # Activ filler, 0.5 um east of it
top.shapes(layout.layer(5, 22)).insert(box(12.0, 30.6, 15.0, 33.6))   # GatPoly filler, 0.6 um north of it
layout.write(sys.argv[1])
print(f"written {sys.argv[1]}")

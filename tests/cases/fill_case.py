"""Writes a small layout for the seal ring and fill step (flow/seal_fill.py) to fill, built as the chip's GDS
holds its macros and pads: one of the chip's SRAM macros and one input pad cell from the kit, instantiated in a
top cell, and a boundary box that sets the die. The macro's NWell covers its whole outline.

The macro spans the fill's interior from west to east, 7.2 um below its north edge, so that a single row of
fill tiles (5.8 um high) fits above it and lies within 0.3 um of the macro's outline, as the fill did against
the chip's macros: fill that keeps off the outline alone then breaks AFil.d and GFil.e there.

Usage: python3 tests/cases/fill_case.py OUTPUT.gds  (PDK_ROOT set; reads the kit's GDS and copies none of it)
"""

import os
import sys

import klayout.db as db

libs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macro_name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
pad_name = "sg13g2_IOPadIn"

layout = db.Layout()
layout.read(os.path.join(libs, "sg13g2_sram", "gds", macro_name + ".gds"))
layout.read(os.path.join(libs, "sg13g2_io", "gds", "sg13g2_io.gds"))
macro = layout.cell(macro_name)
pad = layout.cell(pad_name)
if macro is None or pad is None:
    sys.exit(f"fill_case: {macro_name} or {pad_name} is not in the kit's GDS")

# A 670 um square die (the chip's is square too, and the seal ring's interior is 36.4 um inside its edge):
# the macro's west edge 0.4 um inside the interior, its north edge 7.2 um below the interior's, and the pad
# low in the core with its core side facing north.
die = 670.0
interior_top = die - 36.4
top = layout.create_cell("kenora")
top.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, die, die))
macro_top = macro.dbbox().top
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, 36.8, interior_top - 7.2 - macro_top)))
top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(db.DTrans.R0, 300.0, 100.0)))
# The other cells of the pad library are not used.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(sys.argv[1])
print(f"written {sys.argv[1]}: {macro_name} and {pad_name} on a {die:.0f} um square die")

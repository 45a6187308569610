"""Cuts windows out of a layout into layouts of their own, for the kit's DRC decks to read in minutes where the
whole chip with the extra rules takes an hour.

Usage: python3 tests/cut_gds.py INPUT.gds OUTPUT_DIRECTORY [NAME:X1,Y1,X2,Y2 ...]

Each window (in um, in the top cell's coordinates) is judged; it is cut out grown by MARGIN (20 um) on each side,
as OUTPUT_DIRECTORY/NAME.gds, whose top cell NAME holds every shape of the layout inside the cut, flattened and
clipped at its edge. With no window named, the windows are strips along the outlines of the kit's cells whose
insides the fill does not read, AROUND (10 um) to each side of the outline: the four edges of every SRAM macro,
and the core-facing edge of the pad cell nearest the centre of each side of the die. A marker wholly within such
a cell's outline is between the kit's own shapes, since no fill lies inside it, and is not judged (sign-off takes
the kit's macros and pads as black boxes).

OUTPUT_DIRECTORY/windows.txt lists each window's name, its judged box and the box left out inside it (or
'none'), for tests/kit_drc_report.py (KIT_DRC_WINDOW, KIT_DRC_EXCLUDE): a marker of the cut's own edge lies
outside the judged box.
"""

import pathlib
import sys

import klayout.db as db

MARGIN = 20.0
AROUND = 10.0


def strips(name, box, edges):
    """Strips AROUND wide to each side of the named edges of box, each with the box itself left out."""
    inside = box.dup()
    spans = {
        "south": db.DBox(box.left - AROUND, box.bottom - AROUND, box.right + AROUND, box.bottom + AROUND),
        "north": db.DBox(box.left - AROUND, box.top - AROUND, box.right + AROUND, box.top + AROUND),
        "west": db.DBox(box.left - AROUND, box.bottom - AROUND, box.left + AROUND, box.top + AROUND),
        "east": db.DBox(box.right - AROUND, box.bottom - AROUND, box.right + AROUND, box.top + AROUND),
    }
    return [(f"{name}_{edge}", spans[edge], inside) for edge in edges]


def default_windows(layout, top):
    """The edges of every SRAM macro, and of each side's pad cell nearest the side's centre, facing the core."""
    windows = []
    die = top.dbbox()
    pads = {}
    macros = 0
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.dbbox()
        if name.startswith("RM_IHPSG13_"):
            windows += strips(f"macro_{macros}", box, ("south", "north", "west", "east"))
            macros += 1
        elif name.startswith("sg13g2_IOPad"):
            centre = box.center()
            side = min((("south", centre.y - die.bottom), ("north", die.top - centre.y),
                        ("west", centre.x - die.left), ("east", die.right - centre.x)), key=lambda s: s[1])[0]
            offset = abs(centre.x - die.center().x) if side in ("south", "north") else abs(centre.y - die.center().y)
            if side not in pads or offset < pads[side][0]:
                pads[side] = (offset, box)
    facing = {"south": "north", "north": "south", "west": "east", "east": "west"}
    for side in sorted(pads):
        windows += strips(f"pad_{side}", pads[side][1], (facing[side],))
    return windows


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    windows = []
    for window in sys.argv[3:]:
        name, numbers = window.split(":")
        windows.append((name, db.DBox(*(float(v) for v in numbers.split(","))), None))
    if not windows:
        windows = default_windows(layout, top)
    if not windows:
        sys.exit(f"cut_gds: no window named and no macro or pad cell in {sys.argv[1]}")
    listing = []
    for name, judged, left_out in windows:
        box = judged.enlarged(MARGIN, MARGIN).to_itype(layout.dbu)
        cut = db.Layout()
        cut.dbu = layout.dbu
        target = cut.create_cell(name)
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
            if not region.is_empty():
                target.shapes(cut.layer(layout.get_info(index))).insert(region)
        cut.write(str(out_dir / f"{name}.gds"))
        numbers = f"{judged.left:.3f},{judged.bottom:.3f},{judged.right:.3f},{judged.top:.3f}"
        out = "none" if left_out is None else \
            f"{left_out.left:.3f},{left_out.bottom:.3f},{left_out.right:.3f},{left_out.top:.3f}"
        listing.append(f"{name} {numbers} {out}")
        print(f"{out_dir / name}.gds: judged {numbers} um, left out {out}, cut {MARGIN:.0f} um wider")
    (out_dir / "windows.txt").write_text("\n".join(listing) + "\n")


main()

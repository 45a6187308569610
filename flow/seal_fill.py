import pya

# Arguments: -rd input=GDS -rd output=GDS
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# Pads and macros are kept out of the fill whole, so their insides are not read.
skipped_cells = []


def shapes_of(number, datatype=0):
    shapes = top.begin_shapes_rec(layer(number, datatype))
    if skipped_cells:
        shapes.unselect_cells(skipped_cells)
    region = pya.Region(shapes)
    region.merge()
    return region


def um(value):
    return int(round(value / dbu))


# SEAL RING
# The kit's seal ring cell spans the die, and its shapes are flattened into the top cell.
die = top.bbox()
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
parameters = declaration.params_as_hash(declaration.get_parameters())
edge = float("".join(c for c in parameters["edgeBox"].default if c.isdigit() or c == "."))
width = die.width() * dbu - 2 * edge
height = die.height() * dbu - 2 * edge
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
instance = top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
instance.flatten()
layout.cleanup()

interior = shapes_of(39, 0).holes()
interior.merge()
print(f"seal ring on a {width + 2 * edge:.1f} um die, fill inside {interior.bbox().to_dtype(dbu)}")

# KEEP-OUTS
# Fill stays off every pad, bond pad and macro, and as far from their outlines as from drawn shapes of the
# same kind, since their own shapes reach the outline and are not read here: metal fill as far as from drawn
# metal (MxFil.c and TM1Fil.c on run 05's layout), Activ and GatPoly fill 1.1 um, the widest of their
# spacings to device layers, since the SRAMs' and pads' NWell reaches their outlines (AFil.d and GFil.e). Activ
# and GatPoly fill also stay off every cell, filler cells included, so that no device layer lies over a cell.
# Vias are cells of their own in the streamed layout and are left out.
pad_prefixes = ("sg13g2_IO", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "RM_IHPSG13_")
pads = pya.Region()
cells = pya.Region()
for child in top.each_inst():
    name = child.cell.name
    if name.startswith(pad_prefixes):
        pads.insert(child.bbox())
        skipped_cells.append(child.cell_index)
    elif name.startswith("sg13g2_"):
        cells.insert(child.bbox())
pads.merge()
cells = (cells + pads).merged()
skipped_cells = sorted(set(skipped_cells))
trans = shapes_of(26)
no_metal_fill = shapes_of(160)


def fill(region, shapes, footprint, name):
    """Fills a region with copies of shapes, each footprint inside it, and returns what is left over."""
    cell = layout.create_cell(name)
    pattern = cell.cell_index()
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(box)
    target = layout.create_cell(name + "_placed")
    left = pya.Region()
    target.fill_region(region, pattern, footprint, None, left, pya.Vector(0, 0), None)
    target.flatten(-1, True)
    count = 0
    for (number, datatype), box in shapes:
        placed = target.shapes(layer(number, datatype))
        count += placed.size()
        top.shapes(layer(number, datatype)).insert(placed)
    # Flattening has already pruned the pattern cell.
    for index in (target.cell_index(), pattern):
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    print(f"{name}: {count} shapes")
    return left


def box(x1, y1, x2, y2):
    return pya.Box(um(x1), um(y1), um(x2), um(y2))


# ACTIV AND GATPOLY
# Each tile holds an Activ block and a GatPoly block beside it, 0.8 um apart in both directions: 42% Activ
# and 29% GatPoly where the tile fits. The kit's cells give about 17% Activ and 3% GatPoly of the die, and the
# tiles cover about half of it. Both keep 1.1 um from drawn Activ, GatPoly, Cont and the wells, and from the
# outlines of pads and macros.
feol = interior - cells - pads.sized(um(1.1))
for number, distance in ((1, 1.1), (5, 1.1), (6, 1.1), (31, 1.1), (32, 1.1), (14, 1.1), (28, 1.1)):
    feol -= shapes_of(number).sized(um(distance))
feol -= trans.sized(um(1.1))
fill(feol, [((1, 22), box(0.4, 0.4, 4.7, 5.4)), ((5, 22), box(5.5, 0.4, 8.5, 5.4))],
     box(0, 0, 8.9, 5.8), "kenora_fill_feol")

# METAL1 TO METAL5
# Squares, then 1 um squares in what is left, 0.42 um or more from other metal. Metal1 takes 3 um squares at
# a 4 um pitch (56% in open areas). Metal2 carries little routing between the cells' pins and came to 33%
# of the die with those, under the 35% minimum, so it takes 3.4 um squares (72%, under the 75% ceiling of an
# 800 um window). Metal3 to Metal5 take 3 um squares at 4.5 um (44%), since the routing adds to them and 60%
# is their global ceiling.
for number, size, pitch in ((8, 3.0, 4.0), (10, 3.4, 4.0), (30, 3.0, 4.5), (50, 3.0, 4.5), (67, 3.0, 4.5)):
    metal = shapes_of(number, 0) + shapes_of(number, 2) + shapes_of(number, 23)
    free = interior - pads.sized(um(0.42)) - no_metal_fill - trans.sized(um(1.0))
    region = free - metal.sized(um(0.42))
    margin = (pitch - size) / 2
    left = fill(region, [((number, 22), box(margin, margin, margin + size, margin + size))],
                box(0, 0, pitch, pitch), f"kenora_fill_metal{number}")
    small = free - metal.sized(um(0.21)) - (region - left)
    left = fill(small, [((number, 22), box(0.21, 0.21, 1.21, 1.21))], box(0, 0, 1.42, 1.42),
                f"kenora_fill_metal{number}_small")
    # Metal2 came to 24.8% in one 800 um window of run 14 ((400, 1200) to (1200, 2000) um), under the 25%
    # minimum, where the routing leaves narrow gaps: the 1 um squares are placed once more in what the first
    # placement left, whose footprints keep the 0.42 um spacing to the squares already there. Only Metal2 was under
    # its minimum; a second placement on Metal3 to Metal5 would add, going by Metal2's, about 10 minutes each, towards their 60% ceiling.
    if number == 10:
        fill(left, [((number, 22), box(0.21, 0.21, 1.21, 1.21))], box(0, 0, 1.42, 1.42),
             f"kenora_fill_metal{number}_small2")

# TOPMETAL1 AND TOPMETAL2
# Squares of 8 um at an 11 um pitch, 3 um from other TopMetal and 4.9 um from TRANS.
for number in (126, 134):
    metal = shapes_of(number, 0) + shapes_of(number, 2) + shapes_of(number, 23)
    region = interior - pads.sized(um(3.0)) - no_metal_fill - metal.sized(um(3.0)) - trans.sized(um(4.9))
    fill(region, [((number, 22), box(1.5, 1.5, 9.5, 9.5))], box(0, 0, 11.0, 11.0),
         f"kenora_fill_topmetal{number}")

layout.write(output)
print(f"written {output}")

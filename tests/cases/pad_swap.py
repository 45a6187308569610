#!/usr/bin/env python3
# Usage: openroad -no_splash -exit -threads 1 -python tests/cases/pad_swap.py <placed odb> <swapped odb>
# Writes a copy of the database with the a_clk and a_rx pads (west 8 and west 11) swapped, bond pads
# included. Both stay on the west side, so the floorplan check must fail on their order alone. The pads
# are fixed in place and are unfixed only while they are moved.

import sys

import odb

PADS = ("u_pad_a_clk/u_cell", "u_pad_a_rx/u_cell")

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

for names in (PADS, tuple("IO_BOND_" + name for name in PADS)):
    first, second = (block.findInst(name) for name in names)
    if first is None or second is None:
        sys.exit(f"ERROR: {source} has no {names[0]} or {names[1]}")
    first_location = first.getLocation()
    second_location = second.getLocation()
    status = first.getPlacementStatus()
    for inst, location in ((first, second_location), (second, first_location)):
        inst.setPlacementStatus("PLACED")
        inst.setLocation(*location)
        inst.setPlacementStatus(status)
    print(f"{names[0]} moved to {second_location}, {names[1]} to {first_location}")

odb.write_db(db, target)

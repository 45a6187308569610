#!/usr/bin/env python3
# Usage: openroad -no_splash -exit -threads 1 -python tests/cases/joint_cut.py <odb> <cut odb> [pad]
# Writes a copy of the database in which the pad's own TopMetal2 joint stops 2 um short of its TopMetal1
# ring and has no TopVia2 array on it, as pdngen left u_pad_vss_w0 in run 16. The supply check
# (flow/check_supplies.tcl) must fail on the copy for that pad alone. The pad is u_pad_vdd_e1 unless named.

import sys

import odb

source, target = sys.argv[1:3]
pad_name = sys.argv[3] if len(sys.argv) > 3 else "u_pad_vdd_e1"

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

pad = block.findInst(pad_name)
if pad is None:
    sys.exit(f"ERROR: {source} has no {pad_name}")
net = block.findNet("VDD" if pad.getMaster().getName() == "sg13g2_IOPadVdd" else "VSS")
box = pad.getBBox()
west = box.xMax() <= core.xMin()

ring = None
for swire in net.getSWires():
    for sbox in swire.getWires():
        if sbox.isVia() or sbox.getTechLayer().getName() != "TopMetal1":
            continue
        outside = sbox.xMax() <= core.xMin() if west else sbox.xMin() >= core.xMax()
        if outside and (ring is None or sbox.getDY() > ring.getDY()):
            ring = sbox
if ring is None:
    sys.exit(f"ERROR: no {net.getName()} ring beside {pad_name}")

# Joint shapes, and vias over the ring, inside the pad's span along the row
joints = []
vias = []
for swire in net.getSWires():
    for sbox in swire.getWires():
        if sbox.yMin() < box.yMin() or sbox.yMax() > box.yMax():
            continue
        if sbox.isVia():
            via = sbox.getBlockVia() or sbox.getTechVia()
            over_ring = sbox.xMin() < ring.xMax() and sbox.xMax() > ring.xMin()
            if via.getTopLayer().getName() == "TopMetal2" and over_ring:
                vias.append(sbox)
        elif sbox.getTechLayer().getName() == "TopMetal2":
            edge = box.xMax() if west else box.xMin()
            if sbox.xMin() < edge < sbox.xMax():
                joints.append(sbox)
if not joints:
    sys.exit(f"ERROR: {pad_name} has no TopMetal2 joint to cut")
vias = [via for via in vias if any(via.yMin() < joint.yMax() and via.yMax() > joint.yMin() for joint in joints)]

gap = round(2.0 * dbu)
for sbox in joints:
    swire = sbox.getSWire()
    layer = sbox.getTechLayer()
    shape_type = sbox.getWireShapeType()
    x1, y1, x2, y2 = sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()
    odb.dbSBox.destroy(sbox)
    if west:
        x2 = ring.xMin() - gap
    else:
        x1 = ring.xMax() + gap
    odb.dbSBox.create(swire, layer, x1, y1, x2, y2, shape_type)
    print(f"{pad_name} {net.getName()} joint now x {x1 / dbu:.2f} to {x2 / dbu:.2f}, "
          f"y {y1 / dbu:.2f} to {y2 / dbu:.2f}")
for sbox in vias:
    print(f"{pad_name} removed via at x {sbox.xMin() / dbu:.2f}, y {sbox.yMin() / dbu:.2f}")
    odb.dbSBox.destroy(sbox)

odb.write_db(db, target)

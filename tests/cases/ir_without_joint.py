#!/usr/bin/env python3

import os
import sys

import odb

if len(sys.argv) not in (4, 6):
    sys.exit("usage: openroad -python tests/cases/ir_without_joint.py <final odb> <sign-off output folder> "
             "<copy folder> [pad net]")
odb_path, source, target = (os.path.abspath(path) for path in sys.argv[1:4])
pad_name, net_name = sys.argv[4:6] if len(sys.argv) == 6 else ("u_pad_vss_w0", "VSS")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

pad = block.findInst(pad_name)
net = block.findNet(net_name)
if pad is None or net is None:
    sys.exit(f"ERROR: {odb_path} has no pad {pad_name} or no net {net_name}")
box = pad.getBBox()
rings = [sbox for swire in net.getSWires() for sbox in swire.getWires()
         if not sbox.isVia() and sbox.getWireShapeType() == "RING"]
if not rings:
    sys.exit(f"ERROR: {net_name} has no ring")

# Channel between the pad's core edge and the ring's outer edge, along the pad's span
if box.xMax() <= core.xMin():
    channel = (box.xMax(), box.yMin(), min(ring.xMin() for ring in rings), box.yMax())
elif box.xMin() >= core.xMax():
    channel = (max(ring.xMax() for ring in rings), box.yMin(), box.xMin(), box.yMax())
else:
    sys.exit(f"ERROR: {pad_name} is not on the east or west side")


def node(row, first):
    return round(float(row[first + 1]) * dbu), round(float(row[first + 2]) * dbu)


def within(x, y, rect, strict):
    if strict:
        return rect[0] < x < rect[2] and rect[1] <= y <= rect[3]
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# SIGN-OFF OUTPUT COPY
os.makedirs(os.path.join(target, "ir"))
for name in os.listdir(source):
    if name != "ir":
        os.symlink(os.path.join(source, name), os.path.join(target, name))
for name in os.listdir(os.path.join(source, "ir")):
    if name != f"{net_name}.current.csv":
        os.symlink(os.path.join(source, "ir", name), os.path.join(target, "ir", name))

# Rows that leave the pad stay, so that its feed current is unchanged and only the joint is lost.
pad_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
removed = 0
with open(os.path.join(source, "ir", f"{net_name}.current.csv")) as stream, \
        open(os.path.join(target, "ir", f"{net_name}.current.csv"), "w") as copy:
    copy.write(next(stream))
    for line in stream:
        row = line.split(",")
        ends = (node(row, 0), node(row, 3))
        if any(within(*end, channel, True) for end in ends) and not any(within(*end, pad_box, False) for end in ends):
            removed += 1
            continue
        copy.write(line)
if removed == 0:
    sys.exit(f"ERROR: no {net_name} row lies between {pad_name} and its ring")
print(f"{target}: {removed} {net_name} rows between {pad_name} and the ring taken out")

#!/usr/bin/env python3
# Usage: openroad -no_splash -exit -python tests/check_em.py <routed odb> <sign-off ir folder>

import csv
import math
import os
import sys
from collections import defaultdict

import odb

NETS = ("VDD", "VSS")
WORKLOAD_SCALE = 1.25          # 1.25 times peak workload power
DERATE = 0.35                  # LEF limit halved for 125 C over 15 years, then 70%
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20
VIA_REACH_UM = 10              # the analysis moves a via's ends onto grid nodes up to 5 um away


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: em_ratio {message}")
    sys.exit(1)


# LEF LIMITS
# DCCURRENTDENSITY AVERAGE of each layer, mA per um of width or mA per cut
def read_limits(path):
    limits = {}
    kinds = {}
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                continue
            if words[:2] == ["END", layer]:
                layer = None
            elif words[0] == "TYPE":
                kinds[layer] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not a single figure")
                limits[layer] = float(words[2])
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return limits, kinds


# SUPPLY GEOMETRY
# Metal of each net by layer, drawn (straps, rails, via enclosures, ports) or in the pins of cells, macros
# and pads, and its via arrays
class Index:
    def __init__(self, size):
        self.size = size
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        x0, y0, x1, y1 = rect
        for bx in range(x0 // self.size, x1 // self.size + 1):
            for by in range(y0 // self.size, y1 // self.size + 1):
                self.buckets[bx, by].append(item)

    def near(self, x0, y0, x1, y1):
        found = {}
        for bx in range(x0 // self.size, x1 // self.size + 1):
            for by in range(y0 // self.size, y1 // self.size + 1):
                for item in self.buckets.get((bx, by), ()):
                    found[id(item)] = item
        return list(found.values())


def rect_of(box, dx=0, dy=0):
    return (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def read_geometry(block, net_name, bucket):
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"no net {net_name} in the database")
    drawn = defaultdict(lambda: Index(bucket))
    pins = defaultdict(lambda: Index(bucket))
    arrays = defaultdict(lambda: Index(bucket))

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                drawn[box.getTechLayer().getName()].add(rect_of(box), rect_of(box))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = []
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                rect = rect_of(shape, x, y)
                if layer.getType() == "CUT":
                    cuts.append((layer.getName(), rect))
                else:
                    drawn[layer.getName()].add(rect, rect)
            if not cuts:
                raise CheckError(f"{net_name} via {via.getName()} at {x} {y} has no cuts")
            bounds = (min(r[0] for _, r in cuts), min(r[1] for _, r in cuts),
                      max(r[2] for _, r in cuts), max(r[3] for _, r in cuts))
            array = {"layer": cuts[0][0], "box": bounds, "cuts": len(cuts), "current": 0.0, "rows": 0}
            arrays[cuts[0][0]].add(bounds, array)

    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                pins[layer.getName()].add(rect_of(rect), rect_of(rect))

    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if not box.isVia():
                    drawn[box.getTechLayer().getName()].add(rect_of(box), rect_of(box))

    return drawn, pins, arrays


# WIDTH ACROSS A SEGMENT
# The metal that covers the whole segment, measured across it through the segment's own line. Where no
# one shape spans the segment, it is cut at shape edges and the narrowest piece counts.
def covered_width(rects, v):
    spans = sorted((r[1], r[3]) for r in rects)
    low = high = None
    for start, end in spans:
        if high is None or start > high:
            if low is not None and low <= v <= high:
                return high - low
            low, high = start, end
        else:
            high = max(high, end)
    if low is not None and low <= v <= high:
        return high - low
    return 0


def segment_width(indexes, x0, y0, x1, y1):
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    found = [r for index in indexes for r in index.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    if along_x:
        rects = [(r[0], r[1], r[2], r[3]) for r in found]
        u0, v0, u1, v1 = x0, y0, x1, y1
    else:
        rects = [(r[1], r[0], r[3], r[2]) for r in found]
        u0, v0, u1, v1 = y0, x0, y1, x1
    if u0 > u1:
        u0, v0, u1, v1 = u1, v1, u0, v0

    spanning = [r for r in rects if r[0] <= u0 and r[2] >= u1]
    width = min(covered_width(spanning, v0), covered_width(spanning, v1))
    if width > 0:
        return width

    edges = sorted({u0, u1} | {e for r in rects for e in (r[0], r[2]) if u0 < e < u1})
    width = math.inf
    for start, end in zip(edges, edges[1:]):
        middle = (start + end) / 2
        v = v0 + (v1 - v0) * (middle - u0) / (u1 - u0)
        width = min(width, covered_width([r for r in rects if r[0] <= start and r[2] >= end], v))
    return 0 if width == math.inf else width


def distance(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


# CURRENTS
# Rows of one rail's current file, with node positions in database units
def read_rows(path, dbu):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            raise CheckError(f"{path} does not begin with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[i]) * dbu) for i in (1, 2, 4, 5))
                current = abs(float(row[6]))
                if len(row) != 7 or not math.isfinite(current):
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read {','.join(row)}")
            yield number, layer0, x0, y0, layer1, x1, y1, current


# Density of every wire segment and current a cut of every via array, at the workload scale
def measure_net(block, tech, net_name, path, limits):
    dbu = block.getDbUnitsPerMicron()
    drawn, pins, arrays = read_geometry(block, net_name, BUCKET_UM * dbu)
    reach = VIA_REACH_UM * dbu
    rows_read = 0
    wires = []
    unmatched = []

    for number, layer0, x0, y0, layer1, x1, y1, current in read_rows(path, dbu):
        where = f"{net_name} {path}:{number}"
        rows_read += 1

        # A segment on pin metal alone lies inside a cell, macro or pad, whose pins the analysis joins
        # at one point, so it is shown but left to that library.
        if layer0 == layer1:
            if layer0 not in limits:
                raise CheckError(f"{where}: layer {layer0} has no DC current limit")
            width = segment_width([drawn[layer0], pins[layer0]], x0, y0, x1, y1)
            if width <= 0:
                unmatched.append(f"{where}: no {layer0} metal under the segment")
                continue
            density = WORKLOAD_SCALE * current * 1e3 / (width / dbu)
            wires.append({"net": net_name, "layer": layer0, "ends": (x0, y0, x1, y1), "current": current,
                          "width": width, "density": density, "ratio": density / (DERATE * limits[layer0]),
                          "drawn": segment_width([drawn[layer0]], x0, y0, x1, y1) > 0})
            continue

        bottom, top = tech.findLayer(layer0), tech.findLayer(layer1)
        if bottom is None or top is None:
            raise CheckError(f"{where}: unknown layer {layer0} or {layer1}")
        if bottom.getRoutingLevel() > top.getRoutingLevel():
            bottom, top = top, bottom
        if top.getRoutingLevel() != bottom.getRoutingLevel() + 1:
            raise CheckError(f"{where}: {layer0} to {layer1} is not one via layer")
        cut = bottom.getUpperLayer().getName()
        if cut not in limits:
            raise CheckError(f"{where}: via layer {cut} has no DC current limit")
        best = None
        for array in arrays[cut].near(min(x0, x1) - reach, min(y0, y1) - reach,
                                      max(x0, x1) + reach, max(y0, y1) + reach):
            gap = distance(x0, y0, array["box"]) + distance(x1, y1, array["box"])
            if gap <= reach and (best is None or gap < best[0]):
                best = (gap, array)
        if best is None:
            unmatched.append(f"{where}: no {cut} array within {VIA_REACH_UM} um")
            continue
        best[1]["current"] += current
        best[1]["rows"] += 1

    if rows_read == 0:
        raise CheckError(f"{path} holds no segments")
    # The analysis merges the cuts of an array into one resistor or a few, so each array's current is
    # summed over its rows and shared evenly by its cuts.
    vias = []
    for cut, index in arrays.items():
        for array in {id(a): a for bucket in index.buckets.values() for a in bucket}.values():
            array["net"] = net_name
            array["per_cut"] = WORKLOAD_SCALE * array["current"] * 1e3 / array["cuts"]
            array["ratio"] = array["per_cut"] / (DERATE * limits[cut])
            vias.append(array)
    return wires, vias, rows_read, unmatched


def describe_wire(wire, dbu):
    x0, y0, x1, y1 = wire["ends"]
    return (f"{wire['net']} {wire['layer']} ({x0 / dbu:.2f}, {y0 / dbu:.2f}) to ({x1 / dbu:.2f}, {y1 / dbu:.2f}), "
            f"{wire['density']:.3f} mA/um on {wire['width'] / dbu:.2f} um")


def describe_array(array, dbu):
    box = array["box"]
    return (f"{array['net']} {array['layer']} array at ({(box[0] + box[2]) / 2 / dbu:.2f}, "
            f"{(box[1] + box[3]) / 2 / dbu:.2f}), {array['cuts']} cuts, {array['per_cut']:.3f} mA a cut")


def check_net(block, tech, net_name, path, limits, worst, over, worst_pins):
    dbu = block.getDbUnitsPerMicron()
    wires, vias, rows_read, unmatched = measure_net(block, tech, net_name, path, limits)

    pin_wires = 0
    for wire in wires:
        ratio = wire["ratio"]
        if wire["drawn"]:
            over[wire["layer"]] += ratio > 1.0
            if ratio > worst[wire["layer"]][0]:
                worst[wire["layer"]] = (ratio, describe_wire(wire, dbu))
        else:
            pin_wires += 1
            if ratio > worst_pins[0]:
                worst_pins[:] = [ratio, describe_wire(wire, dbu)]

    idle = 0
    for array in vias:
        idle += array["rows"] == 0
        over[array["layer"]] += array["ratio"] > 1.0
        if array["ratio"] > worst[array["layer"]][0]:
            worst[array["layer"]] = (array["ratio"], describe_array(array, dbu))

    print(f"{net_name}: {rows_read} rows, {len(wires) - pin_wires} wire segments, {pin_wires} segments on pin metal, "
          f"{len(vias)} via arrays ({idle} merged into a neighbour's row), {len(unmatched)} rows without geometry")
    return unmatched


def main():
    if len(sys.argv) != 3:
        fail("not measured, usage: check_em.py <routed odb> <sign-off ir folder>")
    odb_path, ir_folder = sys.argv[1:]
    if "FLOW_HOME" not in os.environ:
        fail("not measured, FLOW_HOME is not set")
    lef_path = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    for path in [odb_path, lef_path] + [os.path.join(ir_folder, f"{net}.current.csv") for net in NETS]:
        if not os.path.isfile(path):
            fail(f"not measured, {path} is missing")

    try:
        limits, kinds = read_limits(lef_path)
        db = odb.dbDatabase.create()
        odb.read_db(db, odb_path)
        block = db.getChip().getBlock()
        tech = db.getTech()
        worst = defaultdict(lambda: (0.0, "no current"))
        over = defaultdict(int)
        worst_pins = [0.0, "none"]
        unmatched = []
        for net in NETS:
            unmatched += check_net(block, tech, net, os.path.join(ir_folder, f"{net}.current.csv"), limits,
                                   worst, over, worst_pins)
    except CheckError as error:
        fail(f"not measured, {error}")

    print(f"{'layer':<10} {'limit':>14} {'over':>5} {'worst':>6}  where")
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA a cut"
        ratio, text = worst[layer]
        print(f"{layer:<10} {DERATE * limits[layer]:>5.2f} {unit:<8} {over[layer]:>5} {ratio:>6.3f}  {text}")

    print(f"Not judged, worst on pin metal {worst_pins[0]:.3f}: {worst_pins[1]}")
    for line in unmatched[:10]:
        print(line)
    if unmatched:
        fail(f"not measured on {len(unmatched)} rows, the first above")
    layer, (ratio, text) = max(worst.items(), key=lambda item: item[1][0])
    verdict = "PASS" if ratio <= 1.0 else "FAIL"
    print(f"{verdict}: em_ratio {ratio:.3f} at {WORKLOAD_SCALE} times the workload current, "
          f"limit {DERATE} of the LEF figure, {sum(over.values())} over it, worst {text}")
    sys.exit(0 if ratio <= 1.0 else 1)


if __name__ == "__main__":
    main()

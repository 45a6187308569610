#!/usr/bin/env python3
# Usage: openroad -no_splash -exit -python tests/ir_em_record.py <run> <final odb> <sign-off output folder> <record folder>

import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em
from check_em import CheckError, DERATE, NETS, WORKLOAD_SCALE

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = "tests/ir_em_record.py"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PLACE_UM = 10                  # a worse item this close on the same rail and layer stands for the place
EAST_MARGIN_UM = 100           # west of the keep-out, still counted as the grid beside it
PICTURE_PX = 320
JOINT_TOLERANCE = 0.01         # of a rail's current: above the current files' rounding, below any joint's share


def fail(message):
    print(f"FAIL: ir_em_record {message}")
    sys.exit(1)


def need_name(name):
    need(os.path.join(ROOT, name))
    return name


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


# SIGN-OFF OUTPUT
def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            report = json.load(stream)
        figures = report["figures"]
        power = report["checks"]["power"]
        drops = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        found = {name: figures[name] for name in ("power_mw", "pad_power_mw", "workload_ns", "ir_drop_pct")}
        total = next(item["text"] for item in power["items"] if item["name"] == "total")
        databases = {name: digest for name, digest in report["inputs"].items() if name.endswith(".odb")}
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        raise CheckError(f"{path} has no {error} where sign-off puts its power and IR results")
    if not all(isinstance(value, (int, float)) for value in found.values()):
        raise CheckError(f"{path}: a power or IR figure is not a number")
    match = re.search(r"mode (\S+), corner (\S+)$", total)
    if match is None:
        raise CheckError(f"{path}: cannot read the power total '{total}'")
    for net in NETS:
        if f"drop/{net}" not in drops:
            raise CheckError(f"{path} gives no IR drop for {net}")
    found.update(mode=match.group(1), corner=match.group(2), databases=databases, drops=drops)
    return found


# The window is the workload run's own: its command line gives the times and its FIGURE lines their names.
def read_window(folder):
    path = need(os.path.join(folder, "activity", "run.log.cmd"))
    with open(path) as stream:
        command = stream.read()
    times = {}
    for key in ("from", "to"):
        match = re.search(rf"\+so_{key}_ns=(\S+)", command)
        if match is None:
            raise CheckError(f"{path} gives no +so_{key}_ns")
        times[key] = float(match.group(1))

    path = need(os.path.join(folder, "activity", "run.log"))
    names = {}
    with open(path) as stream:
        for line in stream:
            match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+(?:[eE][-+]?[0-9]+)?)", line.strip())
            if match is None:
                continue
            for key, value in times.items():
                if float(match.group(2)) == value:
                    names.setdefault(key, match.group(1))
    return {"from": times["from"], "to": times["to"], "from_name": names.get("from"), "to_name": names.get("to")}


# Feed points are in the units of the database that sign-off read, which is this one.
def read_ir_script(folder, net):
    path = need(os.path.join(folder, "ir", f"{net}.tcl"))
    volts = sources = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("set ::so::volts "):
                match = re.fullmatch(r'set ::so::volts "([0-9.]+)"\s*', line)
                if match is None:
                    raise CheckError(f"{path}: cannot read {line.strip()}")
                volts = float(match.group(1))
            elif line.startswith("set ::so::sources "):
                sources = [(layer, tuple(int(v) for v in box)) for layer, *box in
                           re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    if volts is None or not sources:
        raise CheckError(f"{path} gives no supply voltage or no feed points")
    return volts, sources


def read_ir_log(folder, net):
    path = need(os.path.join(folder, "ir", f"{net}.log"))
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^Total power\s*:\s*(\S+) W$", text, re.M)
    if match is None or "SCRIPT FINISHED" not in text:
        raise CheckError(f"{path} gives no total power, or the analysis did not finish")
    return float(match.group(1))


def read_voltages(path, net, volts):
    points = []
    worst = None
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != VOLTAGE_HEADER:
            missing = [name for name in VOLTAGE_HEADER if name not in (header or [])]
            raise CheckError(f"{path} does not begin with the header {','.join(VOLTAGE_HEADER)}"
                             + (f" (no {', '.join(missing)})" if missing else ""))
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(v) for v in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {','.join(row)}")
            drop = volts - voltage if net != "VSS" else voltage
            points.append((x, y, drop))
            if worst is not None and drop == worst["drop"]:
                worst["ties"] += 1
            elif worst is None or drop > worst["drop"]:
                worst = {"drop": drop, "instance": row[0], "terminal": row[1], "layer": row[2], "x": x, "y": y,
                         "ties": 0}
    if not points:
        raise CheckError(f"{path} holds no voltages")
    return points, worst


# PADS AND JOINTS
def inside(x, y, rect):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def supply_shapes(block, net_name):
    rings, stripes, ring_vias = [], [], []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia():
                if box.getWireShapeType() == "RING":
                    ring_vias.append(check_em.rect_of(box))
                continue
            shape = (box.getTechLayer().getName(), check_em.rect_of(box))
            (rings if box.getWireShapeType() == "RING" else stripes).append(shape)
    if not rings:
        raise CheckError(f"{net_name} has no core ring")
    return rings, stripes, ring_vias


def find_pads(block, sources):
    dbu = block.getDbUnitsPerMicron()
    core = check_em.rect_of(block.getCoreArea())
    pads = {}
    for inst in block.getInsts():
        if not inst.getMaster().isPad():
            continue
        box = check_em.rect_of(inst.getBBox())
        for net, feeds in sources.items():
            for layer, feed in feeds:
                if not inside((feed[0] + feed[2]) // 2, (feed[1] + feed[3]) // 2, box):
                    continue
                if inst.getName() in pads:
                    raise CheckError(f"pad {inst.getName()} holds two feed points")
                side = ("east" if box[0] >= core[2] else "west" if box[2] <= core[0] else
                        "north" if box[1] >= core[3] else "south" if box[3] <= core[1] else None)
                if side is None:
                    raise CheckError(f"pad {inst.getName()} is not outside the core")
                pads[inst.getName()] = {"name": inst.getName(), "master": inst.getMaster().getName(), "net": net,
                                        "box": box, "side": side, "feed": feed, "layer": layer}
    for net, feeds in sources.items():
        for layer, feed in feeds:
            if not any(pad["feed"] == feed and pad["net"] == net for pad in pads.values()):
                raise CheckError(f"no pad holds the {net} feed point on {layer} at "
                                 f"({(feed[0] + feed[2]) / 2 / dbu:.2f}, {(feed[1] + feed[3]) / 2 / dbu:.2f})")
    return pads


# A joint is the rail's own metal, not its ring, from the pad to a ring shape. It can be several abutting
# shapes: where pdngen stops a joint short of the ring, the pad joint script carries it over the ring with a
# shape of its own (u_pad_vss_w0), so shapes that touch on one layer are followed, within the pad's span along
# its edge and outside the core.
def find_joints(pads, shapes, core):
    joints = {net: [] for net in NETS}
    for pad in pads.values():
        box = pad["box"]
        along_y = pad["side"] in ("east", "west")
        for net in NETS:
            rings, stripes, _ = shapes[net]
            span = (1, 3) if along_y else (0, 2)
            nearby = [(layer, rect) for layer, rect in stripes if not overlap(rect, core)
                      and box[span[0]] <= rect[span[0]] and rect[span[1]] <= box[span[1]]]
            members = [shape for shape in nearby if overlap(shape[1], box)]
            grown = True
            while grown:
                grown = False
                for shape in nearby:
                    if shape not in members and any(layer == shape[0] and overlap(rect, shape[1])
                                                    for layer, rect in members):
                        members.append(shape)
                        grown = True
            if not any(overlap(rect, ring) for _, rect in members for _, ring in rings):
                continue

            # Width across the run, of the shapes that lie off the ring
            off_ring = [rect for _, rect in members if not any(inside(rect[0], rect[1], ring)
                                                               and inside(rect[2], rect[3], ring) for _, ring in rings)]
            width = min((rect[span[1]] - rect[span[0]] for rect in off_ring), default=None)
            joints[net].append({"pad": pad["name"], "shapes": members, "width": width})
    return joints


# A joint's current into the ring is that of the rows that run from its metal off the ring onto the ring: its
# TopVia2 arrays and, where it merges with the ring's own TopMetal2, its wire. Rows that cross the ring's outer
# edge elsewhere are summed apart.
def joint_currents(path, dbu, joints, rings):
    outer = (min(r[0] for _, r in rings), min(r[1] for _, r in rings),
             max(r[2] for _, r in rings), max(r[3] for _, r in rings))
    into = {joint["pad"]: 0.0 for joint in joints}
    elsewhere = 0.0

    def on_ring(x, y):
        return any(inside(x, y, rect) for _, rect in rings)

    for number, layer0, x0, y0, layer1, x1, y1, current in check_em.read_rows(path, dbu):
        first, second = on_ring(x0, y0), on_ring(x1, y1)
        if first == second:
            continue
        x, y = (x1, y1) if first else (x0, y0)
        if inside(x, y, outer):
            continue
        owner = next((joint["pad"] for joint in joints
                      if any(inside(x, y, rect) for _, rect in joint["shapes"])), None)
        if owner is None:
            elsewhere += current
        else:
            into[owner] += current
    return into, elsewhere


def feed_currents(path, dbu, pads, net):
    feeds = [pad for pad in pads.values() if pad["net"] == net]
    layers = {pad["layer"] for pad in feeds}
    totals = {pad["name"]: 0.0 for pad in feeds}
    rows = {pad["name"]: 0 for pad in feeds}

    def feed_of(layer, x, y):
        if layer in layers:
            for pad in feeds:
                if layer == pad["layer"] and inside(x, y, pad["feed"]):
                    return pad["name"]
        return None

    count = 0
    for number, layer0, x0, y0, layer1, x1, y1, current in check_em.read_rows(path, dbu):
        count += 1
        first, second = feed_of(layer0, x0, y0), feed_of(layer1, x1, y1)
        if (first is None) != (second is None):
            totals[first or second] += current
            rows[first or second] += 1
    if count == 0:
        raise CheckError(f"{path} holds no segments")
    for name, hits in rows.items():
        if hits == 0:
            raise CheckError(f"{path}: no segment leaves the {net} feed point of pad {name}")
    return totals


# PLACES
def centre(item):
    x0, y0, x1, y1 = item["ends"] if "ends" in item else item["box"]
    return (x0 + x1) / 2, (y0 + y1) / 2


# A via array that the ring drew belongs to the ring, even under a joint.
def classify(item, joints, rings, ring_vias, east, touches):
    x, y = centre(item)
    is_wire = "ends" in item
    layers = (item["layer"],) + touches.get(item["layer"], ())
    if is_wire or not any(inside(x, y, rect) for rect in ring_vias):
        for joint in joints:
            if any(layer in layers and inside(x, y, rect) for layer, rect in joint["shapes"]):
                return "pad joint", joint["pad"]
    if is_wire:
        if any(layer == item["layer"] and inside(x, y, rect) for layer, rect in rings):
            return "ring", None
        x0, y0, x1, y1 = item["ends"]
        if any(inside(x0, y0, rect) or inside(x1, y1, rect) for _, rect in rings):
            return "ring to grid", None
    elif any(inside(x, y, rect) for _, rect in rings):
        return "ring to grid", None
    if inside(x, y, east):
        return "east grid", None
    return "grid", None


def worst_places(items, count, dbu):
    chosen = []
    for item in sorted(items, key=lambda one: -one["ratio"]):
        x, y = centre(item)
        if any(other["net"] == item["net"] and other["layer"] == item["layer"]
               and math.hypot(x - centre(other)[0], y - centre(other)[1]) <= PLACE_UM * dbu for other in chosen):
            continue
        chosen.append(item)
        if len(chosen) == count:
            break
    return chosen


# PICTURE
# An indexed PNG written with zlib alone: the flow's Python has no imaging package.
def ramp(fraction):
    stops = [(0.0, (30, 60, 200)), (0.25, (40, 170, 230)), (0.5, (60, 190, 90)), (0.75, (240, 210, 40)),
             (1.0, (215, 40, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, palette, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(row) for row in pixels)
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
                    for key, value in notes.items())
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)) + text
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def voltage_picture(path, points, worst, cross, frame, outlines, feeds, levels, notes):
    background, line, mark = 0, 1, 2
    first = 3
    palette = [(255, 255, 255), (150, 150, 150), (0, 0, 0)] + [ramp(i / (levels - 1)) for i in range(levels)]
    span = max(frame[2] - frame[0], frame[3] - frame[1])
    scale = (PICTURE_PX - 1) / span
    width = round((frame[2] - frame[0]) * scale) + 1
    height = round((frame[3] - frame[1]) * scale) + 1
    bar = 12
    pixels = [[background] * width for _ in range(height + bar + 4)]

    def pixel(x, y):
        return round((x - frame[0]) * scale), height - 1 - round((y - frame[1]) * scale)

    for x0, y0, x1, y1 in outlines:
        (c0, r1), (c1, r0) = pixel(x0, y0), pixel(x1, y1)
        for c in range(c0, c1 + 1):
            pixels[r0][c] = pixels[r1][c] = line
        for r in range(r0, r1 + 1):
            pixels[r][c0] = pixels[r][c1] = line

    # Each pixel shows the worst drop among the pins in it
    top = max(worst, 1e-12)
    for x, y, drop in points:
        column, row = pixel(x, y)
        level = first + min(levels - 1, int(levels * max(drop, 0.0) / top))
        if 0 <= row < height and 0 <= column < width and (pixels[row][column] < first or level > pixels[row][column]):
            pixels[row][column] = level

    for x, y, size in feeds:
        column, row = pixel(x, y)
        for r in range(row - size, row + size + 1):
            for c in range(column - size, column + size + 1):
                if 0 <= r < height and 0 <= c < width:
                    pixels[r][c] = mark

    column, row = pixel(*cross)
    for step in range(-5, 6):
        for r, c in ((row + step, column), (row, column + step)):
            if 0 <= r < height and 0 <= c < width:
                pixels[r][c] = mark

    for i in range(levels):
        for r in range(height + 4, height + 4 + bar):
            for c in range(i * width // levels, (i + 1) * width // levels):
                pixels[r][c] = first + i
    write_png(path, pixels, palette, notes)


# RECORD
def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for i, cell in enumerate(row):
            lines.append(("   * - " if i == 0 else "     - ") + (str(cell) if cell != "" else "-"))
    return lines + [""]


def um(value, dbu):
    return f"{value / dbu:,.2f}"


def place_text(item, dbu):
    x, y = centre(item)
    if "ends" in item:
        x0, y0, x1, y1 = item["ends"]
        return f"({um(x0, dbu)}, {um(y0, dbu)}) to ({um(x1, dbu)}, {um(y1, dbu)})"
    return f"({um(x, dbu)}, {um(y, dbu)})"


def load_text(item, dbu):
    if "ends" in item:
        return f"{item['density']:.3f} mA/um on {item['width'] / dbu:.2f} um"
    return f"{item['per_cut']:.3f} mA a cut, {item['cuts']} cuts"


def kind_text(item):
    return item["class"] + (f" ({item['pad']})" if item["pad"] else "")


def link_text(link):
    return f"{link['net']} at ``{link['pad']['name']}``"


def places_table(items, dbu):
    rows = [[f"{item['ratio']:.3f}", item["net"], item["layer"], place_text(item, dbu), load_text(item, dbu),
             kind_text(item)] for item in items]
    return table(["ratio", "rail", "layer", "place (um)", "at 1.25 times", "where"], rows)


def main():
    if len(sys.argv) != 5:
        fail("usage: ir_em_record.py <run> <final odb> <sign-off output folder> <record folder>")
    run, odb_path, folder, record = sys.argv[1:]
    if not run.strip():
        fail("the run has no name")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    lef_path = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    tag = os.path.basename(os.path.normpath(folder))

    try:
        for path in [odb_path, lef_path, os.path.join(ROOT, "signoff/kenora.toml"),
                     os.path.join(ROOT, "signoff/kenora.limits.toml")]:
            need(path)
        for net in NETS:
            for suffix in ("current.csv", "voltage.csv", "tcl", "log"):
                need(os.path.join(folder, "ir", f"{net}.{suffix}"))
        report = read_report(folder)
        window = read_window(folder)
        try:
            with open(os.path.join(ROOT, "signoff/kenora.limits.toml"), "rb") as stream:
                drop_limit = tomllib.load(stream)["limits"]["ir_drop_pct"]
            # The [power] table may stand in the configuration or in a file that it includes.
            configured = {}
            files = ["signoff/kenora.toml"]
            while files:
                with open(os.path.join(ROOT, need_name(files.pop(0))), "rb") as stream:
                    loaded = tomllib.load(stream)
                configured.update(loaded.get("power", {}))
                files += loaded.get("include", [])
            if "from_ns" not in configured or "to_ns" not in configured:
                raise KeyError("[power] from_ns and to_ns")
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise CheckError(f"the sign-off configuration gives no IR drop limit or power window ({error})")

        with open(odb_path, "rb") as stream:
            digest = hashlib.file_digest(stream, "sha256").hexdigest()
        if digest not in report["databases"].values():
            raise CheckError(f"{odb_path} (sha256 {digest[:12]}) is not the database that sign-off read "
                             f"({', '.join(f'{n} {d[:12]}' for n, d in report['databases'].items())})")
        if abs(window["to"] - window["from"] - report["workload_ns"]) > 1.0:
            raise CheckError(f"the workload window {window['from']} to {window['to']} ns is not "
                             f"report.json's workload_ns {report['workload_ns']}")

        limits, kinds = check_em.read_limits(lef_path)
        db = odb.dbDatabase.create()
        odb.read_db(db, odb_path)
        block = db.getChip().getBlock()
        tech = db.getTech()
        dbu = block.getDbUnitsPerMicron()
        core = check_em.rect_of(block.getCoreArea())

        # The keep-out is the one hard placement blockage.
        hard = [check_em.rect_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
        if len(hard) != 1:
            raise CheckError(f"{len(hard)} hard placement blockages, where the keep-out is the only one")
        keepout = hard[0]

        ir = {}
        sources = {}
        for net in NETS:
            volts, sources[net] = read_ir_script(folder, net)
            watts = read_ir_log(folder, net)
            points, worst = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"), net, volts)
            ir[net] = {"volts": volts, "watts": watts, "points": points, "worst": worst}
        worst_pct = max(100 * ir[net]["worst"]["drop"] / ir[net]["volts"] for net in NETS)
        if abs(worst_pct - report["ir_drop_pct"]) > 0.001:
            raise CheckError(f"the voltage files' worst drop {worst_pct:.4f}% is not report.json's "
                             f"ir_drop_pct {report['ir_drop_pct']:.4f}%")

        pads = find_pads(block, sources)
        shapes = {net: supply_shapes(block, net) for net in NETS}
        joints = find_joints(pads, shapes, core)
        east_pads = [pad["box"] for pad in pads.values() if pad["side"] == "east"]
        east = (keepout[0] - EAST_MARGIN_UM * dbu, core[1], core[2],
                max([keepout[3]] + [box[3] for box in east_pads]))

        touches = {layer.getName(): (layer.getLowerLayer().getName(), layer.getUpperLayer().getName())
                   for layer in tech.getLayers() if layer.getType() == "CUT" and layer.getLowerLayer()
                   and layer.getUpperLayer()}

        judged = []
        pin_worst = None
        pad_metal = None
        unmatched = []
        links = []
        for net in NETS:
            path = os.path.join(folder, "ir", f"{net}.current.csv")
            for name, total in feed_currents(path, dbu, pads, net).items():
                pads[name]["total"] = total
            amperes = sum(pad["total"] for pad in pads.values() if pad["net"] == net)
            expected = ir[net]["watts"] / ir[NETS[0]]["volts"]
            if abs(amperes - expected) > 0.01 * expected:
                raise CheckError(f"{net}'s feed points pass {amperes * 1e3:.2f} mA, and its analysis "
                                 f"draws {expected * 1e3:.2f} mA")
            ir[net]["amperes"] = amperes

            into, elsewhere = joint_currents(path, dbu, joints[net], shapes[net][0])
            joined = sum(into.values())
            if abs(joined - amperes) > JOINT_TOLERANCE * amperes:
                raise CheckError(f"the {net} joints carry {joined * 1e3:.2f} mA into the ring, and the rail's pads "
                                 f"pass {amperes * 1e3:.2f} mA ({100 * JOINT_TOLERANCE:.0f}% allowed)")
            ir[net]["joined"] = joined
            ir[net]["elsewhere"] = elsewhere

            wires, vias, _, missed = check_em.measure_net(block, tech, net, path, limits)
            unmatched += missed
            rings, _, ring_vias = shapes[net]
            ring_box = (min(r[0] for _, r in rings), min(r[1] for _, r in rings),
                        max(r[2] for _, r in rings), max(r[3] for _, r in rings))
            for item in wires + vias:
                if "ends" in item and not item["drawn"]:
                    if not inside(*centre(item), ring_box):
                        if pad_metal is None or item["current"] > pad_metal["current"]:
                            pad_metal = item
                    elif pin_worst is None or item["ratio"] > pin_worst["ratio"]:
                        pin_worst = item
                    continue
                item["class"], item["pad"] = classify(item, joints[net], rings, ring_vias, east, touches)
                judged.append(item)

            for pad in pads.values():
                items = [item for item in judged if item["net"] == net and item["pad"] == pad["name"]]
                joint = next((joint for joint in joints[net] if joint["pad"] == pad["name"]), None)
                links.append({"pad": pad, "net": net, "items": items,
                              "width": joint["width"] if joint else None,
                              "current": into[pad["name"]] if joint else None})
        if unmatched:
            raise CheckError(f"{len(unmatched)} current rows have no geometry, the first {unmatched[0]}")
    except CheckError as error:
        fail(error)

    os.makedirs(record, exist_ok=True)
    ends = [f"``{window[key + '_name']}`` ({window[key]:,.0f} ns)" if window[key + "_name"] else
            f"{window[key]:,.0f} ns" for key in ("from", "to")]
    window_text = f"from {ends[0]} to {ends[1]}"
    same_window = (configured.get("from_ns") in (window["from_name"], window["from"])
                   and configured.get("to_ns") in (window["to_name"], window["to"]))
    source_note = f"{run}, sign-off output ``{folder}``"

    lines = [f".. Generated by {SCRIPT} from {run}: sign-off output {folder}, database {odb_path}.", ""]
    title = f"IR drop and current density, {run} ({tag})"
    lines += [title, "=" * len(title), ""]
    lines += [f"This record is generated by ``{SCRIPT}`` from {run}. It reads the IR results that sign-off wrote "
              f"to ``{folder}/ir`` and the final database ``{odb_path}`` (sha256 ``{digest[:12]}``, the database "
              f"that sign-off read). Every figure below is from this run.", ""]

    # WINDOW AND POWER
    lines += ["Workload window and power", "-------------------------", ""]
    lines += [f"Sign-off took the power of the workload run {window_text}, "
              f"{report['workload_ns']:,.0f} ns, in mode ``{report['mode']}`` at the ``{report['corner']}`` "
              f"corner. Its power figure over that window is {report['power_mw']:.2f} mW. The IR analysis leaves "
              f"out the pads' own {report['pad_power_mw']:.2f} mW and spreads "
              f"{ir[NETS[0]]['watts'] * 1e3:.1f} mW over each core rail, "
              f"{ir[NETS[0]]['watts'] / ir[NETS[0]]['volts'] * 1e3:.1f} mA "
              f"at {ir[NETS[0]]['volts']:.2f} V.", ""]
    lines += [f"The checkout's sign-off configuration takes the window from ``{configured.get('from_ns')}`` to "
              f"``{configured.get('to_ns')}``, " + ("the same window." if same_window else
              "so this run's window is not the one that it names now."), ""]

    # STATIC DROP
    lines += ["Static drop", "-----------", ""]
    lines += [f"The drop is the analysis' static drop at the workload power, with each rail held ideal at its pads' "
              f"feed points. The specification holds it to {drop_limit}% of the supply (2% at 1.25 times peak "
              f"power). The voltage files hold the supply pins of cells and macros, not the grid's own nodes.", ""]
    lines += [f"Worst drop a rail, {source_note}:", ""]
    rows = []
    for net in NETS:
        worst = ir[net]["worst"]
        rows.append([net, f"{worst['drop'] * 1e3:.2f}", f"{100 * worst['drop'] / ir[net]['volts']:.3f}",
                     f"{drop_limit}", f"``{worst['instance']}`` {worst['terminal']}"
                     + (f" and {worst['ties']:,} more at the same voltage" if worst["ties"] else ""), worst["layer"],
                     f"({worst['x']:,.2f}, {worst['y']:,.2f})"])
    lines += table(["rail", "worst drop (mV)", "of the supply (%)", "limit (%)", "pin", "layer", "place (um)"], rows)
    lines += ["Sign-off's own items for the same results::", ""]
    lines += [f"  drop/{net}  {report['drops'][f'drop/{net}']}" for net in NETS] + [""]

    for net in NETS:
        worst = ir[net]["worst"]
        name = f"ir_{net}.png"
        outlines = [core, keepout] + [pad["box"] for pad in pads.values()]
        frame = (min(box[0] for box in outlines) - 20 * dbu, min(box[1] for box in outlines) - 20 * dbu,
                 max(box[2] for box in outlines) + 20 * dbu, max(box[3] for box in outlines) + 20 * dbu)
        feeds = [((pad["feed"][0] + pad["feed"][2]) / 2, (pad["feed"][1] + pad["feed"][3]) / 2, 2)
                 for pad in pads.values() if pad["net"] == net]
        points = [(x * dbu, y * dbu, drop) for x, y, drop in ir[net]["points"]]
        voltage_picture(os.path.join(record, name), points, worst["drop"], (worst["x"] * dbu, worst["y"] * dbu),
                        frame, outlines, feeds, 16,
                        {"Title": f"{net} static drop, {run}",
                         "Source": f"{SCRIPT} from {folder}/ir/{net}.voltage.csv",
                         "Comment": f"blue no drop, red {worst['drop'] * 1e3:.2f} mV, in 16 steps"})
        lines += [f".. figure:: {name}", "",
                  f"   {net} drop at the supply pins, {source_note}: blue is no drop and red the worst, "
                  f"{worst['drop'] * 1e3:.2f} mV, in 16 equal steps (the strip below the map). Black squares are "
                  f"the feed points, the black cross the worst pin, grey lines the core, the keep-out and "
                  f"the supply pads.", ""]

    # PADS
    lines += ["Supply pads", "-----------", ""]
    lines += ["A pad's current is the sum over the segments that leave its feed point. The current files give "
              "magnitudes alone, and every feed point is its rail's extreme potential, so all of them flow away "
              "from it. Part of it enters the core ring through the pad's own joint, and the rest runs along the "
              "pad ring's rail and enters through the joints at other pads (next section). The specification's "
              "power and electromigration budgets give the current that a pad connection is sized for.", ""]
    lines += [f"Current a pad at the workload, {source_note}:", ""]
    rows = []
    for net in NETS:
        for pad in sorted((p for p in pads.values() if p["net"] == net), key=lambda p: (p["side"], p["feed"][1])):
            feed = pad["feed"]
            link = next(link for link in links if link["pad"] is pad and link["net"] == net)
            joined = link["current"] or 0.0
            rows.append([f"``{pad['name']}``", net, pad["side"],
                         f"({um((feed[0] + feed[2]) / 2, dbu)}, {um((feed[1] + feed[3]) / 2, dbu)})",
                         f"{pad['total'] * 1e3:.2f}", f"{joined * 1e3:.2f}" if link["width"] else "no joint",
                         f"{(pad['total'] - joined) * 1e3:.2f}",
                         f"{100 * pad['total'] / ir[net]['amperes']:.1f}", f"{WORKLOAD_SCALE * pad['total'] * 1e3:.2f}"])
        rows.append([f"all {net} pads", net, "", "", f"{ir[net]['amperes'] * 1e3:.2f}", "", "", "100.0",
                     f"{WORKLOAD_SCALE * ir[net]['amperes'] * 1e3:.2f}"])
    lines += table(["pad", "rail", "side", "feed point (um)", "current (mA)", "through its joint (mA)",
                    "along the pad ring (mA)", "share (%)", "at 1.25 times (mA)"], rows)

    # CURRENT DENSITY
    lines += ["Current density", "---------------", ""]
    lines += [f"The ratio is the current at {WORKLOAD_SCALE} times the workload over {DERATE} of the technology "
              f"LEF's DC limit (halved for a 125 C junction over 15 years, then 70%), as ``tests/check_em.py`` "
              f"computes it: a wire segment's current over the width of the supply metal across it, and a via "
              f"array's current shared evenly by its cuts. Metal inside the pins of cells, macros and pads is left out, "
              f"as that check leaves it out. In the lists of places, a worse item within {PLACE_UM} um on the same rail and layer "
              f"stands for its neighbours.", ""]
    rows = []
    layers = sorted({item["layer"] for item in judged}, key=lambda name: tech.findLayer(name).getNumber())
    for layer in layers:
        items = [item for item in judged if item["layer"] == layer]
        by_net = {net: max((item["ratio"] for item in items if item["net"] == net), default=0.0) for net in NETS}
        top = max(items, key=lambda item: item["ratio"])
        unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA a cut"
        rows.append([layer, f"{DERATE * limits[layer]:.2f} {unit}"] + [f"{by_net[net]:.3f}" for net in NETS]
                    + [sum(item["ratio"] > 1.0 for item in items),
                       f"{top['net']} {place_text(top, dbu)}, {load_text(top, dbu)}, {kind_text(top)}"])
    lines += [f"Worst ratio a layer, {source_note}:", ""]
    lines += table(["layer", "derated limit"] + [f"{net} worst" for net in NETS] + ["over 1", "worst place (um)"], rows)

    lines += [f"The five worst places, {source_note}:", ""]
    lines += places_table(worst_places(judged, 5, dbu), dbu)

    # JOINTS
    lines += ["Pad and ring joints", "-------------------", ""]
    lines += ["Each supply pad can have a joint of either rail: on the rail's own pads it takes the feed, and on "
              "the other rail's pads it joins the pad ring's rail to the core ring. A joint can be several "
              "abutting shapes, as where the pad joint script carries a joint that pdngen stopped short over the "
              "ring. Its width is that of its narrowest shape off the ring, across the joint. Its current is the "
              "current that passes from its metal onto the ring at the workload, through its TopVia2 arrays and, "
              "where it meets the ring's own TopMetal2, through that metal. Its cuts on the ring are those of its "
              "own via arrays there, not the ring's, and its ratios are the worst of its wire segments and of "
              f"its via arrays, {source_note}.", ""]
    rows = []
    for link in sorted(links, key=lambda link: (link["pad"]["side"], link["pad"]["feed"][1], link["net"])):
        pad = link["pad"]
        wire = max((item for item in link["items"] if "ends" in item), key=lambda item: item["ratio"], default=None)
        via = max((item for item in link["items"] if "ends" not in item), key=lambda item: item["ratio"],
                  default=None)
        rings = shapes[link["net"]][0]
        cuts = sum(item["cuts"] for item in link["items"]
                   if "ends" not in item and any(inside(*centre(item), rect) for _, rect in rings))
        rows.append([f"``{pad['name']}``", link["net"], "feed" if link["net"] == pad["net"] else "pad ring rail",
                     um(link["width"], dbu) if link["width"] else "no joint", cuts if link["width"] else "",
                     f"{link['current'] * 1e3:.2f}" if link["current"] is not None else "",
                     f"{wire['ratio']:.3f}" if wire else "",
                     f"{via['ratio']:.3f} ({via['layer']}, {via['cuts']} cuts)" if via else ""])
    lines += table(["pad", "rail", "joint", "width (um)", "cuts on the ring", "into the ring (mA)", "wire ratio",
                    "via array ratio"], rows)
    for net in NETS:
        lines += [f"The {net} joints together carry {ir[net]['joined'] * 1e3:.2f} mA into the ring, against the "
                  f"rail's {ir[net]['amperes'] * 1e3:.2f} mA. Outside the joints, "
                  f"{ir[net]['elsewhere'] * 1e3:.3f} mA crosses the ring's outer edge."]
    lines += [""]
    smallest = min((link for link in links if link["current"]),
                   key=lambda link: link["current"] / ir[link["net"]]["amperes"])
    lines += [f"The record fails when a rail's joints differ from its current by more than "
              f"{100 * JOINT_TOLERANCE:.0f}% of it. The current files give four significant digits, so their "
              f"rounding moves a sum by at most 0.05%, and the current that crosses the ring's outer edge outside "
              f"the joints is given above. The smallest joint, {link_text(smallest)}, carries "
              f"{100 * smallest['current'] / ir[smallest['net']]['amperes']:.1f}% of its rail, so a joint that the "
              f"record does not recognise fails it.", ""]
    missing = [link_text(link) for link in links if link["width"] is None]
    if missing:
        lines += ["No joint reaches the core ring for " + ", ".join(missing) + ". A pad's feed without a joint "
                  "reaches the core along the pad ring's rail alone.", ""]

    lines += [f"The five worst places on the rings and where the grid meets them (strap and followpin ends, "
              f"and the via arrays on the ring), {source_note}:", ""]
    lines += places_table(worst_places([item for item in judged if item["class"] in ("ring", "ring to grid")],
                                       5, dbu), dbu)

    lines += [f"The five worst places of the grid by the east pads beside the keep-out, {source_note}. "
              f"This is the core from {EAST_MARGIN_UM} um west of the keep-out to its east edge, and from its "
              f"south edge to the top of the east supply pads ({um(east[0], dbu)} to {um(east[2], dbu)} um "
              f"by {um(east[1], dbu)} to {um(east[3], dbu)} um), without the ring and the joints:", ""]
    lines += places_table(worst_places([item for item in judged if item["class"] == "east grid"], 5, dbu), dbu)

    # NOT COVERED
    lines += ["Not covered", "-----------", ""]
    if pin_worst is not None:
        lines += [f"- Metal inside the pins of cells and macros is not judged. Its worst is "
                  f"{pin_worst['ratio']:.3f} of the derated limit, {pin_worst['net']} {pin_worst['layer']} "
                  f"{place_text(pin_worst, dbu)}, {load_text(pin_worst, dbu)}."]
    if pad_metal is not None:
        lines += [f"- The pad ring's rails run in the pins of the pads and I/O fillers, which are the pad "
                  f"library's and not judged. The largest current there is {pad_metal['current'] * 1e3:.2f} mA at "
                  f"the workload, {pad_metal['net']} {pad_metal['layer']} {place_text(pad_metal, dbu)}."]
    lines += ["- The drop is static, with ideal supplies at the feed points. Dynamic drop, the package, the bond "
              "wires and the pad cells are not analysed, and the pads' own current is left out. How the current "
              "divides between a pad's joint and the pad ring's rail depends on where the feed points lie.",
              "- The current files give no direction, so a pad's current rests on its feed point being the "
              "rail's extreme potential, and the sum over the pads is checked against the rail's current.",
              "- The voltage files hold pins alone, so the maps show no drop along the wires of the grid.", ""]

    out = os.path.join(record, "ir_em.rst")
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"wrote {out}, {record}/ir_VDD.png and {record}/ir_VSS.png for {run} from {folder}")


if __name__ == "__main__":
    main()

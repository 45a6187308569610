#!/usr/bin/env python3
"""Routes the nets that the functional patch edited and keeps every other wire of the database.

Run inside the flow's make (flow/functional_eco.mk), which sets the flow's variables:
openroad -python flow/eco_route.py <placed odb> <routed odb> <report> <round>

Each round is a session of its own. A round that ends with markers on held nets, or with markers near held
nets where none is on one, adds those held nets to <report>.release and exits with status 3, and the next round
routes them too.
"""
import hashlib
import os
import re
import sys

import odb
import openroad


WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append(("via", via, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            else:
                shapes.append(("rect", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # The path iterator gives no shape for a patch (RECT), which the router adds for minimum area; run 25's
    # first sign-off found new wires shorted and too close to held nets' patches that the routing session had
    # not seen. A patch is four offsets from the path's last point, on the path's layer; the decoder gives the
    # point and the layer, and the wire's own entries the offsets.
    entries = [i for i in range(wire.length()) if wire.getOpcode(i) & WIRE_OPCODE_MASK == WIRE_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or found >= len(entries):
                raise RouteError(f"a patch of {wire.getNet().getName()} without a point")
            index = entries[found]
            x0, y0, x1, y1 = (wire.getData(index + k) for k in range(4))
            shapes.append(("rect", decoder.getLayer(), point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
            found += 1
    if found != len(entries):
        raise RouteError(f"{wire.getNet().getName()}: {len(entries)} patches in the wire, {found} decoded")
    return shapes


def digest(shapes):
    text = "\n".join(f"{kind} {item.getName()} {x0} {y0} {x1} {y1}" for kind, item, x0, y0, x1, y1 in sorted(
        shapes, key=lambda s: (s[0], s[1].getName(), s[2:])))
    return hashlib.sha1(text.encode()).hexdigest()


# Rounds that may release held nets; the round after them is the last. KENORA_ECO_ROUTE_RELEASE_ROUNDS sets
# another count (the ECO's mend, flow/eco_mend.mk).
RELEASE_ROUNDS = int(os.environ.get("KENORA_ECO_ROUTE_RELEASE_ROUNDS", "3"))
FIRST_ITERATIONS = 6
LAST_ANTENNA_ITERATIONS = 16
ANTENNA_ROUNDS = 3
PIN_ACCESS_PATTERNS = 4
# Reach (um) around a marker that has no held net, within which held nets are released: in run 48's first mend
# round a released tie net's new route to a slot buffer's bit mask pin kept a spacing marker against the macro
# alone, and the last round, with the neighbouring tie nets held, moved it onto one of them.
NEAR_MARGIN = 2.0


class RouteError(Exception):
    pass


# The Python session of openroad turns SystemExit into status 1, so the round's status is passed this way.
def leave(status):
    sys.stdout.flush()
    os._exit(status)


# Each marker of the detailed router's report lists its sources, where nets appear as net:NAME, and then its
# box in um. A marker is the list of its nets and its box.
def read_markers(path):
    markers = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("srcs:"):
                markers.append(([token[4:] for token in text.split()[1:] if token.startswith("net:")], None))
            elif text.startswith("bbox =") and markers:
                numbers = re.findall(r"-?\d+(?:\.\d+)?", text.split("on Layer")[0])
                if len(numbers) != 4:
                    raise RouteError(f"unread marker box in {path}: {text}")
                markers[-1] = (markers[-1][0], tuple(float(n) for n in numbers))
    for nets, box in markers:
        if box is None:
            raise RouteError(f"a marker without a box in {path}")
    return markers


# Held nets whose wires come within NEAR_MARGIN um of a marker's box.
def held_near(block, held, markers):
    dbu = block.getDbUnitsPerMicron()
    areas = [(round((x0 - NEAR_MARGIN) * dbu), round((y0 - NEAR_MARGIN) * dbu),
              round((x1 + NEAR_MARGIN) * dbu), round((y1 + NEAR_MARGIN) * dbu)) for _, (x0, y0, x1, y1) in markers]
    names = set()
    for net in block.getNets():
        if net.getName() not in held:
            continue
        for swire in net.getSWires():
            if any(box.xMax() >= a0 and box.xMin() <= a1 and box.yMax() >= b0 and box.yMin() <= b1
                   for box in swire.getWires() for a0, b0, a1, b1 in areas):
                names.add(net.getName())
                break
    return sorted(names)


def main():
    placed_path, routed_path, report_path = sys.argv[1:4]
    round_number = int(sys.argv[4])
    release_path = report_path + ".release"
    if round_number == 0 and os.path.exists(release_path):
        os.remove(release_path)
    released = []
    if os.path.exists(release_path):
        with open(release_path) as stream:
            released = stream.read().split()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    # The -threads option does not reach the routers in a Python session.
    design.evalTclString(f"set_thread_count {int(os.environ['NUM_CORES'])}")
    design.readDb(placed_path)
    block = design.getBlock()

    # HELD WIRES
    # Each routed net is made special for the routers, its wires copied as special shapes, so that the
    # routers neither move nor take them up.
    held = {}
    for name in released:
        odb.dbWire_destroy(block.findNet(name).getWire())
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = wire_shapes(net.getWire())
        held[net.getName()] = digest(shapes)
        swire = odb.dbSWire_create(net, "ROUTED")
        for kind, item, x0, y0, x1, y1 in shapes:
            if kind == "via":
                box = item.getBBox()
                odb.dbSBox_create(swire, item, x0 - box.xMin(), y0 - box.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, item, x0, y0, x1, y1, "NONE")
        net.setSpecial()
        net.clearGuides()
    # Pin access stored by release 1.0's router is dropped: the router writes its own at the end, and with the
    # old patterns still on the masters it stopped with a segmentation fault in dbITerm::setAccessPoint.
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for lib in block.getDataBase().getLibs():
        for master in lib.getMasters():
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for index in range(PIN_ACCESS_PATTERNS):
                        mpin.clearPinAccess(index)
    vias_before = len(list(block.getVias()))
    unrouted = [n.getName() for n in block.getNets() if not n.isSpecial() and n.getITerms()]
    edited = [name for name in unrouted if name not in released]
    print(f"eco_route: {len(held)} nets held, {len(unrouted)} to route")

    # ROUTING
    # A new wire that cannot get clear of a held one leaves a marker after the first iterations. The held nets
    # in those markers are then released: the next round, a session of its own, routes them again with the
    # edited nets. The last round runs the router to its end.
    design.evalTclString(f"source {os.environ['SCRIPTS_DIR']}/util.tcl")
    design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
    last = round_number == RELEASE_ROUNDS
    report = f"{os.environ['REPORTS_DIR']}/eco_3_route_drc_{round_number}.rpt"
    design.evalTclString("global_route -congestion_report_file "
                         f"{os.environ['REPORTS_DIR']}/eco_3_congestion_{round_number}.rpt -verbose")
    design.evalTclString(f"""
      set route_args {{}}
      append_env_var route_args dbProcessNode -db_process_node 1
      append_env_var route_args OR_SEED -or_seed 1
      append_env_var route_args OR_K -or_k 1
      append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
      append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
      append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
      lappend route_args -verbose 1 -output_drc {report}
      {"" if last else f"lappend route_args -droute_end_iter {FIRST_ITERATIONS}"}
      detailed_route {{*}}$route_args
    """)
    markers = read_markers(report)
    print(f"eco_route: round {round_number}, {len(markers)} markers")
    if markers:
        if last:
            raise RouteError(f"{len(markers)} markers remain after round {round_number} ({report})")
        names = sorted({n for nets, _ in markers for n in nets if n in held})
        if not names:
            names = held_near(block, held, markers)
            print(f"eco_route: no held net in the markers, {len(names)} within {NEAR_MARGIN} um of them")
        if not names:
            print("eco_route: the last round runs the router to its end")
            leave(4)
        with open(release_path, "w") as stream:
            stream.write("\n".join(released + names) + "\n")
        print(f"eco_route: {len(names)} held nets released for round {round_number + 1}: {' '.join(names)}")
        leave(3)

    # ANTENNAS
    # Long new wires can break the antenna rule. Diodes go in this session, where fill is taken out so that
    # they find room beside their pins and every other cell is locked, and are copied with the wires below.
    # Each round of repair routes again, for six iterations, or sixteen in the last round: in run 25's first
    # try the router's rerun after the diodes kept 4 markers from its 4th iteration to its 60th, three minutes
    # an iteration, and was stopped.
    names_before = {inst.getName() for inst in block.getInsts()}
    repair_round = 0
    while int(design.evalTclString("check_antennas") or 0):
        if repair_round == ANTENNA_ROUNDS:
            raise RouteError(f"antenna violations remain after {ANTENNA_ROUNDS} rounds of repair")
        if repair_round == 0:
            design.evalTclString("remove_fillers")
            for inst in block.getInsts():
                if inst.getPlacementStatus() == "PLACED":
                    inst.setPlacementStatus("LOCKED")
        design.evalTclString("repair_antennas -ratio_margin 10")
        report = f"{os.environ['REPORTS_DIR']}/eco_3_antenna_drc_{repair_round}.rpt"
        design.evalTclString(f"""
          set route_args {{}}
          append_env_var route_args dbProcessNode -db_process_node 1
          append_env_var route_args OR_SEED -or_seed 1
          append_env_var route_args OR_K -or_k 1
          append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
          append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
          append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
          lappend route_args -verbose 1 -output_drc {report}
          lappend route_args -droute_end_iter {LAST_ANTENNA_ITERATIONS if last else FIRST_ITERATIONS}
          detailed_route {{*}}$route_args
        """)
        markers = read_markers(report)
        if markers:
            # A diode's new wire that cannot get clear of a held net: that net is released, and the next round
            # routes it with the edited nets and repairs the antennas again.
            names = sorted({n for nets, _ in markers for n in nets if n in held})
            if last or not names:
                raise RouteError(f"{len(markers)} markers after antenna repair round {repair_round} ({report})")
            with open(release_path, "w") as stream:
                stream.write("\n".join(released + names) + "\n")
            print(f"eco_route: {len(markers)} markers after antenna repair; {len(names)} held nets released for "
                  f"round {round_number + 1}: {' '.join(names)}")
            leave(3)
        repair_round += 1
    diodes = [inst for inst in block.getInsts()
              if inst.getName() not in names_before and inst.getMaster().getName() == "sg13g2_antennanp"]
    print(f"eco_route: {repair_round} rounds of antenna repair, {len(diodes)} diodes")

    # WIRES INTO THE PLACED DATABASE
    # The router takes the held nets' own wires out of this session, so the result is built on a fresh copy
    # of the placed database: only the edited and released nets get the wires routed here, and every other
    # wire stays as the placed database has it. Each copied wire must give the same shapes as its source.
    if len(list(block.getVias())) != vias_before:
        raise RouteError(f"the router made {len(list(block.getVias())) - vias_before} block vias, "
                         "which the copy cannot carry")
    placed = openroad.Design_createDetachedDb()
    odb.read_db(placed, placed_path)
    target = placed.getChip().getBlock()
    fill_masters = set(os.environ["FILL_CELLS"].split())
    fill_removed = []
    for diode in diodes:
        box = diode.getBBox()
        for inst in list(target.getInsts()):
            other = inst.getBBox()
            if (inst.getMaster().getName() in fill_masters and other.xMax() > box.xMin()
                    and other.xMin() < box.xMax() and other.yMax() > box.yMin() and other.yMin() < box.yMax()):
                fill_removed.append(inst.getName())
                odb.dbInst_destroy(inst)
        copy = odb.dbInst_create(target, placed.findMaster(diode.getMaster().getName()), diode.getName())
        copy.setOrient(diode.getOrient())
        copy.setLocation(*diode.getLocation())
        copy.setPlacementStatus("PLACED")
        for iterm in diode.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                copy.findITerm(iterm.getMTerm().getName()).connect(target.findNet(iterm.getNet().getName()))
    for inst in target.getInsts():
        other = block.findInst(inst.getName())
        if (other is not None and inst.getMaster().getName() not in fill_masters
                and list(other.getLocation()) != list(inst.getLocation())):
            raise RouteError(f"{inst.getName()} moved in the routing session")
    changed = []
    open_nets = []
    for name in edited + released:
        source = block.findNet(name).getWire()
        net = target.findNet(name)
        if source is None:
            open_nets.append(name)
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        wire.append(source)
        if digest(wire_shapes(wire)) != digest(wire_shapes(source)):
            changed.append(name)
    for name, before in held.items():
        wire = target.findNet(name).getWire()
        if wire is None or digest(wire_shapes(wire)) != before:
            changed.append(name)

    with open(report_path, "w") as stream:
        stream.write(f"held {len(held)}\nedited {len(edited)}\nreleased {len(released)}\n"
                     f"wrong_copy_or_held_changed {len(changed)}\nunrouted {len(open_nets)}\n")
        for name in released:
            stream.write(f"released {name}\n")
        for diode in diodes:
            stream.write(f"diode {diode.getName()}\n")
        for name in fill_removed:
            stream.write(f"fill_removed {name}\n")
        for name in changed:
            stream.write(f"wrong_copy_or_held_changed {name}\n")
        for name in open_nets:
            stream.write(f"unrouted {name}\n")
    if changed or open_nets:
        print(f"FAIL: eco_route {len(changed)} nets with a wrong copy or a changed held wire, "
              f"{len(open_nets)} nets left unrouted")
        sys.exit(1)
    odb.write_db(placed, routed_path)
    print(f"eco_route: {len(edited)} edited and {len(released)} released nets routed, "
          f"{len(held)} held nets unchanged")


try:
    main()
except RouteError as error:
    print(f"FAIL: eco_route {error}")
    sys.exit(1)

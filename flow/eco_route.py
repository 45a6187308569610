#!/usr/bin/env python3
"""Routes the nets that the functional patch edited and keeps every other wire of the database.

Run inside the flow's make (flow/functional_eco.mk), which sets the flow's variables:
openroad -python flow/eco_route.py <placed odb> <routed odb> <report>
"""
import hashlib
import os
import sys

import odb
import openroad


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
    return shapes


def digest(shapes):
    text = "\n".join(f"{kind} {item.getName()} {x0} {y0} {x1} {y1}" for kind, item, x0, y0, x1, y1 in sorted(
        shapes, key=lambda s: (s[0], s[1].getName(), s[2:])))
    return hashlib.sha1(text.encode()).hexdigest()


RELEASE_ROUNDS = 3
FIRST_ITERATIONS = 6
PIN_ACCESS_PATTERNS = 4


class RouteError(Exception):
    pass


# Each marker of the detailed router's report lists its sources; nets appear as net:NAME.
def read_markers(path):
    markers = []
    with open(path) as stream:
        for line in stream:
            if line.strip().startswith("srcs:"):
                markers.append([token[4:] for token in line.split()[1:] if token.startswith("net:")])
    return markers


def main():
    placed_path, routed_path, report_path = sys.argv[1:4]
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
    edited = list(unrouted)
    print(f"eco_route: {len(held)} nets held, {len(unrouted)} to route")

    # ROUTING
    # A new wire that cannot get clear of a held one leaves a marker after the first rounds. The held nets in
    # those markers are then released, their wires taken out, and routed again with the edited nets, for up
    # to RELEASE_ROUNDS rounds.
    design.evalTclString(f"source {os.environ['SCRIPTS_DIR']}/util.tcl")
    design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
    released = []
    for round_number in range(RELEASE_ROUNDS + 1):
        last = round_number == RELEASE_ROUNDS
        report = f"{os.environ['REPORTS_DIR']}/eco_3_route_drc_{round_number}.rpt"
        design.evalTclString("global_route -congestion_report_file "
                             f"{os.environ['REPORTS_DIR']}/eco_3_congestion.rpt -verbose")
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
        if not markers:
            break
        if last:
            raise RouteError(f"{len(markers)} markers remain after {RELEASE_ROUNDS} rounds ({report})")
        names = sorted({n for marker in markers for n in marker if n in held})
        if not names:
            continue
        for name in names:
            net = block.findNet(name)
            for swire in list(net.getSWires()):
                odb.dbSWire_destroy(swire)
            net.clearSpecial()
            del held[name]
            released.append(name)
        print(f"eco_route: {len(names)} held nets released: {' '.join(names)}")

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

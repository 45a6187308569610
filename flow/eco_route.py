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
    # routers neither move nor take them up; its own wire stays in the database and is restored after.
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
    unrouted = [n.getName() for n in block.getNets() if not n.isSpecial() and n.getITerms()]
    print(f"eco_route: {len(held)} nets held, {len(unrouted)} to route")

    # ROUTING
    design.evalTclString(f"source {os.environ['SCRIPTS_DIR']}/util.tcl")
    design.evalTclString(f"source {os.environ['FASTROUTE_TCL']}")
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
      lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_3_route_drc.rpt
      detailed_route {{*}}$route_args
    """)

    # RESTORED WIRES
    changed = []
    for name, before in held.items():
        net = block.findNet(name)
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if net.getWire() is None or digest(wire_shapes(net.getWire())) != before:
            changed.append(name)
    open_nets = [name for name in unrouted if block.findNet(name).getWire() is None]

    with open(report_path, "w") as stream:
        stream.write(f"held {len(held)}\nrouted {len(unrouted)}\nheld_changed {len(changed)}\n"
                     f"unrouted {len(open_nets)}\n")
        for name in changed:
            stream.write(f"held_changed {name}\n")
        for name in open_nets:
            stream.write(f"unrouted {name}\n")
    if changed or open_nets:
        print(f"FAIL: eco_route {len(changed)} held nets changed, {len(open_nets)} nets left unrouted")
        sys.exit(1)
    odb.write_db(block.getDataBase(), routed_path)
    print(f"eco_route: {len(unrouted)} nets routed, {len(held)} held nets unchanged")


main()

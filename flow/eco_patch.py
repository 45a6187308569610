#!/usr/bin/env python3
"""Functional patch of a routed database from the resynthesised netlist.

openroad -no_splash -exit -threads 1 -python flow/eco_patch.py <start odb> <netlist odb> <patched odb> <report json>
openroad -no_splash -exit -threads 1 -python flow/eco_patch.py --check-loops <patched odb> <report json>

The second form reads a patched database back and fails if a path through logic cells alone leads from a new
cell back to itself; the patch itself makes the same check before it writes the database.

Environment: ECO_LIBERTY (standard cell Liberty files), ECO_PREFIX (name prefix of new cells and nets),
ECO_HOLD_LOW (input ports held low in the comparison), ECO_SCAN_CHAINS (the start's chain list, by default
scan_chains.txt beside the start database). The patched chain list is written as scan_chains.txt beside the
patched database.
"""
import collections
import hashlib
import json
import math
import os
import re
import sys

import odb
import openroad

# Each source gets 4,096 random bits in eight blocks of 512, set with the probabilities in BIAS (AND or OR of
# several uniform words), so that a condition that needs many inputs at one value, such as a state decode, is
# met in some patterns. With 256 uniform bits, such functions matched constant or unrelated nets, and run 25's
# first netlist failed equivalence on 16 registers.
WIDTH = 4096
BLOCK = 512
BIAS = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4), ("and", 5)]
MASK = (1 << WIDTH) - 1
MAX_FANOUT = 8
PLACE_ROUNDS = 8
# Lockup latches come with scan, and bond pads with the pad ring; neither is in the synthesised netlist.
BOUNDARY_ONLY = re.compile(r"scan_lockup_|IO_BOND_")
SKIP_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
# Plain flops and their scan twins, which have the same pins and SCD, SCE besides.
SCAN_TWIN = re.compile(r"^sg13g2_dfrbp(q?_\d+)$")


class PatchError(Exception):
    pass


# LIBERTY FUNCTIONS
# Each combinational output becomes a Python expression over the cell's input pins; sequential cells, clock
# gates and cells without a Liberty entry (pads, SRAMs) are sources.
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk))
            outputs = {}
            clocks = set()
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", chunk):
                body = group_body(chunk, match.end())
                if re.search(r"\bclock\s*:\s*\"?true", body):
                    clocks.add(match.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if re.search(r"\bdirection\s*:\s*\"?output", body) and function:
                    outputs[match.group(1)] = expression(function.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "clocks": clocks}
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if brace is None:
            raise PatchError("unbalanced braces in a Liberty file")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[start:position]


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
    return compile(text, function, "eval")


def source_value(key):
    words = hashlib.shake_256(key.encode()).digest(BLOCK // 8 * sum(n for _, n in BIAS))
    value = 0
    offset = 0
    for index, (kind, count) in enumerate(BIAS):
        block = None
        for _ in range(count):
            word = int.from_bytes(words[offset:offset + BLOCK // 8], "little")
            offset += BLOCK // 8
            block = word if block is None else (block & word if kind == "and" else block | word)
        value |= block << (index * BLOCK)
    return value


# NETLIST MODEL
class Netlist:
    def __init__(self, block, liberty, held):
        self.block = block
        self.liberty = liberty
        self.value = {}
        self.held = set()
        for bterm in block.getBTerms():
            if bterm.getName() in held and bterm.getNet() is not None:
                self.held.add("port:" + bterm.getName())
                for iterm in bterm.getNet().getITerms():
                    for other in iterm.getInst().getITerms():
                        if other.isOutputSignal():
                            self.held.add(iterm.getInst().getName() + "/" + other.getMTerm().getName())

    def source(self, key):
        return 0 if key in self.held else source_value(key)

    def kind(self, inst):
        master = inst.getMaster().getName()
        if SKIP_MASTERS.match(master):
            return "skip"
        cell = self.liberty.get(master)
        if cell is None or cell["sequential"] or not cell["outputs"]:
            return "source"
        return "logic"

    def signal_iterms(self, inst):
        return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]

    # Values are computed net by net from each net's driver, iteratively, so deep cones need no recursion.
    def net_value(self, net):
        if net is None:
            return 0
        key = net.getName()
        if key in self.value:
            return self.value[key]
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in self.value:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                bterms = [b for b in current.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]
                self.value[name] = self.source("port:" + bterms[0].getName()) if bterms else 0
                stack.pop()
                continue
            inst = driver.getInst()
            pin = driver.getMTerm().getName()
            if self.kind(inst) != "logic":
                self.value[name] = self.source(inst.getName() + "/" + pin)
                stack.pop()
                continue
            inputs = {}
            pending = []
            for iterm in self.signal_iterms(inst):
                if iterm.isInputSignal():
                    upstream = iterm.getNet()
                    if upstream is None:
                        inputs[iterm.getMTerm().getName()] = 0
                    elif upstream.getName() in self.value:
                        inputs[iterm.getMTerm().getName()] = self.value[upstream.getName()]
                    else:
                        pending.append(upstream)
            if pending:
                if len(stack) > 200000:
                    raise PatchError(f"combinational loop through {inst.getName()}")
                stack.extend(pending)
                continue
            inputs.update(MASK=MASK, ZERO=0)
            function = self.liberty[inst.getMaster().getName()]["outputs"][pin]
            self.value[name] = eval(function, {}, inputs) & MASK
            stack.pop()
        return self.value[key]

    # The sources (register, macro and pad pins, input ports) that a net's value is computed from, cached per
    # net; held inputs count as constants.
    def support(self, net):
        if net is None:
            return frozenset()
        cache = self.__dict__.setdefault("supports", {})
        stack = [net]
        while stack:
            current = stack[-1]
            name = current.getName()
            if name in cache:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                bterms = [b for b in current.getBTerms() if b.getIoType() in ("INPUT", "INOUT")]
                key = "port:" + bterms[0].getName() if bterms else None
                cache[name] = frozenset([key]) if key and key not in self.held else frozenset()
                stack.pop()
                continue
            inst = driver.getInst()
            if self.kind(inst) != "logic":
                key = inst.getName() + "/" + driver.getMTerm().getName()
                cache[name] = frozenset() if key in self.held else frozenset([key])
                stack.pop()
                continue
            upstream = [i.getNet() for i in self.signal_iterms(inst) if i.isInputSignal() and i.getNet() is not None]
            pending = [u for u in upstream if u.getName() not in cache]
            if pending:
                stack.extend(pending)
                continue
            cache[name] = frozenset().union(*(cache[u.getName()] for u in upstream))
            stack.pop()
        return cache[net.getName()]

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None


# Scan chain list of flow/scan_stitch.tcl: "chain rise|fall|lockup instance" a line, in shift order.
def read_chains(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or fields[1] not in ("rise", "fall", "lockup"):
                raise PatchError(f"{path}:{number}: unparsed chain line")
            rows.append(fields)
    if not rows:
        raise PatchError(f"{path} lists no chain")
    return rows


def load_database(path):
    database = openroad.Design_createDetachedDb()
    odb.read_db(database, path)
    return database


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def loads(net):
    return [i for i in net.getITerms() if i.isInputSignal() and i.getInst().getMaster().getName() != "sg13g2_antennanp"]


def distance(net, point):
    best = math.inf
    for iterm in net.getITerms():
        x, y = location(iterm.getInst())
        best = min(best, abs(x - point[0]) + abs(y - point[1]))
    return best


# COMBINATIONAL LOOPS
# No path through logic cells alone may lead from a new cell back to itself.
def check_loops(netlist, insts):
    def fanout_logic(inst):
        for iterm in netlist.signal_iterms(inst):
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                for load in iterm.getNet().getITerms():
                    if load.isInputSignal() and netlist.kind(load.getInst()) == "logic":
                        yield load.getInst()

    state = {}
    for first in insts:
        if netlist.kind(first) != "logic" or first.getName() in state:
            continue
        state[first.getName()] = 1
        stack = [(first, fanout_logic(first))]
        while stack:
            inst, successors = stack[-1]
            following = next(successors, None)
            if following is None:
                state[inst.getName()] = 2
                stack.pop()
            elif state.get(following.getName()) == 1:
                raise PatchError(f"combinational loop through {following.getName()} and {inst.getName()}")
            elif following.getName() not in state:
                state[following.getName()] = 1
                stack.append((following, fanout_logic(following)))
    return len(state)


# A patched database read back: openroad -python eco_patch.py --check-loops <patched odb> <report json>
def check_loops_alone(patched_path, report_path):
    liberty = read_liberty(os.environ["ECO_LIBERTY"].split())
    database = load_database(patched_path)
    block = database.getChip().getBlock()
    with open(report_path) as stream:
        names = [name for name, master in json.load(stream)["cells_added"]]
    insts = [block.findInst(name) for name in names]
    if None in insts or not insts:
        raise PatchError(f"{report_path} names cells that {patched_path} does not hold")
    cells = check_loops(Netlist(block, liberty, []), insts)
    print(f"eco_patch: no combinational loop through the {len(insts)} new cells ({cells} logic cells traced)")


def main():
    if sys.argv[1:2] == ["--check-loops"] and len(sys.argv) == 4:
        check_loops_alone(*sys.argv[2:])
        return
    if len(sys.argv) != 5:
        raise PatchError("usage: eco_patch.py <start odb> <netlist odb> <patched odb> <report json>")
    start_path, netlist_path, patched_path, report_path = sys.argv[1:]
    liberty = read_liberty(os.environ["ECO_LIBERTY"].split())
    prefix = os.environ.get("ECO_PREFIX", "eco")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(start_path)
    block = design.getBlock()
    database = block.getDataBase()
    netlist_db = load_database(netlist_path)
    new_block = netlist_db.getChip().getBlock()

    # The comparison is made in functional mode, as equivalence is: scan and test inputs are held low, so that
    # the scan chains stitched into the database compare equal to the netlist's tied scan outputs.
    held = os.environ.get("ECO_HOLD_LOW", "").split()
    start = Netlist(block, liberty, held)
    patched = Netlist(new_block, liberty, held)

    # SIGNATURES OF THE START DATABASE
    by_value = collections.defaultdict(list)
    for net in block.getNets():
        if net.isSpecial():
            continue
        by_value[start.net_value(net)].append(net)

    # CHANGED ENDPOINTS
    # Every input of a source cell (register, latch, clock gate, macro, pad) and every output port of the
    # resynthesised netlist is compared with the same pin of the start database by its value.
    changed = []
    new_sources = []
    for inst in new_block.getInsts():
        if patched.kind(inst) != "source":
            continue
        old = block.findInst(inst.getName())
        if old is None:
            new_sources.append(inst)
            continue
        for iterm in patched.signal_iterms(inst):
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            old_iterm = old.findITerm(pin)
            if old_iterm is None:
                raise PatchError(f"{inst.getName()}/{pin} has no pin in the start database")
            if patched.net_value(iterm.getNet()) != start.net_value(old_iterm.getNet()):
                changed.append((inst.getName(), pin))
    for bterm in new_block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            old = block.findBTerm(bterm.getName())
            if old is None or patched.net_value(bterm.getNet()) != start.net_value(old.getNet()):
                raise PatchError(f"output port {bterm.getName()} changed; ports are frozen")
    for inst in block.getInsts():
        if start.kind(inst) == "source" and new_block.findInst(inst.getName()) is None:
            if start.signal_iterms(inst) and not BOUNDARY_ONLY.match(inst.getName()):
                raise PatchError(f"register or macro {inst.getName()} is not in the resynthesised netlist")

    # COPY OF THE CHANGED CONES
    new_names = {inst.getName() for inst in new_sources}
    created = {}
    new_insts = []
    new_nets = []
    touched = set()
    count = [0]
    deferred_clocks = []

    def unique(kind):
        count[0] += 1
        return f"{prefix}_{kind}_{count[0]}"

    def realize(net, near):
        value = patched.net_value(net)
        if value in created:
            return created[value]
        # A net of the start database is reused only if it reads no source that the netlist's net does not
        # read: with biased signatures alone, a net of 105 sources stood in for one of 16 (dn_row_valid).
        allowed = patched.support(net)
        candidates = [c for c in by_value.get(value, []) if start.support(c) <= allowed]
        if candidates:
            free = [c for c in candidates if len(loads(c)) < MAX_FANOUT] or candidates
            return min(free, key=lambda c: distance(c, near))
        driver = Netlist.driver(net)
        if driver is None:
            raise PatchError(f"net {net.getName()} of the netlist has no driver and no equal in the database")
        source = driver.getInst()
        if patched.kind(source) == "source" and source.getName() in new_names:
            copy = create(source, near)
            return copy[1][driver.getMTerm().getName()]
        if patched.kind(source) != "logic":
            raise PatchError(f"{source.getName()}/{driver.getMTerm().getName()} has no equal in the database")
        copy, outputs = create(source, near)
        return outputs[driver.getMTerm().getName()]

    # A register's outputs are known before its inputs are realized, so that a cone may loop back through it. A
    # logic cell's inputs are realized first: a buffer's input has its output's value, and with the output
    # known first the input would take the buffer's own output net.
    def create(source, near):
        register = patched.kind(source) == "source"
        master_name = source.getMaster().getName()
        clock_pins = liberty.get(master_name, {}).get("clocks", set())
        if register and clock_pins:
            # A new register takes its scan twin, stitched into a chain below.
            twin = SCAN_TWIN.sub(r"sg13g2_sdfrbp\1", master_name)
            if twin == master_name:
                raise PatchError(f"new register {source.getName()} ({master_name}) has no scan twin")
            master_name = twin
        master = database.findMaster(master_name)
        if master is None:
            raise PatchError(f"no master {master_name} for {source.getName()}")
        name = source.getName() if register else unique("cell")
        inputs = []
        if not register:
            inputs = [(iterm.getMTerm().getName(), realize(iterm.getNet(), near))
                      for iterm in patched.signal_iterms(source)
                      if iterm.isInputSignal() and iterm.getNet() is not None]
        inst = odb.dbInst_create(block, master, name)
        inst.setLocation(*near)
        inst.setPlacementStatus("PLACED")
        new_insts.append(inst)
        outputs = {}
        for iterm in patched.signal_iterms(source):
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                net = odb.dbNet_create(block, unique("net"))
                inst.findITerm(iterm.getMTerm().getName()).connect(net)
                outputs[iterm.getMTerm().getName()] = net
                new_nets.append(net)
                created[patched.net_value(iterm.getNet())] = net
        if register:
            # Clock pins are joined to a leaf of the tree once the cell has its place (CLOCK LEAVES below).
            for iterm in patched.signal_iterms(source):
                if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() in clock_pins:
                    deferred_clocks.append((inst, iterm.getMTerm().getName(), iterm.getNet()))
            inputs = [(iterm.getMTerm().getName(), realize(iterm.getNet(), near))
                      for iterm in patched.signal_iterms(source)
                      if iterm.isInputSignal() and iterm.getNet() is not None
                      and iterm.getMTerm().getName() not in clock_pins]
        for pin, target in inputs:
            inst.findITerm(pin).connect(target)
            touched.add(target.getName())
        return inst, outputs

    for inst_name, pin in changed:
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin)
        target = realize(new_block.findInst(inst_name).findITerm(pin).getNet(), location(inst))
        old_net = iterm.getNet()
        if old_net is not None:
            touched.add(old_net.getName())
            iterm.disconnect()
        iterm.connect(target)
        touched.add(target.getName())
    for name in new_names:
        if block.findInst(name) is None:
            raise PatchError(f"new register {name} reaches no changed endpoint")

    check_loops(start, new_insts)

    # DEAD LOGIC
    # Logic cells whose outputs drive nothing (antenna diodes aside) are removed, back through their cones.
    removed = []
    queue = list(touched)
    while queue:
        net = block.findNet(queue.pop())
        if net is None:
            continue
        driver = Netlist.driver(net)
        if loads(net) or net.getBTerms():
            continue
        if driver is None or start.kind(driver.getInst()) != "logic" or driver.getInst() in new_insts:
            continue
        inst = driver.getInst()
        if any(loads(i.getNet()) or i.getNet().getBTerms()
               for i in start.signal_iterms(inst) if i.isOutputSignal() and i.getNet() is not None):
            continue
        for iterm in start.signal_iterms(inst):
            upstream = iterm.getNet()
            if upstream is not None:
                touched.add(upstream.getName())
                if iterm.isInputSignal():
                    queue.append(upstream.getName())
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)

    # Nets left with diodes alone lose them, and nets left with nothing go.
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None:
            continue
        if Netlist.driver(net) is None and not net.getBTerms():
            for iterm in list(net.getITerms()):
                if iterm.getInst().getMaster().getName() == "sg13g2_antennanp":
                    removed.append((iterm.getInst().getName(), "sg13g2_antennanp"))
                    odb.dbInst_destroy(iterm.getInst())
        if net.getITerms().__len__() == 0 and not net.getBTerms():
            odb.dbNet_destroy(net)

    # PLACES OF THE NEW CELLS
    # Each new cell goes to the mean of the cells it connects to, repeated so that chains spread out; the
    # detailed placer then legalizes them with every other cell locked.
    def spread():
        for _ in range(PLACE_ROUNDS):
            for inst in new_insts:
                points = []
                for iterm in start.signal_iterms(inst):
                    net = iterm.getNet()
                    if net is None:
                        continue
                    for other in net.getITerms():
                        if other.getInst() != inst and other.getInst().getMaster().getName() != "sg13g2_antennanp":
                            points.append(location(other.getInst()))
                if points:
                    x = sum(p[0] for p in points) // len(points)
                    y = sum(p[1] for p in points) // len(points)
                    width = inst.getMaster().getWidth()
                    inst.setLocation(x - width // 2, y - inst.getMaster().getHeight() // 2)

    spread()

    # CLOCK LEAVES AND SCAN CHAINS OF THE NEW REGISTERS
    # A new register joins a leaf net of its clock tree that already clocks registers and has room under the
    # fanout limit, and goes into a scan chain between two rising-edge flops of that same leaf, so that the
    # shift path has no skew to speak of and the chain keeps one tree per run (no new lockup latch, and a
    # synchronizer's first stage is never a run's last flop). Only links without hold buffers are split, so
    # that both new shift paths are as short as the one they replace. In run 25 the nearest net of equal value was a
    # branch of the tree above the leaves, and its slew at the new cells broke the clock slew limit.
    chains_in = os.environ.get("ECO_SCAN_CHAINS") or os.path.join(os.path.dirname(start_path), "scan_chains.txt")
    chains_out = os.path.join(os.path.dirname(patched_path), "scan_chains.txt")
    rows = read_chains(chains_in)
    chain_flops = {row[2] for row in rows if row[1] != "lockup"}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_sdf") and inst not in new_insts:
            if inst.getName() not in chain_flops:
                raise PatchError(f"scan flop {inst.getName()} is in no chain of {chains_in}")
    clock_leaves = {}
    scan_links = []
    enable_nets = {}
    for name in sorted(chain_flops):
        flop = block.findInst(name)
        if flop is not None and flop.findITerm("SCE") is not None and flop.findITerm("SCE").getNet() is not None:
            net = flop.findITerm("SCE").getNet()
            enable_nets[net.getName()] = net

    def gap(first, second):
        a, b = location(first), location(second)
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    for inst, pin, netlist_net in sorted(deferred_clocks, key=lambda d: d[0].getName()):
        value = patched.net_value(netlist_net)
        allowed = patched.support(netlist_net)
        point = location(inst)
        best = None
        for k in range(len(rows) - 1):
            first, second = rows[k], rows[k + 1]
            if first[0] != second[0] or first[1] != "rise" or second[1] != "rise":
                continue
            before, after = block.findInst(first[2]), block.findInst(second[2])
            if before is None or after is None:
                raise PatchError(f"chain flop {first[2] if before is None else second[2]} is not in the database")
            leaf = before.findITerm("CLK").getNet()
            if leaf is None or leaf != after.findITerm("CLK").getNet() or len(loads(leaf)) >= MAX_FANOUT:
                continue
            if start.net_value(leaf) != value or not start.support(leaf) <= allowed:
                continue
            # Links with hold buffers between the two flops are left alone.
            if before.findITerm("Q").getNet() != after.findITerm("SCD").getNet():
                continue
            cost = distance(leaf, point) + (gap(before, inst) + gap(inst, after) - gap(before, after)) / 2
            if best is None or cost < best[0]:
                best = (cost, k, before, after, leaf)
        if best is None:
            raise PatchError(f"no pair of chained flops on a leaf of {inst.getName()}'s clock has room for it")
        cost, k, before, after, leaf = best
        inst.findITerm(pin).connect(leaf)
        clock_leaves[inst.getName()] = leaf.getName()
        q_net = inst.findITerm("Q").getNet()
        if q_net is None:
            q_net = odb.dbNet_create(block, unique("net"))
            inst.findITerm("Q").connect(q_net)
            new_nets.append(q_net)
        previous_net = before.findITerm("Q").getNet()
        next_scan_in = after.findITerm("SCD")
        old_scan_net = next_scan_in.getNet()
        if previous_net is None or old_scan_net != previous_net:
            raise PatchError(f"{after.getName()}/SCD is not driven by {before.getName()}/Q")
        inst.findITerm("SCD").connect(previous_net)
        next_scan_in.disconnect()
        next_scan_in.connect(q_net)
        # The scan enable comes from the nearest net of the enable's tree with room under the fanout limit.
        enables = [n for n in enable_nets.values() if len(loads(n)) < MAX_FANOUT]
        enable = min(enables, key=lambda n: distance(n, location(inst)), default=None)
        if enable is None:
            raise PatchError(f"no scan enable net has room for {inst.getName()}")
        inst.findITerm("SCE").connect(enable)
        touched.update({leaf.getName(), q_net.getName(), previous_net.getName(), enable.getName()})
        rows.insert(k + 1, [rows[k][0], "rise", inst.getName()])
        scan_links.append([rows[k][0], rows[k][2], inst.getName(), rows[k + 2][2]])
        print(f"eco_patch: {inst.getName()} clocked by {leaf.getName()}, chain {rows[k][0]} between {rows[k][2]} "
              f"and {rows[k + 2][2]}")
    for inst in new_insts:
        for iterm in start.signal_iterms(inst):
            if iterm.isInputSignal() and iterm.getNet() is None:
                raise PatchError(f"{inst.getName()}/{iterm.getMTerm().getName()} is left open")
    with open(chains_out, "w") as stream:
        stream.write("".join(" ".join(row) + "\n" for row in rows))

    spread()

    # Wires of every net whose pins changed are taken out; every other wire is kept.
    edited = sorted(n for n in touched | {n.getName() for n in new_nets} if block.findNet(n) is not None)
    for name in edited:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

    odb.write_db(database, patched_path)
    report = {
        "changed_endpoints": [f"{i}/{p}" for i, p in changed],
        "cells_added": [[i.getName(), i.getMaster().getName()] for i in new_insts],
        "cells_removed": removed,
        "nets_edited": edited,
        "clock_leaves": clock_leaves,
        "scan_links": scan_links,
    }
    with open(report_path, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"eco_patch: {len(changed)} changed endpoints, {len(new_insts)} cells added, {len(removed)} removed, "
          f"{len(edited)} nets edited")


try:
    main()
except (PatchError, KeyError, OSError) as error:
    print(f"FAIL: eco_patch {error}")
    sys.exit(1)

"""Each clock tree of a database: its buffers, gates, sinks and wire capacitance.

Usage: openroad -python flow/clock_trees.py database.odb [parasitics.spef]
"""
import collections
import re
import sys

import odb


def fail(message):
    print(f"FAIL: clock_trees {message}")
    sys.exit(1)


def kind(master):
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_(s?lgcp)", master):
        return "gate"
    return "other"


# WIRE CAPACITANCE
# The total capacitance of each net in the parasitics, in pF; pins are not in it.
def read_spef(path):
    names = {}
    capacitance = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                capacitance[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if not capacitance:
        fail(f"{path} holds no net")
    return capacitance


def main():
    if len(sys.argv) < 2:
        fail("needs a database")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    capacitance = read_spef(sys.argv[2]) if len(sys.argv) > 2 else None

    # ROOTS
    # A tree's root drives clock pins through buffers, inverters and gates alone: a clock mux or a pad.
    roots = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "PAD" or kind(master.getName()) != "other":
            continue
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            continue
        iterm = clock
        while True:
            driver = iterm.getNet().getFirstOutput() if iterm.getNet() else None
            if driver is None:
                fail(f"clock pin of {inst.getName()} has no driver")
            driving = driver.getInst()
            if kind(driving.getMaster().getName()) == "other":
                roots.add((driving.getName(), driver.getMTerm().getName()))
                break
            pin = "CLK" if kind(driving.getMaster().getName()) == "gate" else "A"
            iterm = driving.findITerm(pin)

    # TREES
    print("root\tbuffers\tdummy_loads\tgates\tsinks\tmacro_pins\tnets\twire_pf\tbuffer_masters\tdummy_masters")
    for root, pin in sorted(roots):
        net = block.findInst(root).findITerm(pin).getNet()
        buffers = collections.Counter()
        gates = 0
        sinks = 0
        macros = 0
        nets = 0
        wire = 0.0
        unmatched = 0
        dummies = collections.Counter()
        queue = [net]
        while queue:
            net = queue.pop()
            nets += 1
            if capacitance is not None:
                name = net.getName().replace("\\", "")
                if name in capacitance:
                    wire += capacitance[name]
                else:
                    unmatched += 1
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if kind(master) == "buffer":
                    output = inst.findITerm("X" if master.startswith("sg13g2_buf") or
                                            master.startswith("sg13g2_dly") else "Y").getNet()
                    # a buffer or inverter that drives nothing is a dummy load of the tree builder
                    if output is None:
                        dummies[master] += 1
                    else:
                        buffers[master] += 1
                        queue.append(output)
                elif kind(master) == "gate":
                    gates += 1
                    queue.append(inst.findITerm("GCLK").getNet())
                elif inst.getMaster().isBlock():
                    macros += 1
                else:
                    sinks += 1
        if unmatched:
            fail(f"{unmatched} nets of the tree at {root} are not in the parasitics")
        masters = " ".join(f"{m}:{n}" for m, n in sorted(buffers.items()))
        wire_text = f"{wire:.3f}" if capacitance is not None else "-"
        dummy_masters = " ".join(f"{m}:{n}" for m, n in sorted(dummies.items()))
        print(f"{root}\t{sum(buffers.values())}\t{sum(dummies.values())}\t{gates}\t{sinks}\t{macros}\t{nets}\t"
              f"{wire_text}\t{masters}\t{dummy_masters}")


main()

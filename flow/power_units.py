"""Power of each unit by group, from sign-off's power of each instance.

Usage: openroad -python flow/power_units.py database.odb instances.tsv
Groups: the clock network (buffers, inverters, dummy loads and gates of the clock trees, each shared among the
units of the sinks below it), registers, combinational logic, macros and pads.
"""
import collections
import csv
import re
import sys

import odb


def fail(message):
    print(f"FAIL: power_units {message}")
    sys.exit(1)


def kind(master):
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffer"
    if re.match(r"sg13g2_s?lgcp", master):
        return "gate"
    return "other"


def unit_of(name):
    parts = name.replace("\\", "").split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core/" + parts[1]
    if len(parts) > 1:
        return parts[0]
    return "top"


def is_register(master):
    return bool(re.match(r"sg13g2_(s?dfr|sdfbb|dl[hl])", master))


def main():
    if len(sys.argv) != 3:
        fail("needs a database and sign-off's power/instances.tsv")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    # INSTANCE POWER
    power = {}
    with open(sys.argv[2]) as table:
        rows = csv.reader(table, delimiter="\t")
        header = [h.strip().lower() for h in next(rows)]
        name_column = next((i for i, h in enumerate(header) if h in ("instance", "name")), None)
        total_column = next((i for i, h in enumerate(header) if h.startswith("total")), None)
        if name_column is None or total_column is None:
            fail(f"no instance or total column in {header}")
        scale = 1000.0 if "(w)" in header[total_column] or header[total_column] == "total_w" else 1.0
        for row in rows:
            if row:
                power[row[name_column].replace("\\", "")] = float(row[total_column]) * scale
    if not power:
        fail(f"{sys.argv[2]} holds no instance")

    # CLOCK TREES
    # Each tree cell's power is shared among the units of the sinks below it, by sink count.
    below = {}

    def sinks_below(inst):
        if inst.getName() in below:
            return below[inst.getName()]
        master = inst.getMaster().getName()
        pin = {"gate": "GCLK"}.get(kind(master), "X" if master.startswith(("sg13g2_buf", "sg13g2_dly")) else "Y")
        counts = collections.Counter()
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
        if net is not None:
            for sink in net.getITerms():
                if sink.isOutputSignal():
                    continue
                load = sink.getInst()
                if kind(load.getMaster().getName()) != "other":
                    counts.update(sinks_below(load))
                else:
                    counts[unit_of(load.getName())] += 1
        below[inst.getName()] = counts
        return counts

    tree_cells = set()
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None or kind(inst.getMaster().getName()) != "other":
            continue
        driver = clock.getNet().getFirstOutput()
        while driver is not None and kind(driver.getInst().getMaster().getName()) != "other":
            tree_cells.add(driver.getInst().getName())
            pin = "CLK" if kind(driver.getInst().getMaster().getName()) == "gate" else "A"
            upstream = driver.getInst().findITerm(pin).getNet()
            driver = upstream.getFirstOutput() if upstream else None
    # dummy loads hang on tree nets and drive nothing
    for inst in block.getInsts():
        if kind(inst.getMaster().getName()) == "buffer" and inst.getName() not in tree_cells:
            input_net = inst.findITerm("A").getNet() if inst.findITerm("A") else None
            output = inst.findITerm("X") or inst.findITerm("Y")
            if input_net is not None and output is not None and output.getNet() is None:
                if any(i.getInst().getName() in tree_cells for i in input_net.getITerms() if i.isOutputSignal()):
                    tree_cells.add(inst.getName())

    # UNITS
    groups = ("clock network", "registers", "combinational", "macro", "pads")
    table = collections.defaultdict(lambda: collections.Counter())
    registers = collections.Counter()
    unmatched = 0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster().getName()
        if name not in power:
            if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.startswith(
                    ("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_antenna")):
                continue
            unmatched += 1
            continue
        watts = power[name]
        if name in tree_cells or inst.getName() in tree_cells:
            counts = sinks_below(inst)
            total = sum(counts.values())
            for unit, count in counts.items():
                table[unit]["clock network"] += watts * count / total if total else 0.0
            if not total:
                table[unit_of(name)]["clock network"] += watts
            continue
        unit = unit_of(name)
        if inst.getMaster().isBlock():
            table[unit]["macro"] += watts
        elif master.startswith("sg13g2_IOPad"):
            table[unit]["pads"] += watts
        elif is_register(master):
            table[unit]["registers"] += watts
            registers[unit] += 1
        else:
            table[unit]["combinational"] += watts
    if unmatched:
        fail(f"{unmatched} instances of the database have no power in {sys.argv[2]}")

    print("unit\t" + "\t".join(g.replace(" ", "_") + "_mw" for g in groups) + "\ttotal_mw\tregisters")
    totals = collections.Counter()
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        row = table[unit]
        totals.update(row)
        print(unit + "\t" + "\t".join(f"{row[g]:.3f}" for g in groups) + f"\t{sum(row.values()):.3f}\t{registers[unit]}")
    print("total\t" + "\t".join(f"{totals[g]:.3f}" for g in groups) + f"\t{sum(totals.values()):.3f}\t"
          f"{sum(registers.values())}")


main()

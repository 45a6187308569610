#!/usr/bin/env python3
"""Pad list of the chip from a placed database, and the specification's pad table from that list.

openroad -no_splash -exit -threads 1 -python flow/pad_list.py <odb> <csv> --source <text>
python3 flow/pad_list.py --table <csv> <rst>
"""
import argparse
import csv
import os
import sys

SIDES = ("north", "east", "south", "west")
COLUMNS = ["side", "order", "signal", "direction", "kind", "cell", "instance",
           "x_um", "y_um", "bond_x_um", "bond_y_um"]

# Supply pad cells of the IHP I/O library, with the ring pin that each one bonds out
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("vdd", "core supply"),
    "sg13g2_IOPadVss": ("vss", "core supply"),
    "sg13g2_IOPadIOVdd": ("iovdd", "I/O supply"),
    "sg13g2_IOPadIOVss": ("iovss", "I/O supply"),
}
SIGNAL_PADS = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT")

TABLE_BEGIN = ".. BEGIN PAD TABLE"
TABLE_END = ".. END PAD TABLE"


class PadError(Exception):
    pass


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def nearest_side(x, y, die):
    distances = {
        "north": die.yMax() - y,
        "south": y - die.yMin(),
        "east": die.xMax() - x,
        "west": x - die.xMin(),
    }
    return min(SIDES, key=lambda side: distances[side])


# PADS FROM THE DATABASE
def signal_of(inst):
    pad_pin = inst.findITerm("pad")
    if pad_pin is None or pad_pin.getNet() is None:
        raise PadError(f"{inst.getName()} has no net on its pad pin")
    ports = list(pad_pin.getNet().getBTerms())
    if len(ports) != 1:
        raise PadError(f"{inst.getName()} reaches {len(ports)} chip ports, expected 1")
    return ports[0].getName(), ports[0].getIoType().lower(), "signal"


def supply_of(inst):
    master = inst.getMaster().getName()
    if master not in SUPPLY_PADS:
        raise PadError(f"{inst.getName()} is a supply pad of unknown cell {master}")
    pin, kind = SUPPLY_PADS[master]
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise PadError(f"{inst.getName()} has no net on its {pin} pin")
    return iterm.getNet().getName(), "supply", kind


def read_pads(odb_path):
    import odb

    if not os.path.isfile(odb_path):
        raise PadError(f"no database {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()

    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        if master.getType() in SIGNAL_PADS:
            signal, direction, kind = signal_of(inst)
        elif master.getType() == "PAD_POWER":
            signal, direction, kind = supply_of(inst)
        else:
            raise PadError(f"{inst.getName()} is a pad of class {master.getType()}")
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            raise PadError(f"{inst.getName()} has no bond pad")
        x, y = centre(inst.getBBox())
        bond_x, bond_y = centre(bond.getBBox())
        side = nearest_side(x, y, die)
        pads.append({
            "side": side,
            "along": x if side in ("north", "south") else y,
            "signal": signal,
            "direction": direction,
            "kind": kind,
            "cell": master.getName(),
            "instance": inst.getName(),
            "x_um": f"{x / dbu:.3f}",
            "y_um": f"{y / dbu:.3f}",
            "bond_x_um": f"{bond_x / dbu:.3f}",
            "bond_y_um": f"{bond_y / dbu:.3f}",
        })
    if not pads:
        raise PadError(f"{odb_path} holds no pads")

    # Order along each side from its west or south end
    ordered = []
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        for order, pad in enumerate(row, 1):
            pad["order"] = order
            ordered.append(pad)
    return ordered


def write_list(odb_path, csv_path, source):
    pads = read_pads(odb_path)
    with open(csv_path, "w", newline="") as out:
        out.write(f"# Pad list of kenora_chip written by flow/pad_list.py from {source}.\n")
        out.write("# Order runs from the west end of the north and south sides and from the south end of the\n")
        out.write("# east and west sides. Coordinates are the centres of the pad cell and of its bond pad in um\n")
        out.write("# from the die's lower-left corner. Corner cells and I/O fillers are not listed.\n")
        writer = csv.DictWriter(out, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(pads)

    for side in SIDES:
        row = [pad for pad in pads if pad["side"] == side]
        kinds = {kind: sum(pad["kind"] == kind for pad in row) for kind in ("signal", "core supply", "I/O supply")}
        print(f"{side}: {len(row)} pads, {kinds['signal']} signal, {kinds['core supply']} core supply, "
              f"{kinds['I/O supply']} I/O supply")
    print(f"{len(pads)} pads written to {csv_path}")


# SPECIFICATION TABLE
def read_list(csv_path):
    with open(csv_path, newline="") as source:
        rows = [line for line in source if not line.startswith("#")]
    pads = list(csv.DictReader(rows))
    if not pads or set(COLUMNS) - set(pads[0]):
        raise PadError(f"{csv_path} is not a pad list with columns {', '.join(COLUMNS)}")
    return pads


def table_lines(pads, csv_path):
    header = ["side", "order", "signal", "direction", "pad cell", "kind"]
    rows = []
    for pad in pads:
        signal = f"``{pad['signal']}``" if pad["kind"] == "signal" else pad["signal"]
        rows.append([pad["side"], pad["order"], signal, pad["direction"], f"``{pad['cell']}``", pad["kind"]])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [f"{TABLE_BEGIN} (written by flow/pad_list.py --table from {csv_path})", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, "", TABLE_END]
    return lines


def write_table(csv_path, rst_path):
    pads = read_list(csv_path)
    with open(rst_path) as source:
        text = source.read().split("\n")
    begins = [i for i, line in enumerate(text) if line.startswith(TABLE_BEGIN)]
    ends = [i for i, line in enumerate(text) if line == TABLE_END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise PadError(f"{rst_path} needs exactly one '{TABLE_BEGIN}' line and one '{TABLE_END}' line after it")
    text[begins[0]:ends[0] + 1] = table_lines(pads, csv_path)
    with open(rst_path, "w") as out:
        out.write("\n".join(text))
    print(f"{len(pads)} pads written to the table in {rst_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", action="store_true", help="write the table in <rst> from the list <csv>")
    parser.add_argument("--source", help="the run and commit that the database comes from")
    parser.add_argument("input", help="placed database, or the pad list with --table")
    parser.add_argument("output", help="pad list, or the specification with --table")
    args = parser.parse_args()
    try:
        if args.table:
            write_table(args.input, args.output)
        else:
            if not args.source:
                parser.error("--source is needed to say where the list comes from")
            write_list(args.input, args.output, args.source)
    except (OSError, PadError) as error:
        print(f"ERROR: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Share of its clock's edges at which each register bank changes, over a dumped window of a run."""
import argparse
import collections
import json
import re
import sys


def fail(message):
    print(f"FAIL: register_activity {message}")
    sys.exit(1)


# REGISTER BANKS
# A bank is one RTL signal held in flip-flops (Yosys after proc, memory, flatten and opt_dff); it is clocked by
# the net on its cells' clock pins and has an enable when opt_dff found one.
def read_banks(path):
    module = json.load(open(path))["modules"]["kenora_chip"]
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        source = net["attributes"].get("src", "").split(":")[0]
        for bit in net["bits"]:
            if isinstance(bit, int):
                aliases[bit].append((name, source))

    # A register's name is the one declared in the file of its always_ff, else the shortest.
    def register_name(bit, source):
        names = aliases.get(bit, [("?", "")])
        own = [name for name, declared in names if declared == source]
        return min(own or [name for name, _ in names], key=len)

    banks = collections.defaultdict(lambda: {"bits": 0, "clocks": set(), "enable": set(), "module": set()})
    for cell in module["cells"].values():
        if "dff" not in cell["type"]:
            continue
        source = cell["attributes"].get("src", "").split(":")[0]
        clock = min((name for name, _ in aliases.get(cell["connections"]["CLK"][0], [("?", "")])), key=len)
        for bit in cell["connections"]["Q"]:
            signal = register_name(bit, source)
            banks[signal]["bits"] += 1
            banks[signal]["clocks"].add(clock)
            banks[signal]["enable"].add("EN" in cell["connections"])
            banks[signal]["module"].add(source.split("/")[-1].removesuffix(".sv"))
    return banks


# WAVEFORM
def read_vcd(path, prefix, to_ns):
    ids = collections.defaultdict(list)
    scope = []
    changes = collections.Counter()
    rises = collections.Counter()
    values = {}
    times = 0
    first = None
    last = None
    changed_now = set()
    in_header = True
    unit_ps = None
    with open(path) as vcd:
        for line in vcd:
            if in_header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    full = ".".join(scope + [words[4]])
                    if full.startswith(prefix):
                        ids[words[3]].append(full[len(prefix):])
                elif words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
                    match = re.match(r"(\d+)\s*(ps|ns|fs)", text)
                    if not match:
                        fail(f"unread timescale {text!r}")
                    unit_ps = int(match.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[match.group(2)]
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if line[0] == "#":
                time = int(line[1:])
                if unit_ps is None:
                    fail("no timescale in the waveform")
                if time * unit_ps > to_ns * 1000:
                    break
                if first is None:
                    first = time
                for code in changed_now:
                    changes[code] += 1
                changed_now = set()
                last = time
                times += 1
                continue
            if line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            elif line[0] in "bBrR":
                value, code = line.split()
            else:
                continue
            if code not in ids:
                continue
            old = values.get(code)
            values[code] = value
            if old is None or time == first:
                continue
            if old != value:
                changed_now.add(code)
                if old == "0" and value == "1":
                    rises[code] += 1
    for code in changed_now:
        changes[code] += 1
    if in_header or first is None:
        fail(f"{path} holds no value changes")
    return ids, changes, rises, first, last, unit_ps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="Yosys JSON of the flattened design's flip-flops")
    parser.add_argument("vcd", help="waveform of the window")
    parser.add_argument("--to-ns", required=True, type=float, help="end of the window")
    parser.add_argument("--prefix", default="activity_top.bench.dut.")
    args = parser.parse_args()

    banks = read_banks(args.registers)
    ids, changes, rises, first, last, unit_ps = read_vcd(args.vcd, args.prefix, args.to_ns)
    by_name = {}
    for code, names in ids.items():
        for name in names:
            by_name[name] = code

    clock_edges = {}
    for bank in banks.values():
        for clock in bank["clocks"]:
            if clock not in clock_edges:
                code = by_name.get(clock)
                clock_edges[clock] = rises[code] if code else None

    missing = []
    rows = []
    for signal, bank in sorted(banks.items()):
        code = by_name.get(signal)
        if code is None:
            # memories are dumped as one variable an entry
            entries = [c for n, c in by_name.items() if re.fullmatch(re.escape(signal) + r"\[\d+\]", n)]
            if not entries:
                missing.append(signal)
                continue
            changed = sum(changes[c] for c in entries)
        else:
            changed = changes[code]
        clock = sorted(bank["clocks"])[0]
        edges = clock_edges.get(clock)
        if edges is None:
            missing.append(f"{signal} (clock {clock})")
            continue
        # memories mapped to flip-flops carry no source; their instance path stands in
        unit = ",".join(sorted(bank["module"] - {""})) or signal.rsplit(".", 1)[0]
        enable = "yes" if all(bank["enable"]) else ("some" if any(bank["enable"]) else "no")
        rows.append((unit, signal, bank["bits"], clock, enable, changed, edges))

    print(f"# window {first * unit_ps / 1000:.0f} ns to {last * unit_ps / 1000:.0f} ns; clock edges: " +
          ", ".join(f"{c} {e}" for c, e in sorted(clock_edges.items())))
    print("module\tsignal\tflops\tclock\tenable\tchanged_edges\tclock_edges\tshare")
    for unit, signal, bits, clock, enable, changed, edges in rows:
        share = f"{changed / edges:.4f}" if edges else "-"
        print(f"{unit}\t{signal}\t{bits}\t{clock}\t{enable}\t{changed}\t{edges}\t{share}")
    if missing:
        for name in missing:
            print(f"FAIL: register_activity no waveform for {name}")
        sys.exit(1)


if __name__ == "__main__":
    main()

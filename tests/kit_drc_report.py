"""Reads the reports of the kit's DRC deck (tests/kit_drc.sh) and fails on any marker.

Usage: python3 tests/kit_drc_report.py OUTPUT_DIRECTORY RUN_STATUS [TABLE ...]

Each KLayout log must end its table with the deck's 'completed in' line, and each report must parse. Markers
are counted per rule and written to OUTPUT_DIRECTORY/summary.txt with the first places of each rule, in um, in
the top cell's coordinates or in those of the cell named beside them. The check
fails on a marker, on a report or log that is missing or cannot be read, on a table or (with KIT_DRC_EXTRA=1)
the extra rules' deck that no log shows run, and on a run status other than 0 with no marker to explain it.
"""

import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"FAIL: kit_drc {message}")
    sys.exit(1)


POINT = re.compile(r"(-?\d+(?:\.\d*)?),(-?\d+(?:\.\d*)?)")


def points(item):
    """Every point of a marker's values, in um."""
    found = []
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith(("polygon:", "box:", "edge-pair:", "edge:", "path:")):
            found += [(float(x), float(y)) for x, y in POINT.findall(text)]
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: kit_drc_report.py OUTPUT_DIRECTORY RUN_STATUS [TABLE ...]")
    out_dir = pathlib.Path(sys.argv[1])
    status = int(sys.argv[2])
    tables = sys.argv[3:]
    reports = sorted(out_dir.glob("*.lyrdb"))
    # run_drc.py keeps its own log as drc_run_DATE.log beside each KLayout log.
    logs = sorted(p for p in out_dir.glob("*.log") if p.name != "run_drc.log" and not p.name.startswith("drc_run_"))
    if not reports:
        fail(f"no report in {out_dir} (run status {status})")
    if not logs:
        fail(f"no KLayout log in {out_dir}")
    for log in logs:
        text = log.read_text(errors="replace")
        if "completed in" not in text:
            fail(f"{log} has no 'completed in' line: the deck did not finish")
    run_log = (out_dir / "run_drc.log").read_text(errors="replace") if (out_dir / "run_drc.log").exists() else ""
    selected = set()
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if "tables selected:" in line:
                selected.update(line.split("tables selected:", 1)[1].split())
    for table in tables or ["main"]:
        if table not in selected and not (table == "main" and selected):
            fail(f"no KLayout log ran table {table} (tables run: {' '.join(sorted(selected)) or 'none'})")
    # With the extra rules (KIT_DRC_EXTRA=1), their deck must have run to its end too.
    if os.environ.get("KIT_DRC_EXTRA", "0") == "1" and not any(
            "DRC run for maximum ruleSet completed in" in log.read_text(errors="replace") for log in logs):
        fail("the extra rules were asked for and no KLayout log shows their deck's end")
    counts = {}
    first = {}
    top = None
    # On a window cut out of the chip (tests/cut_gds.py), KIT_DRC_WINDOW="X1,Y1,X2,Y2" (um) is the part judged:
    # a marker not wholly inside it may come from the cut, and is counted apart and not failed on.
    # KIT_DRC_EXCLUDE="X1,Y1,X2,Y2" is a box inside it, a kit cell's inside, whose markers are counted apart too.
    window = os.environ.get("KIT_DRC_WINDOW", "")
    exclude = os.environ.get("KIT_DRC_EXCLUDE", "none")
    if window:
        try:
            wx1, wy1, wx2, wy2 = (float(v) for v in window.split(","))
            ex = None if exclude == "none" else [float(v) for v in exclude.split(",")]
        except ValueError:
            fail(f"KIT_DRC_WINDOW={window} or KIT_DRC_EXCLUDE={exclude} is not X1,Y1,X2,Y2")
        if ex is not None and len(ex) != 4:
            fail(f"KIT_DRC_EXCLUDE={exclude} is not X1,Y1,X2,Y2")
    outside = {}
    left_out = {}
    for report in reports:
        try:
            root = ET.parse(report).getroot()
        except ET.ParseError as error:
            fail(f"{report} cannot be read: {error}")
        # A marker inside a subcell is given in that cell's coordinates, with the cell's name.
        top = (root.findtext("top-cell") or "").strip()
        items = root.find("items")
        if items is None:
            fail(f"{report} has no items section")
        for item in items.findall("item"):
            category = (item.findtext("category") or "").strip().strip("'")
            if not category:
                fail(f"{report} has a marker without a rule")
            found = points(item)
            if not found:
                fail(f"{report} has a marker of {category} whose place cannot be read")
            cell = (item.findtext("cell") or "").strip()
            if window and (cell != top or not all(wx1 <= x <= wx2 and wy1 <= y <= wy2 for x, y in found)):
                outside[category] = outside.get(category, 0) + 1
                continue
            if window and ex is not None and all(ex[0] <= x <= ex[2] and ex[1] <= y <= ex[3] for x, y in found):
                left_out[category] = left_out.get(category, 0) + 1
                continue
            counts[category] = counts.get(category, 0) + 1
            if len(first.setdefault(category, [])) < 3:
                first[category].append((found[0], "" if cell == top else f" in {cell}"))
    lines = []
    for rule in sorted(counts):
        at = "; ".join(f"({x:.3f}, {y:.3f}){cell}" for (x, y), cell in first.get(rule, []))
        lines.append(f"{rule}: {counts[rule]} markers, first at {at} um")
    total = sum(counts.values())
    lines.append(f"total: {total} markers in {len(reports)} reports")
    if window:
        lines.append(f"judged window {window} um; outside it or on its edge, not judged: "
                     + (", ".join(f"{rule} {outside[rule]}" for rule in sorted(outside)) or "none"))
        lines.append(f"inside the kit cell's box {exclude} um, not judged: "
                     + (", ".join(f"{rule} {left_out[rule]}" for rule in sorted(left_out)) or "none"))
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if total:
        fail(f"{total} markers of {len(counts)} rules ({', '.join(sorted(counts))})")
    if status != 0 and not outside and not left_out:
        fail(f"run_drc.py ended with status {status} and no marker: {out_dir}/run_drc.log\n{run_log[-2000:]}")
    print(f"PASS: kit_drc 0 markers in {len(reports)} reports")


main()

"""Reads the reports of the kit's DRC deck (tests/kit_drc.sh) and fails on any marker.

Usage: python3 tests/kit_drc_report.py OUTPUT_DIRECTORY RUN_STATUS [TABLE ...]

Each KLayout log must end its table with the deck's 'completed in' line, and each report must parse. Markers
are counted per rule and written to OUTPUT_DIRECTORY/summary.txt with the first places of each rule, in um, in
the top cell's coordinates or in those of the cell named beside them. The check
fails on a marker, on a report or log that is missing or cannot be read, and on a run status other than 0
with no marker to explain it.
"""

import pathlib
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"FAIL: kit_drc {message}")
    sys.exit(1)


def places(item):
    """The first point of a marker's value, in um, or None."""
    for value in item.iter("value"):
        text = (value.text or "").strip()
        for kind in ("polygon: (", "box: (", "edge-pair: (", "edge: ("):
            if text.startswith(kind):
                first = text[len(kind):].split(";")[0].split(")")[0]
                try:
                    x, y = (float(v) for v in first.split(",")[:2])
                except ValueError:
                    return None
                return x, y
    return None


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
    counts = {}
    first = {}
    top = None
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
            counts[category] = counts.get(category, 0) + 1
            point = places(item)
            if point is not None and len(first.setdefault(category, [])) < 3:
                cell = (item.findtext("cell") or "").strip()
                first[category].append((point, "" if cell == top else f" in {cell}"))
    lines = []
    for rule in sorted(counts):
        at = "; ".join(f"({x:.3f}, {y:.3f}){cell}" for (x, y), cell in first.get(rule, []))
        lines.append(f"{rule}: {counts[rule]} markers, first at {at} um")
    total = sum(counts.values())
    lines.append(f"total: {total} markers in {len(reports)} reports")
    (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if total:
        fail(f"{total} markers of {len(counts)} rules ({', '.join(sorted(counts))})")
    if status != 0:
        fail(f"run_drc.py ended with status {status} and no marker: {out_dir}/run_drc.log\n{run_log[-2000:]}")
    print(f"PASS: kit_drc 0 markers in {len(reports)} reports")


main()

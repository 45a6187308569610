#!/usr/bin/env python3
"""Slack table of the release 1.1 run record: worst setup and hold slack per mode and corner, read from the
sign-off command's report.json of a release 1.0 run and of a release 1.1 run, printed as a reStructuredText
list table.

python3 flow/eco_slack_table.py <1.0 report.json> <1.0 run> <1.1 report.json> <1.1 run>

A figure missing from either report fails the table.
"""
import json
import sys

MODES = ("func", "bist", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def figures(path):
    with open(path) as stream:
        return json.load(stream)["figures"]


def value(table, key, path):
    entry = table.get(key)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if not isinstance(entry, (int, float)):
        raise SystemExit(f"FAIL: eco_slack_table {path} has no figure {key}")
    return entry


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    before_path, before_run, after_path, after_run = sys.argv[1:]
    before, after = figures(before_path), figures(after_path)
    lines = [f".. list-table:: Worst slack in ns, sign-off's extraction, release 1.0 ({before_run}) and release 1.1 "
             f"({after_run})", "   :header-rows: 1", "",
             "   * - mode", "     - corner", "     - setup, 1.0", "     - setup, 1.1", "     - hold, 1.0",
             "     - hold, 1.1"]
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner]
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                cells += [f"{value(before, key, before_path):+.3f}", f"{value(after, key, after_path):+.3f}"]
            lines.append("   * - " + cells[0])
            lines += ["     - " + cell for cell in cells[1:]]
    print("\n".join(lines))


main()

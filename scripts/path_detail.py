#!/usr/bin/env python3
"""Cells of the worst path of each group, from the JSON of setup_groups.tcl.

For each group: every stage of the data path with its cell, threshold voltage,
drive strength, cell delay and the wire delay into it; then the counts by
threshold voltage and by drive, and the clock arrival at launch and capture.

    path_detail.py FOLDER [GROUP ...]
"""
import json
import re
import sys
from collections import Counter
from pathlib import Path

VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def cell_parts(cell):
    """(function, drive, Vt) of an ASAP7 cell name; macros keep their name."""
    match = re.match(r"^(.*?)(x\d+(?:p\d+)?|xp\d+)?_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        return cell, "-", "macro"
    return match.group(1), (match.group(2) or "-"), VT[match.group(3)]


def worst(folder, group):
    report = folder / f"{group}.json"
    if not report.exists():
        raise SystemExit(f"FAIL  {report} is missing")
    text = report.read_text()
    start = text.find("{")
    if start < 0:
        raise SystemExit(f"FAIL  no report in group {group}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        raise SystemExit(f"FAIL  no path in group {group}")
    return min(checks, key=lambda check: check["slack"])


def latency(clock_path):
    if not clock_path:
        return 0.0
    return (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e12


def stages(check):
    """One row per cell: instance, cell, input wire delay, cell delay."""
    rows = []
    previous = None
    wire = 0.0
    for point in check["source_path"]:
        if previous is not None:
            step = (point["arrival"] - previous["arrival"]) * 1e12
            if point.get("instance") and point["instance"] == previous.get("instance"):
                rows.append((point["instance"], point["cell"], wire, step, point["pin"]))
                wire = 0.0
            else:
                wire += step
        previous = point
    return rows, wire


def main():
    folder = Path(sys.argv[1])
    groups = sys.argv[2:]
    if not groups:
        raise SystemExit("usage: path_detail.py FOLDER GROUP ...")
    for group in groups:
        check = worst(folder, group)
        rows, last_wire = stages(check)
        print(f"== {group}: slack {check['slack'] * 1e12:.1f} ps, {check['startpoint']} -> {check['endpoint']}")
        print(f"   clock arrival: launch {latency(check.get('source_clock_path')):.1f} ps,"
              f" capture {latency(check.get('target_clock_path')):.1f} ps,"
              f" reconvergence credit {check.get('crpr', 0) * 1e12:.1f} ps,"
              f" setup of the end {check.get('margin', 0) * 1e12:.1f} ps")
        vts = Counter()
        drives = Counter()
        cell_total = wire_total = 0.0
        for instance, cell, wire, delay, pin in rows:
            function, drive, vt = cell_parts(cell)
            vts[vt] += 1
            drives[drive] += 1
            cell_total += delay
            wire_total += wire
            print(f"   {delay:6.1f}  wire {wire:5.1f}  {vt:5s} {drive:5s} {function:14s} {pin}")
        wire_total += last_wire
        print(f"   cells {len(rows)}: {cell_total:.1f} ps of cells, {wire_total:.1f} ps of wire; "
              + ", ".join(f"{vt} {n}" for vt, n in sorted(vts.items())) + "; drives "
              + ", ".join(f"{d} {n}" for d, n in sorted(drives.items())))


if __name__ == "__main__":
    main()

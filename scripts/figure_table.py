#!/usr/bin/env python3
"""One design's sign-off figures in two builds side by side: power, slack, loops, reads, clock,
IR drop, SLVT share and cells, with each move and whether it passes 10 ps or 2%.

Each build is a build folder that holds signoff/<name>/report.json and the folder of
``make checks`` and ``make paths`` (checks_<variant>)."""

import argparse
import json
import os
import re
import subprocess
import sys

PATH_GROUPS = ["allocator_to_bank", "allocator_to_heads", "data_read", "tag_read"]


class Unreadable(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def figures(build, name, checks):
    """The figures of one build, by row name: (value, unit)."""
    report = json.loads(read(os.path.join(build, "signoff", name, "report.json")))
    f = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw", "setup_slack_ns", "hold_slack_ns", "clock_slew_ps", "ir_drop_pct",
              "synth_cells", "placed_cells"]
    missing = [key for key in needed if key not in f]
    if missing:
        raise Unreadable(f"{name}'s report has no {missing[0]}")
    rows = {
        "power at TT on the workload": (f["power_mw"], "mW"),
        "of which register files": (f["macro_power_mw"], "mW"),
        "setup at SS": (f["setup_slack_ns"] * 1000, "ps"),
        "hold at FF": (f["hold_slack_ns"] * 1000, "ps"),
    }
    groups = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "path_groups.py"),
                             os.path.join(checks, "paths", "setup_func_SS"), *PATH_GROUPS],
                            capture_output=True, text=True)
    if groups.returncode != 0:
        raise Unreadable(f"path_groups.py failed on {checks}: {groups.stdout[-200:]}{groups.stderr[-200:]}")
    slacks = dict(re.findall(r"^(\w+)\s+(-?\d+\.\d+)\s+depth", groups.stdout, re.M))
    labels = {"allocator_to_bank": "loop into S0", "allocator_to_heads": "loop back to the heads",
              "data_read": "data read (est.)", "tag_read": "tag read (est.)"}
    for group in PATH_GROUPS:
        if group not in slacks:
            raise Unreadable(f"no {group} in the path groups of {checks}")
        rows[labels[group]] = (float(slacks[group]), "ps")
    summary = read(os.path.join(checks, "clock_tree", "summary_func_SS.txt"))
    found = re.search(r"insertion\s+(\d+\.\d+) ps \(measured\)\s+skew\s+(\d+\.\d+) ps", summary)
    if not found:
        raise Unreadable(f"unparsed clock tree summary in {checks}")
    rows["clock insertion at SS"] = (float(found.group(1)), "ps")
    rows["clock skew at SS (est.)"] = (float(found.group(2)), "ps")
    rows["clock slew at TT"] = (f["clock_slew_ps"], "ps")
    ir = {}
    for check in report.get("checks", {}).get("ir", {}).get("items", []):
        value = re.match(r"(\d+\.\d+) %", check.get("text", ""))
        if value:
            ir[check["name"]] = float(value.group(1))
    if set(ir) != {"drop/VDD", "drop/VSS"}:
        raise Unreadable(f"{name}'s report gives no IR drop of both nets")
    rows["IR drop VDD (est.)"] = (ir["drop/VDD"], "%")
    rows["IR drop VSS (est.)"] = (ir["drop/VSS"], "%")
    mix = re.search(r"^logic\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+\.\d+)", read(os.path.join(checks, "vt_mix.txt")), re.M)
    if not mix:
        raise Unreadable(f"unparsed vt_mix.txt in {checks}")
    rows["SLVT share of logic cells"] = (float(mix.group(1)), "%")
    rows["cells synthesized"] = (f["synth_cells"], "")
    rows["cells placed"] = (f["placed_cells"], "")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--name", required=True, help="the sign-off's name, e.g. rcb_b0")
    parser.add_argument("--checks", required=True, help="the checks folder's name, e.g. checks_b0")
    parser.add_argument("--reference", required=True, help="build folder of the reference release")
    parser.add_argument("--current", required=True, help="build folder of this release")
    args = parser.parse_args()
    try:
        before = figures(args.reference, args.name, os.path.join(args.reference, args.checks))
        after = figures(args.current, args.name, os.path.join(args.current, args.checks))
    except (Unreadable, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"{'figure':34} {'reference':>12} {'current':>12} {'move':>10}  beyond 10 ps or 2%")
    for row, (value, unit) in before.items():
        new = after[row][0]
        move = new - value
        share = abs(move) / abs(value) if value else 0.0
        beyond = (unit == "ps" and abs(move) > 10) or share > 0.02
        digits = 0 if unit == "" else (2 if unit in ("mW", "%") else 1)
        print(f"{row:34} {value:12.{digits}f} {new:12.{digits}f} {move:+10.{digits}f}  "
              f"{'yes' if beyond else 'no'}{'' if unit == '' else ' (' + unit + ')'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

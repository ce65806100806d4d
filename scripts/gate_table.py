#!/usr/bin/env python3
"""Table of the register-file clock gates from the setup and hold results of gate_enables.tcl."""
import sys
from pathlib import Path


def read(report):
    if not report.exists():
        raise SystemExit(f"FAIL  {report} is missing")
    rows = {}
    for line in report.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        gate, pins, slack, start, starts = line.split("\t")
        rows[gate] = {"pins": pins, "slack": slack, "start": start, "starts": starts}
    return rows


def main():
    folder = Path(sys.argv[1])
    setup_corner = sys.argv[2] if len(sys.argv) > 2 else "SS"
    hold_corner = sys.argv[3] if len(sys.argv) > 3 else "FF"
    setup = read(folder / f"setup_{setup_corner}.tsv")
    hold = read(folder / f"hold_{hold_corner}.tsv")
    if set(setup) != set(hold):
        raise SystemExit(f"FAIL  the gates at {setup_corner} and {hold_corner} differ: "
                         f"{sorted(set(setup) ^ set(hold))}")
    if not setup:
        print("no register-file clock gate")
        return
    header = ["gate", "clock pin", "registers", "setup", "setup start point", "hold", "hold start point"]
    rows = [[gate, setup[gate]["pins"], setup[gate]["starts"], setup[gate]["slack"], setup[gate]["start"],
             hold[gate]["slack"], hold[gate]["start"]] for gate in sorted(setup)]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    numeric = {2, 3, 5}
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if column in numeric else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    worst_setup = min(setup.items(), key=lambda item: float(item[1]["slack"]) if item[1]["slack"] != "-" else -1e9)
    worst_hold = min(hold.items(), key=lambda item: float(item[1]["slack"]) if item[1]["slack"] != "-" else -1e9)
    print(f"worst setup {worst_setup[1]['slack']} ps at {worst_setup[0]}, "
          f"worst hold {worst_hold[1]['slack']} ps at {worst_hold[0]}")


if __name__ == "__main__":
    main()

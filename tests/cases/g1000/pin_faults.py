#!/usr/bin/env python3
"""Bad inputs of scripts/compare_pins.py, made from a good hand-off:
pin_moved.lef (ingress0_data[0] one M5 track east) and pins_swapped.txt
(the pin order with its first two pin rows swapped). The views are named
for the top, rcb unless given.

    pin_faults.py HANDOFF_FOLDER OUTPUT_FOLDER [TOP]
"""
import re
import sys
from pathlib import Path

PIN = "ingress0_data[0]"
STEP = 0.048


def main():
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    top = sys.argv[3] if len(sys.argv) > 3 else "rcb"
    output.mkdir(parents=True, exist_ok=True)
    text = (source / f"{top}.lef").read_text()
    start = text.index(f"PIN {PIN}\n")
    end = text.index(f"END {PIN}\n", start)

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0 + STEP:.3f} {y0:.3f} {x1 + STEP:.3f} {y1:.3f}"

    section, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shift, text[start:end])
    if count == 0:
        raise SystemExit(f"no RECT in PIN {PIN}")
    (output / "pin_moved.lef").write_text(text[:start] + section + text[end:])
    lines = (source / f"{top}_pins.txt").read_text().splitlines(keepends=True)
    rows = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    first, second = rows[0], rows[1]
    lines[first], lines[second] = lines[second], lines[first]
    (output / "pins_swapped.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The pins of two hand-offs must be equal: every PIN section of the LEF
macro, text for text apart from spacing, and the pin order files byte for byte.

    compare_pins.py --lef BASE.lef OTHER.lef --pins BASE.txt OTHER.txt

Prints PASS or FAIL lines and exits 1 on any difference or unreadable input.
"""
import argparse
import re
import sys
from pathlib import Path


def pin_sections(path):
    """{pin name: normalized text of its PIN ... END section} of the only macro."""
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    pins = {}
    lines = iter(text.splitlines())
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if not match:
            continue
        name = match.group(1)
        body = []
        for inner in lines:
            if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", inner):
                break
            body.append(" ".join(inner.split()))
        else:
            raise ValueError(f"{path}: PIN {name} has no END")
        if name in pins:
            raise ValueError(f"{path}: PIN {name} twice")
        pins[name] = "\n".join(line for line in body if line)
    if not pins:
        raise ValueError(f"{path}: no PIN section")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BASE", "OTHER"))
    parser.add_argument("--pins", nargs=2, required=True, metavar=("BASE", "OTHER"))
    args = parser.parse_args()
    failed = False
    try:
        base, other = (pin_sections(path) for path in args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL  lef pins  {error}")
        return 1
    missing = sorted(set(base) - set(other))
    extra = sorted(set(other) - set(base))
    differ = sorted(name for name in set(base) & set(other) if base[name] != other[name])
    if missing or extra or differ:
        failed = True
        print(f"FAIL  lef pins  {len(missing)} missing, {len(extra)} added, {len(differ)} different of "
              f"{len(base)}: " + ", ".join((missing + extra + differ)[:8]))
    else:
        print(f"PASS  lef pins  {len(base)} PIN sections equal")
    try:
        orders = [Path(path).read_bytes() for path in args.pins]
    except OSError as error:
        print(f"FAIL  pin order  {error}")
        return 1
    if not orders[0].strip():
        print(f"FAIL  pin order  {args.pins[0]} is empty")
        failed = True
    elif orders[0] != orders[1]:
        print(f"FAIL  pin order  {args.pins[1]} differs from {args.pins[0]}")
        failed = True
    else:
        print(f"PASS  pin order  {len(orders[0].splitlines())} lines equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

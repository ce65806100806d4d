#!/usr/bin/env python3
"""Layouts of two builds compared file by file."""
import argparse
import os
import struct
import sys

FILES = ["2_floorplan.def", "3_place.def", "4_cts.def", "5_route.def", "6_final.def", "6_final.v", "6_final.spef",
         "6_final.gds"]

# GDS records that carry only the dates of writing: BGNLIB and BGNSTR
DATE_RECORDS = {0x0102, 0x0502}


def gds_records(path):
    data = open(path, "rb").read()
    records = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        records.append((kind, data[offset + 4:offset + length]))
        offset += length
    return records


def gds_equal(first, second):
    one = gds_records(first)
    other = gds_records(second)
    if len(one) != len(other):
        return False, f"{len(one)} records against {len(other)}"
    dates = 0
    for (kind, body), (other_kind, other_body) in zip(one, other):
        if kind != other_kind:
            return False, f"record kinds differ ({kind:#06x}, {other_kind:#06x})"
        if body != other_body:
            if kind not in DATE_RECORDS:
                return False, f"a record of kind {kind:#06x} differs"
            dates += 1
    return True, f"{len(one)} records equal, {dates} of them apart from their dates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="results folder of the reference build")
    parser.add_argument("--rebuilt", required=True, help="results folder of the rebuild")
    parser.add_argument("variants", nargs="+", help="variant, or reference:rebuilt for folders of other names")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="variants that this release changes: their final DEF must differ from the reference's")
    args = parser.parse_args()

    failures = 0
    compared = 0
    changed = []
    for variant in args.changed:
        reference = os.path.join(args.reference, variant, "6_final.def")
        rebuilt = os.path.join(args.rebuilt, variant, "6_final.def")
        if not (os.path.exists(reference) and os.path.exists(rebuilt)):
            print(f"FAIL  {variant:20} 6_final.def      missing in the {'reference' if not os.path.exists(reference) else 'rebuild'}")
            failures += 1
            continue
        compared += 1
        if open(reference, "rb").read() == open(rebuilt, "rb").read():
            print(f"FAIL  {variant:20} 6_final.def      equal to the reference's, though this release changes it")
            failures += 1
        else:
            print(f"changed  {variant:17} 6_final.def      differs from the reference's, as this release changes it")
            changed.append(variant)
    for variant in args.variants:
        reference_name, _, rebuilt_name = variant.partition(":")
        rebuilt_name = rebuilt_name or reference_name
        for name in FILES:
            reference = os.path.join(args.reference, reference_name, name)
            rebuilt = os.path.join(args.rebuilt, rebuilt_name, name)
            present = os.path.exists(reference), os.path.exists(rebuilt)
            if present == (False, False) and name[0] in "234":
                continue
            if not all(present):
                print(f"FAIL  {variant:20} {name:16} missing in the {'reference' if not present[0] else 'rebuild'}")
                failures += 1
                continue
            compared += 1
            if name.endswith(".gds"):
                same, text = gds_equal(reference, rebuilt)
            else:
                same = open(reference, "rb").read() == open(rebuilt, "rb").read()
                text = "byte for byte" if same else "contents differ"
            print(f"{'same' if same else 'FAIL'}  {variant:20} {name:16} {text}")
            failures += not same

    if compared == 0:
        print("BUILDS FAIL: nothing compared")
        sys.exit(1)
    if failures:
        print(f"BUILDS FAIL: {failures} of {compared} files differ or are missing")
        sys.exit(1)
    suffix = f", {', '.join(changed)} changed as this release intends" if changed else ""
    print(f"BUILDS SAME: {compared - len(changed)} files{suffix}")


if __name__ == "__main__":
    main()

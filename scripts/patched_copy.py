#!/usr/bin/env python3
"""Copy of the RTL, bench and models with a revision's patches applied."""
import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

TREES = ["rtl", "tb", "model", "macros", "design.json", "design_g1000.json"]


def fail(message):
    print(f"PATCHED COPY FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    root = os.getcwd()

    work = tempfile.mkdtemp(prefix="patched_copy_")
    try:
        for tree in TREES:
            source = os.path.join(root, tree)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(work, tree))
            elif os.path.isfile(source):
                shutil.copy2(source, work)
            else:
                fail(f"no {tree}")

        for patch in args.patches:
            with open(patch) as stream:
                result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", work],
                                        stdin=stream, capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
            print(f"applied {patch}")

        # Rewrite the design files' paths. This needs the copy in place, so
        # paths are checked against the work folder under the copy's name.
        for name in ("design.json", "design_g1000.json"):
            path = os.path.join(work, name)
            design = json.load(open(path))
            place = lambda entry: os.path.join(args.out, entry) \
                if entry.split("/")[0] in TREES and os.path.exists(os.path.join(work, entry)) else entry
            design["files"] = [place(entry) for entry in design["files"]]
            design["inc"] = [place(entry) for entry in design["inc"]]
            bench = design["bench"]
            bench["files"] = [place(entry) for entry in bench["files"]]
            bench["inc"] = [place(entry) for entry in bench["inc"]]
            design["model"] = place(design["model"])
            with open(path, "w") as output:
                json.dump(design, output, indent=2)
                output.write("\n")

        # Files whose content is unchanged keep their dates, so that what is
        # made from them is not made again
        out = os.path.join(root, args.out)
        wanted = set()
        for folder, _, files in os.walk(work):
            for name in files:
                source = os.path.join(folder, name)
                relative = os.path.relpath(source, work)
                wanted.add(relative)
                target = os.path.join(out, relative)
                if os.path.isfile(target) and filecmp.cmp(source, target, shallow=False):
                    continue
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy2(source, target)
        for folder, _, files in os.walk(out):
            for name in files:
                target = os.path.join(folder, name)
                if os.path.relpath(target, out) not in wanted:
                    os.remove(target)
    finally:
        shutil.rmtree(work)
    print(f"patched copy in {args.out}")


if __name__ == "__main__":
    main()

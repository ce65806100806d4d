# Broken copies of the derivative's placed layout and constraints, which its checks must fail
import importlib.util
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_spares import read_config

SETTINGS = read_config(os.path.join(ROOT, "flow", "config_l128.mk"))
PREFIX = SETTINGS["SPARE_PREFIX"]

# The DEF editing of the spare-cell cases
spec = importlib.util.spec_from_file_location("spare_cases", os.path.join(ROOT, "tests", "cases", "spares", "make_cases.py"))
spare_cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(spare_cases)

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) (\S+) ;.*)$")


def placements(lines):
    found = {}
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match:
            found[match.group(2)] = (index, match)
    return found


def moved(match, x, y):
    return f"{match.group(1)}{x} {y}{match.group(6)}\n"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_cases.py PLACED.def FUNC.sdc OUTDIR")
    with open(sys.argv[1]) as source:
        lines = source.readlines()
    with open(sys.argv[2]) as source:
        constraints = source.read()
    folder = sys.argv[3]
    os.makedirs(folder, exist_ok=True)
    placed = placements(lines)
    cases = []

    # Upper data file of bank 1 one M5 track off its column, towards its pins
    index, match = placed["u_bank1.u_data_high.u_ram1"]
    edited = list(lines)
    edited[index] = moved(match, int(match.group(4)) - 48, int(match.group(5)))
    cases.append(("upper_file_moved", "def", "macro u_bank1*u_data_high*u_ram1", edited))

    # One cluster fewer than the range allows, taken from the end of the list
    layout = spare_cases.read_layout(lines)
    components, nets = layout[:2]
    clusters = sorted({name[len(PREFIX):len(PREFIX) + 3] for name in components if name.startswith(PREFIX)})
    low = int(SETTINGS["SPARE_CLUSTER_RANGE"].split()[0])
    removed = clusters[low - 1:]
    gone = {name for name in components if name[len(PREFIX):len(PREFIX) + 3] in removed and name.startswith(PREFIX)}
    changes, empty = spare_cases.edit(nets, lambda pin: pin[0] in gone)
    path = os.path.join(folder, "too_few_clusters.def")
    spare_cases.write(path, lines, layout, gone, changes, empty)
    with open(path) as source:
        cases.append(("too_few_clusters", "def", "clusters", source.readlines()))

    # Cluster c00 moved in front of the pins of bank 0's upper data low file,
    # which is mirrored so that its pin edge is its east edge
    index, match = placed["u_bank0.u_data_low.u_ram1"]
    pin_edge = int(match.group(4)) + 8360
    middle = int(match.group(5)) + 16800
    edited = list(lines)
    for name, (index, match) in placed.items():
        if name.startswith(f"{PREFIX}c00_"):
            edited[index] = moved(match, pin_edge + 1500, middle)
    cases.append(("spare_on_pin_edge", "def", "pin_edges", edited))

    # Functional constraints with one register file left out of the derate
    left_out = "u_bank1.u_tag.u_ram1"
    if f" {left_out}\n" not in constraints:
        sys.exit(f"{sys.argv[2]} does not name {left_out} at the end of a line")
    text = constraints.replace(f" {left_out}\n", "\n", 1)
    cases.append(("derate_file_left_out", "sdc", "derates", text.splitlines(True)))

    for name, kind, item, content in cases:
        with open(os.path.join(folder, f"{name}.{kind}"), "w") as output:
            output.writelines(content)
        with open(os.path.join(folder, f"{name}.expected"), "w") as output:
            output.write(f"{item}\n")
        print(f"{name}: {item} must fail")


if __name__ == "__main__":
    main()

# Broken copies of a layout with spare cells, which check_spares.py must fail
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_spares import read_config

PREFIX = read_config(os.path.join(ROOT, "flow", "config.mk"))["SPARE_PREFIX"]


def read_layout(lines):
    components = {}
    nets = []
    counts = {}
    section = None
    net = None
    for index, line in enumerate(lines):
        if net and not net["head"]:
            if line.rstrip().endswith(";"):
                net["end"] = index
                net = None
            continue
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            counts[section] = (index, int(words[1]))
        elif words[:2] == ["END", section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = (index, words[2])
        elif section == "NETS":
            if net is None:
                net = {"name": words[1], "first": index, "pins": [], "head": True}
                nets.append(net)
                words = words[2:]
            while words[:1] == ["("]:
                net["pins"].append((words[1], words[2]))
                words = words[4:]
            if words:
                net.update(head=False, last=index, rest=words)
            if line.rstrip().endswith(";"):
                net["end"] = index
                net = None
    return components, nets, counts


def edit(nets, remove, add=None):
    changes = {}
    empty = set()
    for net in nets:
        pins = [pin for pin in net["pins"] if not remove(pin)]
        if add and net["name"] == add[0]:
            pins.append(add[1])
        if pins != net["pins"]:
            if pins:
                changes[net["name"]] = pins
            else:
                empty.add(net["name"])
    return changes, empty


def write(path, lines, layout, dropped, changes, empty):
    components, nets, counts = layout
    skip = {components[name][0] for name in dropped}
    replace = {}
    for net in nets:
        if net["name"] in empty:
            skip.update(range(net["first"], net["end"] + 1))
        elif net["name"] in changes:
            pins = [f"( {instance} {pin} )" for instance, pin in changes[net["name"]]]
            text = "\n      ".join(" ".join(pins[start:start + 8]) for start in range(0, len(pins), 8))
            replace[net["first"]] = f"    - {net['name']} {text} {' '.join(net['rest'])}\n"
            skip.update(range(net["first"] + 1, net["last"] + 1))
    for section, removed in (("COMPONENTS", len(dropped)), ("NETS", len(empty))):
        index, count = counts[section]
        replace[index] = f"{section} {count - removed} ;\n"
    with open(path, "w") as output:
        for index, line in enumerate(lines):
            if index in replace:
                output.write(replace[index])
            elif index not in skip:
                output.write(line)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py GOOD.def OUTDIR")
    with open(sys.argv[1]) as source:
        lines = source.readlines()
    layout = read_layout(lines)
    components, nets = layout[:2]
    os.makedirs(sys.argv[2], exist_ok=True)
    cases = []

    # A cluster from the middle of the list
    clusters = sorted({name[len(PREFIX):len(PREFIX) + 3] for name in components if name.startswith(PREFIX)})
    gone = {name for name in components if name.startswith(f"{PREFIX}{clusters[len(clusters) // 2]}_")}
    changes, empty = edit(nets, lambda pin: pin[0] in gone)
    cases.append(("cluster_removed", "clusters", gone, changes, empty))

    # NAND2 output onto the first ordinary signal net
    spare_pins = {(name, pin) for net in nets for name, pin in net["pins"] if name.startswith(PREFIX)}
    gate = (f"{PREFIX}c00_nand2", "Y")
    target = next(net["name"] for net in nets
                  if len(net["pins"]) > 1 and "SIGNAL" in net["rest"]
                  and not any(name == "PIN" or (name, pin) in spare_pins for name, pin in net["pins"]))
    changes, empty = edit(nets, lambda pin: pin == gate, (target, gate))
    cases.append(("output_connected", "outputs", set(), changes, empty))

    # Spare flop clocked from a clock gate
    gates = {name for name, (index, master) in components.items() if master.startswith("ICG")}
    target = next(net["name"] for net in nets if any(name in gates and pin == "GCLK" for name, pin in net["pins"]))
    clock = (f"{PREFIX}c00_flop0", "CLK")
    changes, empty = edit(nets, lambda pin: pin == clock, (target, clock))
    cases.append(("flop_clock_gated", "clock", set(), changes, empty))

    for name, item, dropped, changes, empty in cases:
        write(os.path.join(sys.argv[2], f"{name}.def"), lines, layout, dropped, changes, empty)
        with open(os.path.join(sys.argv[2], f"{name}.expected"), "w") as output:
            output.write(f"{item}\n")
        print(f"{name}: {item} must fail ({len(dropped)} components removed, {len(changes)} nets changed,"
              f" {len(empty)} removed)")


if __name__ == "__main__":
    main()

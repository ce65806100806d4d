# Figures of the integration notes, from the hand-off views
import argparse
import os
import re
import sys

INTERFACES = [
    ("ingress port 0", r"ingress0_"),
    ("ingress port 1", r"ingress1_"),
    ("ingress port 2", r"ingress2_"),
    ("ingress port 3", r"ingress3_"),
    ("L2", r"l2_"),
    ("AHB", r"ahb_"),
    ("scan", r"scan_"),
]
CLOCK_PINS = ["clk", "hclk", "rst_n"]
SLEWS = (0.0, 20.0)  # clock transitions at the pin (ps) for the latency table


def fail(message):
    sys.exit(f"handoff_figures: {message}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    print("\n".join(lines + [rule, ""]))


def read_pins(path):
    pins = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            edge, order, name, layer, x, y = line.split()
            pins.append((edge, int(order), name, layer, float(x), float(y)))
    if not pins:
        fail(f"{path} lists no pins")
    return pins


def clock_tree_paths(path, pin):
    with open(path) as source:
        text = source.read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\) \{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    block = re.search(rf'pin\("{pin}"\) \{{(.*?)\n    \}}', text, re.S)
    if not block:
        fail(f"{path} has no pin {pin}")
    found = {}
    for kind, template, values in re.findall(
            r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\)",
            block.group(1)):
        found[kind] = (templates[template], [float(value) for value in values.split(",")])
    if set(found) != {"min", "max"}:
        fail(f"{path} has no clock tree paths on {pin}")
    return found


def at(index, values, slew):
    for number in range(len(index) - 1):
        if index[number] <= slew <= index[number + 1]:
            share = (slew - index[number]) / (index[number + 1] - index[number])
            return values[number] + share * (values[number + 1] - values[number])
    fail(f"clock transition {slew} ps is outside the table")


def supplies(path):
    stripes = {}
    pin = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["OBS"] or words == ["END", pin]:
                pin = None
            elif words[:1] == ["RECT"] and pin in ("VDD", "VSS"):
                stripes.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
    if set(stripes) != {"VDD", "VSS"}:
        fail(f"{path} has no VDD and VSS shapes")
    return stripes


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes")
    parser.add_argument("--views", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--top", default="rcb", help="top module, which names the views")
    args = parser.parse_args()
    pins = read_pins(os.path.join(args.views, f"{args.top}_pins.txt"))

    print("Clock and reset pins\n")
    rows = [(name, edge, layer, f"{x:.3f}", f"{y:.3f}")
            for edge, order, name, layer, x, y in pins if name in CLOCK_PINS]
    table(["pin", "edge", "layer", "x (um)", "y (um)"], rows)

    print("Interfaces along the edges (pin centres)\n")
    rows = []
    for label, prefix in INTERFACES:
        members = [pin for pin in pins if pin[2].startswith(prefix)]
        for edge in sorted({pin[0] for pin in members}):
            on_edge = [pin for pin in members if pin[0] == edge]
            along = [pin[4] if edge in ("north", "south") else pin[5] for pin in on_edge]
            axis = "x" if edge in ("north", "south") else "y"
            layers = ", ".join(sorted({pin[3] for pin in on_edge}))
            rows.append((label, edge, layers, len(on_edge), f"{axis} {min(along):.3f} to {max(along):.3f}"))
    table(["interface", "edge", "layer", "pins", "span (um)"], rows)

    print("Clock latency in the models (rising edge, ps)\n")
    rows = []
    for corner in args.corners.split():
        library = os.path.join(args.views, f"{args.top}_{corner}.lib")
        for clock in ("clk", "hclk"):
            paths = clock_tree_paths(library, clock)
            cells = []
            for slew in SLEWS:
                cells += [f"{at(*paths[kind], slew):.1f}" for kind in ("min", "max")]
            rows.append((corner, clock, *cells))
    header = ["corner", "clock"]
    for slew in SLEWS:
        header += [f"min at {slew:g} ps", f"max at {slew:g} ps"]
    table(header, rows)

    print("Supply pins on M9\n")
    rows = []
    for net, shapes in sorted(supplies(os.path.join(args.views, f"{args.top}.lef")).items()):
        shapes.sort()
        widths = {round(x2 - x1, 3) for x1, y1, x2, y2 in shapes}
        pitches = {round(b[0] - a[0], 3) for a, b in zip(shapes, shapes[1:])}
        first = shapes[0]
        rows.append((net, len(shapes), ", ".join(f"{width:g}" for width in sorted(widths)),
                     ", ".join(f"{pitch:g}" for pitch in sorted(pitches)),
                     f"{first[0]:g} to {first[2]:g}", f"{first[1]:g} to {first[3]:g}"))
    table(["net", "stripes", "width (um)", "pitch (um)", "first stripe x (um)", "y (um)"], rows)

    print("Scan chains\n")
    chains = {}
    with open(args.chains) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split()
            length, clocks = chains.get(int(chain), (0, set()))
            chains[int(chain)] = (length + 1, clocks | {clock})
    if not chains:
        fail(f"{args.chains} lists no chain")
    rows = [(chain, ", ".join(sorted(clocks)), length) for chain, (length, clocks) in sorted(chains.items())]
    table(["chain", "clock", "flops"], rows)


if __name__ == "__main__":
    main()

"""The wire between a block pin and its first or last cell, from the block's final DEF, its SPEF and its
model: the pin's layer, the cells on the net with their distance from the pin, the wire's length per layer,
its resistance from the pin to each cell and its capacitance, and the capacitance that the model gives
the pin."""

import argparse
import gzip
import heapq
import re
import sys


class Unreadable(Exception):
    pass


def opened(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def section(lines, name):
    """Statements of one DEF section, each joined on one line."""
    inside = False
    statement = []
    for line in lines:
        if not inside:
            if re.match(rf"^{name} \d+ ;", line):
                inside = True
            continue
        if line.startswith(f"END {name}"):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise Unreadable(f"DEF section {name} has no end")


def read_def(path, ports):
    with opened(path) as source:
        lines = source.read().split("\n")
    units = next((int(found.group(1)) for found in (re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                                                       for line in lines[:50]) if found), None)
    if units is None:
        raise Unreadable(f"{path} gives no DEF units")
    pins = {}
    for statement in section(lines, "PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+) \+ DIRECTION (\S+).*?\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) "
                         r"\( (-?\d+) (-?\d+) \)", statement)
        if found and found.group(1) in ports:
            pins[found.group(1)] = {"net": found.group(2), "direction": found.group(3).lower(),
                                    "layer": found.group(4), "x": int(found.group(5)) / units,
                                    "y": int(found.group(6)) / units}
    missing = sorted(set(ports) - set(pins))
    if missing:
        raise Unreadable(f"{path} has no pin {missing[0]}")
    nets = {pin["net"]: name for name, pin in pins.items()}
    cells = {}
    for statement in section(lines, "NETS"):
        found = re.match(r"- (\S+) ", statement)
        if not found or found.group(1) not in nets:
            continue
        port = nets[found.group(1)]
        head = statement.split("+")[0]
        pins[port]["cells"] = [(inst, term) for inst, term in re.findall(r"\( (\S+) (\S+) \)", head)
                               if inst != "PIN"]
        lengths = {}
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            parts = segment.split()
            layer = parts[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
            if "RECT" in segment:
                continue
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        pins[port]["lengths"] = {layer: length / units for layer, length in lengths.items()}
        cells.update({inst: None for inst, _ in pins[port]["cells"]})
    for statement in section(lines, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if found and found.group(1) in cells:
            cells[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    for port, pin in pins.items():
        if "cells" not in pin:
            raise Unreadable(f"{path} routes no net {pin['net']}")
        for inst, _ in pin["cells"]:
            if cells.get(inst) is None:
                raise Unreadable(f"{path} places no cell {inst}")
    return pins, cells


def read_spef(path, nets):
    """Of each net: total capacitance (fF) and the resistance (ohm) from the port to each cell pin."""
    found = {}
    names = {}
    with opened(path) as source:
        text = source.read()
    for index, name in re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M):
        names[f"*{index}"] = name
    for block in text.split("*D_NET ")[1:]:
        head = block.split("\n", 1)[0].split()
        net = names.get(head[0], head[0])
        if net not in nets:
            continue
        graph = {}
        res = block.split("*RES")[1].split("*END")[0] if "*RES" in block else ""
        for line in res.strip().split("\n"):
            parts = line.split()
            if len(parts) != 4:
                continue
            a, b = (names.get(node.split(":")[0], node.split(":")[0]) +
                    (":" + node.split(":")[1] if ":" in node else "") for node in parts[1:3])
            graph.setdefault(a, []).append((b, float(parts[3])))
            graph.setdefault(b, []).append((a, float(parts[3])))
        # Resistance from the port node to every node (the tree has one path)
        start = net if net in graph else None
        distances = {}
        if start:
            queue = [(0.0, start)]
            while queue:
                distance, node = heapq.heappop(queue)
                if node in distances:
                    continue
                distances[node] = distance
                for other, value in graph.get(node, []):
                    if other not in distances:
                        heapq.heappush(queue, (distance + value, other))
        found[net] = {"cap": float(head[1]) * 1000, "distances": distances}
    missing = sorted(set(nets) - set(found))
    if missing:
        raise Unreadable(f"{path} has no D_NET {missing[0]}")
    return found


def read_lib(path, ports):
    """Capacitance (fF) that the model gives each port, None for a pin with none."""
    with opened(path) as source:
        text = source.read()
    caps = {}
    for port in ports:
        escaped = re.escape(port)
        found = re.search(rf'pin\s*\(\s*"?{escaped}"?\s*\)\s*\{{(.*?)(?:\bpin\s*\(|\Z)', text, re.S)
        if not found:
            bus = re.match(r"(\w+)\[(\d+)\]", port)
            found = bus and re.search(rf'pin\s*\(\s*"?{re.escape(bus.group(1))}\[{bus.group(2)}\]"?\s*\)\s*\{{(.*?)'
                                      rf'(?:\bpin\s*\(|\Z)', text, re.S)
        if not found:
            raise Unreadable(f"{path} has no pin {port}")
        cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", found.group(1))
        caps[port] = float(cap.group(1)) if cap else None
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", required=True, help="the model of the corner, whose capacitance unit is fF")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    try:
        pins, cells = read_def(args.def_path, args.ports)
        spef = read_spef(args.spef, {pin["net"] for pin in pins.values() if pin.get("cells")})
        caps = read_lib(args.lib, args.ports)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    for port in args.ports:
        pin = pins[port]
        if not pin["cells"]:
            print(f"port {port} {pin['direction']} pin {pin['layer']}: no cell on its net")
            continue
        parasitics = spef[pin["net"]]
        lengths = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(pin["lengths"].items()))
        total = sum(pin["lengths"].values())
        lumped = caps[port]
        print(f"port {port} {pin['direction']} pin {pin['layer']} at ({pin['x']:.2f}, {pin['y']:.2f}) "
              f"wire {total:.1f} um ({lengths}) C {parasitics['cap']:.3f} fF "
              f"model pin C {'none' if lumped is None else f'{lumped:.3f} fF'}")
        for inst, term in pin["cells"]:
            master, x, y = cells[inst]
            distance = abs(x - pin["x"]) + abs(y - pin["y"])
            resistance = parasitics["distances"].get(f"{inst}:{term}")
            if resistance is None:
                print(f"FAIL  {pin['net']}: no resistance path from the port to {inst}:{term}")
                return 1
            print(f"  cell {inst}/{term} {master} at ({x:.2f}, {y:.2f}) {distance:.1f} um from the pin, "
                  f"R {resistance:.1f} ohm, R x C {resistance * parasitics['cap'] / 1000:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

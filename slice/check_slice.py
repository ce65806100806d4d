# Physical checks of the routed slice: check_slice.py pins|straps|route [options]
import argparse
import glob
import hashlib
import os
import re
import sys

# The block's macro, which names its views
TOP = os.environ.get("RCB_TOP", "rcb")
EDGES = ("north", "east", "west", "south")
EDGE_BAND = 2.16  # um inside the block that still counts as its edge, the width of the keep-out

failures = []


class Unreadable(Exception):
    pass


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item}  {text}")
    if not passed:
        failures.append(item)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


# Boxes are (x1, y1, x2, y2) in database units

def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def touches(a, b):
    return min(a[2], b[2]) >= max(a[0], b[0]) and min(a[3], b[3]) >= max(a[1], b[1])


def overlap_area(a, b):
    if not overlaps(a, b):
        return 0
    return (min(a[2], b[2]) - max(a[0], b[0])) * (min(a[3], b[3]) - max(a[1], b[1]))


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def shifted(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# Readers

def read_facts(path):
    facts = {"pins": {}, "obs": [], "iterms": {}, "terminals": {}, "wires": {}, "vias": {},
             "straps": [], "strap_vias": [], "power_grid": {}}
    lines = read_lines(path)
    if "end" not in lines:
        raise Unreadable(f"{path} has no end line: the session that writes it did not finish")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words == ["end"]:
            continue
        key = words[0]
        try:
            if key == "dbu":
                facts["dbu"] = int(words[1])
            elif key == "die":
                facts["die"] = tuple(int(value) for value in words[1:5])
            elif key == "inst":
                facts["master"] = words[2]
                facts["origin"] = (int(words[3]), int(words[4]))
                facts["orient"] = words[5]
            elif key == "size":
                facts["size"] = (int(words[1]), int(words[2]))
            elif key == "pin":
                name, use, layer = words[1:4]
                pin = facts["pins"].setdefault(name, {"use": use, "shapes": []})
                pin["shapes"].append((layer, tuple(int(value) for value in words[4:8])))
            elif key == "obs":
                facts["obs"].append((words[1], tuple(int(value) for value in words[2:6])))
            elif key == "iterm":
                facts["iterms"][words[1]] = None if words[2] == "-" else words[2]
            elif key == "terminal":
                net, terminal, layer = words[1:4]
                facts["terminals"].setdefault(net, []).append(
                    (terminal, layer, tuple(int(value) for value in words[4:8])))
            elif key == "wire":
                facts["wires"].setdefault(words[1], []).append(
                    (words[2], tuple(int(value) for value in words[3:7])))
            elif key == "via":
                facts["vias"].setdefault(words[1], []).append(
                    (words[2], words[3], tuple(int(value) for value in words[4:8])))
            elif key == "strap":
                facts["straps"].append((words[1], words[2], tuple(int(value) for value in words[3:7])))
            elif key == "strap_via":
                facts["strap_vias"].append((words[1], tuple(int(value) for value in words[2:6])))
            elif key == "power_grid":
                facts["power_grid"][words[1]] = " ".join(words[2:])
            elif key == "drc_report":
                facts["drc_report"] = words[1]
            elif key == "router_wiring":
                facts["router_wiring"] = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path} line {number} is not a fact: {line}")
    for key in ("dbu", "die", "master", "size"):
        if key not in facts:
            raise Unreadable(f"{path} has no {key}")
    if facts["orient"] != "R0":
        raise Unreadable(f"u_rcb is placed {facts['orient']}; the checks take it unrotated (R0)")
    return facts


def read_lef(path, dbu):
    lef = {"pins": {}, "obs": [], "size": None}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO" and words[1] != TOP:
            raise Unreadable(f"{path} line {number}: macro {words[1]}, not {TOP}")
        if key == "SIZE" and len(words) == 4:
            lef["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            shape = tuple(round(float(value) * dbu) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, shape))
            elif section == "obs":
                lef["obs"].append((layer, shape))
            else:
                raise Unreadable(f"{path} line {number}: RECT outside a pin or OBS")
        elif key in ("POLYGON", "VIA"):
            raise Unreadable(f"{path} line {number}: {key} is not read by this check")
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in lef["pins"]:
            section = None
    if lef["size"] is None or not lef["pins"]:
        raise Unreadable(f"{path} has no macro {TOP} with a SIZE and pins")
    return lef


def read_pin_table(path):
    edges = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] not in EDGES:
            raise Unreadable(f"{path} line {number} is not 'edge order name layer x y': {line}")
        edges[words[2]] = words[0]
    return edges


def read_markers(path):
    """Markers of a DRC or congestion report: (type, layer, box in microns)."""
    markers = []
    marker = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        if line.startswith("violation type:"):
            marker = [line.split(":", 1)[1].strip(), None, None]
            markers.append(marker)
            continue
        found = re.match(r"\s+bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)", line)
        if found and marker is not None:
            marker[1] = found.group(5)
            marker[2] = tuple(float(value) for value in found.group(1, 2, 3, 4))
        elif not (line.startswith("\t") or line.startswith(" ")) or marker is None:
            raise Unreadable(f"{path} line {number} is not part of a marker: {line}")
    for marker in markers:
        if marker[2] is None:
            raise Unreadable(f"{path}: a {marker[0]} marker has no bbox")
    return markers


# Shared geometry

def block_box(facts):
    x, y = facts["origin"]
    return (x, y, x + facts["size"][0], y + facts["size"][1])


def edge_of(block, x, y):
    """The block edge beyond which a point lies furthest, or 'block' well inside it."""
    beyond = {"west": block[0] - x, "east": x - block[2], "south": block[1] - y, "north": y - block[3]}
    edge = max(beyond, key=beyond.get)
    return edge if beyond[edge] >= -EDGE_BAND else "block"


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def span(low, high, dbu):
    return f"{microns(low, dbu)}-{microns(high, dbu)}"


# Pins

def joined(terminal_shapes, wires, vias):
    """Index of the group that each terminal shape falls in, joined by metal."""
    nodes = [(layer, box) for layer, box in terminal_shapes] + list(wires)
    parent = list(range(len(nodes) + len(vias)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        parent[root(a)] = root(b)

    for a in range(len(nodes)):
        for b in range(a + 1, len(nodes)):
            if nodes[a][0] == nodes[b][0] and touches(nodes[a][1], nodes[b][1]):
                join(a, b)
    for number, (bottom, top, box) in enumerate(vias):
        for index, (layer, shape) in enumerate(nodes):
            if layer in (bottom, top) and touches(box, shape):
                join(len(nodes) + number, index)
        # Stacked vias share a layer and may have no wire between them
        for other in range(number + 1, len(vias)):
            if {bottom, top} & set(vias[other][:2]) and touches(box, vias[other][2]):
                join(len(nodes) + number, len(nodes) + other)
    return [root(index) for index in range(len(terminal_shapes))]


def check_pins(args):
    facts = read_facts(args.facts)
    dbu = facts["dbu"]
    lef = read_lef(args.lef, dbu)
    edges = read_pin_table(args.pins)

    # The LEF that the flow read
    read = set()
    for log in sorted(glob.glob(os.path.join(args.logs, "*.log"))):
        for line in read_lines(log):
            found = re.search(r"\[INFO ODB-0227\] LEF file: (\S+), created", line)
            if found:
                read.add(found.group(1))
    macros = sorted(path for path in read
                    if os.path.isfile(path) and any(line.split() == ["MACRO", TOP] for line in read_lines(path)))
    if len(macros) != 1:
        report(False, "lef read", f"the logs in {args.logs} name {len(macros)} LEF files with the macro {TOP}: "
                                  f"{', '.join(macros) or 'none'}")
    else:
        flow_hash = sha256(macros[0])
        handoff_hash = sha256(args.lef)
        report(flow_hash == handoff_hash, "lef read",
               f"the flow read {macros[0]} (sha256 {flow_hash[:12]}), the hand-off LEF {args.lef} "
               f"has sha256 {handoff_hash[:12]}")

    # The abstract in the database against the hand-off LEF
    differ = sorted(name for name in set(lef["pins"]) | set(facts["pins"])
                    if sorted(lef["pins"].get(name, {"shapes": []})["shapes"])
                    != sorted(facts["pins"].get(name, {"shapes": []})["shapes"]))
    obs_differ = len(set(lef["obs"]) ^ set(facts["obs"]))
    size_text = "size as in the LEF" if lef["size"] == facts["size"] else \
        f"size {facts['size']} in the database, {lef['size']} in the LEF"
    report(not differ and not obs_differ and lef["size"] == facts["size"] and facts["master"] == TOP,
           "lef in database",
           f"macro {facts['master']}: {len(facts['pins'])} pins in the database, {len(lef['pins'])} in the LEF, "
           f"{len(differ)} with other shapes{' (' + ', '.join(differ[:5]) + ')' if differ else ''}; "
           f"{obs_differ} blockage shapes not in both; {size_text}")

    # Nets on the block's pins
    signals = sorted(name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    unconnected = sorted(name for name in signals + supplies if facts["iterms"].get(name) is None)
    wrong_supply = sorted(name for name in supplies if facts["iterms"].get(name) not in (None, name))
    report(not unconnected and not wrong_supply, "pin nets",
           f"{len(signals)} signal and {len(supplies)} supply pins of u_rcb: {len(unconnected)} without a net"
           f"{' (' + ', '.join(unconnected[:5]) + ')' if unconnected else ''}, "
           f"{len(wrong_supply)} supply pins on another net")

    # The net's wire on each pin shape, and the net joined end to end
    ox, oy = facts["origin"]
    unreached = []
    open_nets = []
    by_edge = {edge: [0, 0] for edge in EDGES}
    for name in signals:
        net = facts["iterms"].get(name)
        if net is None:
            continue
        edge = edges.get(name, "none")
        shapes = [(layer, shifted(box, ox, oy)) for layer, box in lef["pins"][name]["shapes"]]
        wires = facts["wires"].get(net, [])
        reached = any(layer == wire_layer and overlaps(box, wire_box)
                      for layer, box in shapes for wire_layer, wire_box in wires)
        if edge in by_edge:
            by_edge[edge][0] += 1
            by_edge[edge][1] += reached
        if not reached:
            unreached.append(name)
            continue
        others = [(layer, box) for _, layer, box in facts["terminals"].get(net, [])]
        names = [terminal for terminal, _, _ in facts["terminals"].get(net, [])]
        groups = joined(shapes + others, wires, facts["vias"].get(net, []))
        block_groups = set(groups[:len(shapes)])
        apart = sorted({names[index] for index, group in enumerate(groups[len(shapes):])
                        if group not in block_groups})
        if not others or apart:
            open_nets.append(f"{net} ({', '.join(apart) if apart else 'no other terminal'})")
    edge_text = ", ".join(f"{edge} {reached} of {count}" for edge, (count, reached) in by_edge.items())
    report(not unreached, "pin reach",
           f"{len(signals) - len(unreached)} of {len(signals)} signal pins under a wire of their net on "
           f"the pin's layer ({edge_text})"
           + (f"; not reached: {', '.join(unreached[:5])}" if unreached else ""))
    report(not open_nets, "wire joins",
           f"{len(signals) - len(unreached) - len(open_nets)} nets join the block pin to every other "
           f"terminal by metal, {len(open_nets)} open" + (f": {'; '.join(open_nets[:3])}" if open_nets else ""))

    uncovered = []
    for name in supplies:
        for layer, box in lef["pins"][name]["shapes"]:
            box = shifted(box, ox, oy)
            if not any(net == name and strap_layer == layer and contains(strap, box)
                       for net, strap_layer, strap in facts["straps"]):
                uncovered.append(f"{name} at x {span(box[0], box[2], dbu)}")
    count = sum(len(lef["pins"][name]["shapes"]) for name in supplies)
    report(not uncovered, "supply reach",
           f"{count - len(uncovered)} of {count} supply pin shapes under a strap of their net"
           + (f"; not covered: {', '.join(uncovered[:5])}" if uncovered else ""))

    if "router_wiring" in facts:
        report(facts["router_wiring"] == 0, "router wiring",
               f"the router's own check of the wiring: {facts['router_wiring']} faults")
    else:
        report(False, "router wiring", "not run: no check of the router is named (ROUTER_WIRING_CHECK in tools/)")
    return "PINS"


# Straps

def check_straps(args):
    facts = read_facts(args.facts)
    dbu = facts["dbu"]
    block = block_box(facts)
    ox, oy = facts["origin"]
    blockages = [shifted(box, ox, oy) for layer, box in facts["obs"] if layer == "M9"]
    if not blockages:
        raise Unreadable(f"{args.facts} has no M9 blockage of the block; the abstract blocks M9 but for its supplies")
    shapes = sorted((shifted(box, ox, oy)[0], name, shifted(box, ox, oy))
                    for name, pin in facts["pins"].items() if pin["use"] in ("POWER", "GROUND")
                    for layer, box in pin["shapes"] if layer == "M9")
    if not shapes:
        raise Unreadable(f"{args.facts} has no M9 supply pin shapes")
    m9 = [(net, box) for net, layer, box in facts["straps"] if layer == "M9"]
    m8 = [(net, box) for net, layer, box in facts["straps"] if layer == "M8"]

    def join(net, strap, side):
        """Nearest M8 strap of the net south or north of the block that a via joins to this strap."""
        found = []
        for m8_net, box in m8:
            beyond = box[3] <= block[1] if side == "south" else box[1] >= block[3]
            if m8_net != net or not beyond or not (box[0] <= strap[0] and box[2] >= strap[2]):
                continue
            vias = [via for via_net, via in facts["strap_vias"]
                    if via_net == net and contains(strap, via) and contains(box, via)]
            if vias:
                found.append((abs(box[1] - block[1]) if side == "south" else abs(box[1] - block[3]), box, len(vias)))
        return min(found) if found else None

    header = f"{'shape':>5}  {'net':3}  {'pin x':15}  {'pin y':15}  {'strap x':15}  {'strap y':15}  " \
             f"{'on M9 blockage':>14}  {'gap':>5}  {'M8 south y':13}  {'vias':>4}  {'M8 north y':15}  {'vias':>4}  result"
    print(header)
    print("-" * len(header))
    unlanded = touched = unjoined = 0
    landed_straps = []
    for number, (_, net, pin) in enumerate(shapes, 1):
        straps = [box for strap_net, box in m9 if strap_net == net and box[0] == pin[0] and box[2] == pin[2]
                  and box[1] <= pin[1] and box[3] >= pin[3]]
        problems = []
        if not straps:
            unlanded += 1
            near = [box for strap_net, box in m9 if strap_net == net and overlaps(box, pin)]
            strap = near[0] if near else None
            if strap:
                problems.append(f"strap {(strap[0] - pin[0]) / dbu:+.3f} um off the pin")
        else:
            strap = straps[0]
            landed_straps.append(strap)
        if strap is None:
            print(f"{number:>5}  {net:3}  {span(pin[0], pin[2], dbu):15}  {span(pin[1], pin[3], dbu):15}  "
                  f"{'-':15}  {'-':15}  {'-':>14}  {'-':>5}  {'-':13}  {'-':>4}  {'-':15}  {'-':>4}  FAIL no strap")
            unjoined += 1
            continue
        area = sum(overlap_area(strap, box) for box in blockages)
        if any(touches(strap, box) for box in blockages):
            touched += 1
            problems.append("on blockage")
        clearance = min(gap(strap, box) for box in blockages)
        south = join(net, strap, "south")
        north = join(net, strap, "north")
        if south is None or north is None:
            unjoined += 1
            problems.append("not joined to M8")
        south_text = (span(south[1][1], south[1][3], dbu), south[2]) if south else ("-", "-")
        north_text = (span(north[1][1], north[1][3], dbu), north[2]) if north else ("-", "-")
        print(f"{number:>5}  {net:3}  {span(pin[0], pin[2], dbu):15}  {span(pin[1], pin[3], dbu):15}  "
              f"{span(strap[0], strap[2], dbu):15}  {span(strap[1], strap[3], dbu):15}  "
              f"{area / dbu / dbu:>9.3f} um2  {clearance / dbu:>5.3f}  {south_text[0]:13}  {south_text[1]:>4}  "
              f"{north_text[0]:15}  {north_text[1]:>4}  {'FAIL ' + ', '.join(problems) if problems else 'pass'}")
    print()

    count = len(shapes)
    report(not unlanded, "strap landing",
           f"{count - unlanded} of {count} M9 supply pin shapes under a strap of their own net of exactly their width")
    report(not touched, "strap blockage", f"{touched} of {count} straps touch the block's M9 blockage")
    report(not unjoined, "strap joins",
           f"{count - unjoined} of {count} straps joined by vias to an M8 strap of their net south and north of the block")
    stray = [f"{net} x {span(box[0], box[2], dbu)}" for net, box in m9
             if overlaps(box, block) and box not in landed_straps]
    report(not stray, "M9 over the block",
           f"{len([1 for _, box in m9 if overlaps(box, block)])} supply straps cross the block, "
           f"{len(stray)} of them not on a pin of their own net" + (f" ({', '.join(stray[:5])})" if stray else ""))
    for net in ("VDD", "VSS"):
        result = facts["power_grid"].get(net)
        if result is None:
            report(False, f"power grid {net}", "check_power_grid was not run")
        else:
            report(result == "returned 1", f"power grid {net}",
                   f"check_power_grid -net {net} " + ("passed" if result == "returned 1" else result))
    return "STRAPS"


# Router figures

def read_congestion(log):
    """Overflow by layer from the global router's final congestion table."""
    lines = read_lines(log)
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise Unreadable(f"{log} has no final congestion report")
    overflow = {}
    for line in lines[starts[-1] + 1:]:
        found = re.match(r"(\w+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$", line)
        if found:
            overflow[found.group(1)] = int(found.group(4))
            if found.group(1) == "Total":
                break
        elif overflow and not line.startswith("-"):
            raise Unreadable(f"{log}: not a row of the congestion table: {line}")
    if "Total" not in overflow:
        raise Unreadable(f"{log}: the congestion table has no Total row")
    return overflow


def last_iteration(log):
    counts = [int(found.group(1)) for line in read_lines(log)
              for found in [re.search(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)", line)] if found]
    if not counts:
        raise Unreadable(f"{log} gives no count of violations")
    return counts[-1]


def check_route(args):
    facts = read_facts(args.facts)
    dbu = facts["dbu"]
    block = tuple(value / dbu for value in block_box(facts))
    edges = read_pin_table(args.pins)
    pins = {edge: sum(1 for value in edges.values() if value == edge) for edge in EDGES}

    overflow = read_congestion(os.path.join(args.logs, "5_1_grt.log"))
    congestion_report = os.path.join(args.reports, "congestion.rpt")
    if os.path.exists(congestion_report):
        congestion = read_markers(congestion_report)
    elif overflow["Total"] == 0:
        congestion = []
    else:
        raise Unreadable(f"overflow {overflow['Total']} and no {congestion_report} to place it")

    route_log = os.path.join(args.logs, "5_2_route.log")
    logged = last_iteration(route_log)
    route = read_markers(os.path.join(args.reports, "5_route_drc.rpt"))
    if logged != len(route):
        raise Unreadable(f"{route_log} ends with {logged} violations, its report lists {len(route)}")
    if "drc_report" not in facts:
        raise Unreadable(f"{args.facts} names no DRC report of the final database")
    final = read_markers(facts["drc_report"])

    no_access = set()
    for log in ("5_1_grt.log", "5_2_route.log"):
        for line in read_lines(os.path.join(args.logs, log)):
            found = re.search(r"DRT-0073\].*?u_rcb/(\S+?)\.?$", line)
            if found:
                no_access.add(found.group(1))

    layers = ", ".join(f"{layer} {value}" for layer, value in overflow.items() if layer != "Total")
    report(overflow["Total"] == 0, "global route", f"overflow {overflow['Total']} ({layers})")
    report(not route, "detailed route", f"{len(route)} violations after the last iteration")
    kinds = {}
    for kind, layer, _ in final:
        kinds[f"{kind} on {layer}"] = kinds.get(f"{kind} on {layer}", 0) + 1
    report(not final, "final DRC", f"{len(final)} violations in the final database"
           + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})" if kinds else ""))
    report(not no_access, "pin access", f"{len(no_access)} block pins without an access point"
           + (f" ({', '.join(sorted(no_access)[:5])})" if no_access else ""))

    def where(markers):
        places = {edge: 0 for edge in EDGES + ("block",)}
        for _, _, (x1, y1, x2, y2) in markers:
            places[edge_of(block, (x1 + x2) / 2, (y1 + y2) / 2)] += 1
        return places

    congestion_at, route_at, final_at = where(congestion), where(route), where(final)
    access_at = {edge: sum(1 for name in no_access if edges.get(name) == edge) for edge in EDGES}
    for edge in EDGES:
        print(f"{edge} edge, {pins[edge]} pins:  overflow {congestion_at[edge]}  route {route_at[edge]}  "
              f"final {final_at[edge]}  no access {access_at[edge]}")
    print(f"inside the block, {EDGE_BAND} um or more from its edges:  overflow {congestion_at['block']}  route {route_at['block']}  final {final_at['block']}")
    return "ROUTE"


def main():
    parser = argparse.ArgumentParser(description="Physical checks of the routed slice")
    parser.add_argument("check", choices=("pins", "straps", "route"))
    parser.add_argument("--facts", required=True)
    parser.add_argument("--lef", help="hand-off LEF (pins)")
    parser.add_argument("--pins", help="hand-off pin order (pins, route)")
    parser.add_argument("--logs", help="flow logs (pins, route)")
    parser.add_argument("--reports", help="flow reports (route)")
    args = parser.parse_args()
    needed = {"pins": ("lef", "pins", "logs"), "straps": (), "route": ("pins", "logs", "reports")}[args.check]
    for option in needed:
        if getattr(args, option) is None:
            parser.error(f"{args.check} needs --{option}")
    try:
        name = {"pins": check_pins, "straps": check_straps, "route": check_route}[args.check](args)
    except Unreadable as error:
        print(f"FAIL  {args.check}  {error}")
        print(f"SLICE {args.check.upper()} FAIL")
        sys.exit(1)
    if failures:
        print(f"SLICE {name} FAIL: {', '.join(failures)}")
        sys.exit(1)
    print(f"SLICE {name} PASS")


if __name__ == "__main__":
    main()

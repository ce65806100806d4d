# Spare cell check of the placed or final layout
import argparse
import os
import re
import sys

LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]
CLUSTER_COUNT = (50, 55)  # unless SPARE_CLUSTER_RANGE gives the variant's own
PIN_EDGE_STRIP = 3.5  # um before a register file's pins, for its input hold buffers
SHARE = (1.0, 3.0)  # percent of the logic cells
REACH = 20.0  # um, Manhattan distance to the cell centre
CLOCK_PORT = "clk"
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
REGISTERS = ("SDFH", "DFF")
FLOP_TIED_LOW = ("D", "SI", "SE")
DEF_SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES",
                "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}

failures = []


def report(passed, item, message):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {message}")
    if not passed:
        failures.append(item)


def finish():
    if failures:
        print(f"SPARE CHECK FAIL: {len(failures)} item(s)")
        sys.exit(1)
    print("SPARE CHECK PASS")
    sys.exit(0)


def stop(message):
    report(False, "inputs", message)
    finish()


def first(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# Readers

def load(reader, path, *more):
    try:
        return reader(path, *more)
    except (OSError, UnicodeDecodeError) as error:
        stop(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    except (ValueError, IndexError) as error:
        stop(f"cannot parse {path}: {error}")


def read_config(path, settings=None):
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    settings = {} if settings is None else settings
    for line in text.split("\n"):
        # A variant's settings include the base file by a path relative to their own folder
        included = re.match(r"\s*include\s+(?:.*\))?([^)\s]+)\s*$", line)
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if included:
            read_config(os.path.join(os.path.dirname(path), included.group(1)), settings)
        elif match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef(path, masters, sites):
    macro = pin = site = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "block": False, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                if key == "SITE":
                    site = words[1]
                elif key == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
            elif key == "END" and words[1:] == [macro["name"]]:
                macro = pin = None
            elif key == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif key == "USE" and pin:
                pin["use"] = words[1]


def read_def(path):
    layout = {"design": None, "units": None, "rows": [], "components": {}, "ports": {}, "nets": {},
              "pin_net": {}, "declared": {}, "complete": False}
    components = layout["components"]
    nets = layout["nets"]
    pin_net = layout["pin_net"]
    section = None
    statement = []
    net = None
    collecting = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            try:
                # Nets are read as they stream by, because the routing makes up most of a final DEF
                if section == "NETS":
                    if net is None:
                        words = line.split()
                        if not words:
                            continue
                        if words[0] == "END":
                            section = None
                            continue
                        if words[0] != "-":
                            raise ValueError("net statement expected")
                        net = words[1]
                        nets[net] = []
                        collecting = True
                        words = words[2:]
                    elif collecting:
                        words = line.split()
                    else:
                        if line.rstrip().endswith(";"):
                            net = None
                        continue
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            close = words.index(")", index)
                            instance, pin = words[index + 1], words[index + 2]
                            nets[net].append((instance, pin))
                            if instance != "PIN":
                                pin_net[(instance, pin)] = net
                            index = close + 1
                        else:
                            collecting = False
                            break
                    if line.rstrip().endswith(";"):
                        net = None
                        collecting = False
                    continue

                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    key = words[0]
                    if key in DEF_SECTIONS:
                        section = key
                        if len(words) > 1 and words[1].isdigit():
                            layout["declared"][key] = int(words[1])
                    elif key == "DESIGN":
                        layout["design"] = words[1]
                    elif key == "UNITS":
                        layout["units"] = int(words[3])
                    elif key == "ROW":
                        layout["rows"].append({
                            "name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                            "count_x": int(words[7]), "count_y": int(words[9]),
                            "step_x": int(words[11]), "step_y": int(words[12])})
                    elif words[:2] == ["END", "DESIGN"]:
                        layout["complete"] = True
                elif words[0] == "END" and words[1:2] == [section]:
                    section = None
                elif section in ("COMPONENTS", "PINS"):
                    statement.extend(words)
                    if words[-1] == ";":
                        if section == "COMPONENTS":
                            add_component(statement, components)
                        else:
                            layout["ports"][statement[1]] = (after(statement, "NET"), after(statement, "DIRECTION"))
                        statement = []
            except (ValueError, IndexError) as error:
                raise ValueError(f"line {number}: {error}")
    return layout


def after(words, key):
    return words[words.index(key) + 1] if key in words else None


def add_component(words, components):
    if words[0] != "-":
        raise ValueError("component statement expected")
    place = None
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in words:
            index = words.index(status)
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            break
    components[words[1]] = (words[2], place)


# Checks

def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout")
    # A bad command line fails like a missing input, with exit code 1
    parser.error = lambda message: stop(f"command line: {message}")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", required=True, choices=["placed", "final"])
    parser.add_argument("--design", default=os.environ.get("RCB_TOP", "rcb"))
    parser.add_argument("--name", help="the design's name in the map; default the DEF's")
    parser.add_argument("--map")
    parser.add_argument("--used", action="append", default=[],
                        help="a metal-only patch whose spares are in use; may be repeated")
    args = parser.parse_args()

    # Inputs
    settings = load(read_config, args.config)
    masters = {}
    sites = {}
    for name in LEF_FILES:
        load(read_lef, os.path.join(args.lef_dir, name), masters, sites)
    layout = load(read_def, args.def_file)

    prefix = settings.get("SPARE_PREFIX")
    entries = settings.get("SPARE_CELLS", "").split()
    if not prefix or not entries or any(entry.count(":") != 1 for entry in entries):
        stop(f"no SPARE_PREFIX or no kind:master list in SPARE_CELLS of {args.config}")
    mix = dict(entry.split(":") for entry in entries)
    unknown = sorted({master for master in mix.values() if master not in masters})
    if unknown:
        stop(f"spare masters not in the LEFs: {first(unknown)}")
    used = {}
    for patch in args.used:
        try:
            text = open(patch).read()
        except OSError as error:
            stop(f"cannot read {patch}: {error.strerror}")
        for line in text.splitlines():
            words = line.replace("{", " ").replace("}", " ").split()
            if len(words) >= 3 and words[0] in ("eco_connect", "eco_lift") and words[1].startswith(prefix):
                used.setdefault(words[1], patch)
    count_range = CLUSTER_COUNT
    if "SPARE_CLUSTER_RANGE" in settings:
        words = settings["SPARE_CLUSTER_RANGE"].split()
        if len(words) != 2 or not all(word.isdigit() for word in words):
            stop(f"SPARE_CLUSTER_RANGE of {args.config} is not two counts")
        count_range = tuple(int(word) for word in words)
    tie_kinds = {}
    for kind, master in mix.items():
        for level in ("TIEHI", "TIELO"):
            if master.startswith(level):
                tie_kinds[level] = kind
    if len(tie_kinds) != 2:
        stop("SPARE_CELLS has no TIEHI or no TIELO cell")

    problems = []
    if not layout["complete"]:
        problems.append("no END DESIGN")
    if layout["design"] != args.design:
        problems.append(f"design {layout['design']}, not {args.design}")
    if layout["units"] is None:
        problems.append("no UNITS")
    if not layout["rows"]:
        problems.append("no ROW")
    for section, found in (("COMPONENTS", layout["components"]), ("PINS", layout["ports"]), ("NETS", layout["nets"])):
        declared = layout["declared"].get(section)
        if declared is None:
            problems.append(f"no {section} section")
        elif not declared or declared != len(found):
            problems.append(f"{section} declares {declared} and lists {len(found)}")
    missing = sorted({master for master, place in layout["components"].values() if master not in masters})
    if missing:
        problems.append(f"masters not in the LEFs: {first(missing)}")
    missing = sorted({row["site"] for row in layout["rows"]} - set(sites))
    if missing:
        problems.append(f"sites not in the LEFs: {first(missing)}")
    if CLOCK_PORT not in layout["ports"]:
        problems.append(f"no port {CLOCK_PORT}")
    spares = sorted(name for name in layout["components"] if name.startswith(prefix))
    if not spares:
        problems.append(f"no instance named {prefix}*")
    if problems:
        stop(f"{args.def_file}: {first(problems)}")

    components = layout["components"]
    nets = layout["nets"]
    pin_net = layout["pin_net"]
    units = layout["units"]

    # Clusters
    pattern = re.compile(re.escape(prefix) + r"(c\d\d)_(\w+)$")
    clusters = {}
    cluster_of = {}
    odd = []
    for name in spares:
        match = pattern.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = name
            cluster_of[name] = match.group(1)
        else:
            odd.append(name)
    wrong = [f"c{number:02d} missing" for number in range(max(int(cluster[1:]) for cluster in clusters))
             if f"c{number:02d}" not in clusters] if clusters else []
    for cluster, cells in sorted(clusters.items()):
        faults = [f"no {kind}" for kind in mix if kind not in cells]
        faults += [f"extra {kind}" for kind in cells if kind not in mix]
        faults += [f"{kind} is {components[name][0]}" for kind, name in cells.items()
                   if kind in mix and components[name][0] != mix[kind]]
        faults += [f"{kind} unplaced" for kind, name in cells.items() if components[name][1] is None]
        if faults:
            wrong.append(f"{cluster} ({', '.join(faults[:3])})")
    wrong += [f"{name} (name)" for name in odd]
    low, high = count_range
    report(low <= len(clusters) <= high and not wrong, "clusters",
           f"{len(clusters)} clusters of {len(mix)} cells ({low} to {high} expected)"
           + (f", wrong: {first(wrong)}" if wrong else ""))

    # Share of the logic cells
    logic = sum(1 for master, place in components.values()
                if not masters[master]["block"] and not master.startswith(NOT_LOGIC))
    share = 100.0 * len(spares) / logic if logic else 0.0
    report(SHARE[0] <= share <= SHARE[1], "share",
           f"{len(spares)} spare cells of {logic} logic cells, {share:.2f}% ({SHARE[0]:g}% to {SHARE[1]:g}%)")

    # Reach from the rows
    centres = {kind: [] for kind in mix}
    for name in spares:
        master, place = components[name]
        if name in cluster_of and place:
            width, height = (round(size * units) for size in masters[master]["size"])
            x, y, orient = place
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            kind = pattern.match(name).group(2)
            if kind in centres:
                centres[kind].append((x + width / 2, y + height / 2))
    centre_lines = []
    for row in layout["rows"]:
        site_width, site_height = (round(size * units) for size in sites[row["site"]])
        right = row["x"] + (row["count_x"] - 1) * row["step_x"] + site_width
        for step in range(row["count_y"]):
            centre_lines.append((row["x"], right, row["y"] + step * row["step_y"] + site_height / 2, row["name"]))
    worst = {}
    for kind, points in centres.items():
        points.sort()
        worst[kind] = (-1.0, None, None, None)
        for left, right, y, row_name in centre_lines if points else []:
            distance, x = farthest(left, right, y, points)
            if distance > worst[kind][0]:
                worst[kind] = (distance, x, y, row_name)
    absent = [kind for kind in mix if not centres[kind]]
    if absent:
        report(False, "reach", f"no placed {first(absent)}")
    else:
        kind = max(worst, key=lambda kind: worst[kind][0])
        distance, x, y, row_name = worst[kind]
        report(distance / units <= REACH, "reach",
               f"worst {distance / units:.2f} um to a {kind}, at ({x / units:.3f}, {y / units:.3f}) in {row_name}"
               f" ({REACH:g} um allowed)")

    # Pin edges of register files, where a variant's spare band over the whole
    # column height must leave room for the files' input hold buffers. The
    # files have their pins on the west edge of their LEF.
    if "SPARE_BAND_TOP" in settings:
        edges = []
        for name, (master, place) in components.items():
            if masters[master]["block"] and place:
                width, height = (round(size * units) for size in masters[master]["size"])
                x, y, orient = place
                edges.append((x + width if orient in ("FN", "S") else x, y, y + height, name))
        strip = PIN_EDGE_STRIP * units
        close = []
        for name in spares:
            master, place = components[name]
            if place is None:
                continue
            width, height = (round(size * units) for size in masters[master]["size"])
            x, y, orient = place
            close += [f"{name} at {file}" for edge, bottom, top, file in edges
                      if y < top and y + height > bottom and x < edge + strip and x + width > edge - strip]
        report(edges and not close, "pin_edges",
               f"no spare cell within {PIN_EDGE_STRIP:g} um of the pin edges of {len(edges)} register files"
               if not close else f"{len(close)} spare cells within {PIN_EDGE_STRIP:g} um of a pin edge: {first(close)}")

    # Helpers on the netlist
    def direction(instance, pin):
        if instance == "PIN":
            port = layout["ports"].get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port[1]) if port else None
        entry = masters[components[instance][0]]["pins"].get(pin.replace("\\", "")) if instance in components else None
        return entry["direction"] if entry else None

    def drivers(net):
        return [(instance, pin) for instance, pin in nets.get(net, []) if direction(instance, pin) == "OUTPUT"]

    def signal_pins(name, io):
        return [pin for pin, entry in masters[components[name][0]]["pins"].items()
                if entry["direction"] == io and entry["use"] not in ("POWER", "GROUND")]

    def is_flop(name):
        return "CLK" in signal_pins(name, "INPUT")

    def open_output(name, pin):
        net = pin_net.get((name, pin))
        return net is None or nets[net] == [(name, pin)]

    unknown = sorted(name for name in used if name not in components)
    if unknown:
        stop(f"used spares not in the layout: {first(unknown)}")
    members = [name for name in spares if name in cluster_of and name not in used]
    flops = [name for name in members if is_flop(name)]

    # Tie nets, high where SPARE_TIE_HIGH names the pin and low elsewhere
    tie_high = {}
    for entry in settings.get("SPARE_TIE_HIGH", "").split():
        kind, _, pins = entry.partition(":")
        tie_high[kind] = set(pins.split(","))
    problems = []
    for name in members:
        cluster = cluster_of[name]
        kind = name[len(f"{prefix}{cluster}_"):]
        for pin in signal_pins(name, "INPUT"):
            if pin == "CLK" and is_flop(name):
                continue
            net = pin_net.get((name, pin))
            wanted = f"{prefix}{cluster}_high" if pin in tie_high.get(kind, ()) else f"{prefix}{cluster}_low"
            if net != wanted:
                problems.append(f"{name}/{pin} on {net or 'no net'}, not {wanted}")
    for cluster, cells in sorted(clusters.items()):
        for level, suffix in (("TIEHI", "_high"), ("TIELO", "_low")):
            net = f"{prefix}{cluster}{suffix}"
            tie = cells.get(tie_kinds[level])
            driving = drivers(net)
            if net not in nets:
                problems.append(f"no net {net}")
            elif tie is None or driving != [(tie, pin) for pin in signal_pins(tie, "OUTPUT")]:
                names = first(f"{instance}/{pin}" for instance, pin in driving)
                problems.append(f"{net} driven by {names or 'nothing'}")
            strangers = [f"{instance}/{pin}" for instance, pin in nets.get(net, [])
                         if cluster_of.get(instance) != cluster]
            if strangers:
                problems.append(f"{net} reaches {first(strangers, 2)}")
    report(not problems, "ties",
           f"{len(clusters)} clusters with every spare input on its own tie net" if not problems
           else f"{first(problems)} ({len(problems)} in all)")

    # Outputs
    problems = []
    for name in members:
        cluster = cluster_of[name]
        tie = components[name][0].startswith(("TIEHI", "TIELO"))
        for pin in signal_pins(name, "OUTPUT"):
            if tie:
                net = pin_net.get((name, pin))
                strangers = [instance for instance, other in nets.get(net, []) if cluster_of.get(instance) != cluster]
                if net is None or strangers:
                    problems.append(f"{name}/{pin} drives {first(strangers, 2) if net else 'no net'}")
            elif not open_output(name, pin):
                problems.append(f"{name}/{pin} on {pin_net[(name, pin)]}")
    report(not problems, "outputs",
           "no spare output loaded, tie cells drive their own cluster only" if not problems
           else f"{first(problems)} ({len(problems)} in all)")

    # Spares in use: every signal input on a logic net and every output loaded
    if args.used:
        problems = []
        for name in sorted(used):
            for pin in signal_pins(name, "INPUT"):
                net = pin_net.get((name, pin))
                if net is None or net.startswith(prefix) or not drivers(net):
                    problems.append(f"{name}/{pin} on {net or 'no net'}")
            for pin in signal_pins(name, "OUTPUT"):
                if open_output(name, pin):
                    problems.append(f"{name}/{pin} unloaded")
        report(not problems, "used",
               f"{len(used)} spares in use, every input on a logic net and every output loaded" if not problems
               else f"{first(problems)} ({len(problems)} in all)")

    # Flops
    problems = []
    for name in flops:
        low = f"{prefix}{cluster_of[name]}_low"
        for pin in FLOP_TIED_LOW:
            if pin_net.get((name, pin)) != low:
                problems.append(f"{name}/{pin} on {pin_net.get((name, pin)) or 'no net'}")
        for pin in signal_pins(name, "OUTPUT"):
            if not open_output(name, pin):
                problems.append(f"{name}/{pin} on {pin_net[(name, pin)]}")
    report(flops and not problems, "flops",
           f"{len(flops)} flops with {', '.join(FLOP_TIED_LOW)} on their tie-low and no output connected"
           if not problems else f"{first(problems)} ({len(problems)} in all)")

    # Clock
    clock_net = layout["ports"][CLOCK_PORT][0]

    def leaf_fault(net):
        driving = drivers(net)
        if len(driving) != 1:
            return f"has {len(driving)} drivers"
        instance, pin = driving[0]
        if instance == "PIN":
            return f"is the net of port {pin}"
        if not components[instance][0].startswith("BUF"):
            return f"is driven by {instance} ({components[instance][0]})"
        if not any(pin == "CLK" and instance not in cluster_of and components[instance][0].startswith(REGISTERS)
                   for instance, pin in nets[net] if instance in components):
            return "clocks no register"
        seen = set()
        while net not in seen:
            seen.add(net)
            driving = drivers(net)
            if len(driving) != 1:
                return f"traces back to {len(driving)} drivers on {net}"
            instance, pin = driving[0]
            if instance == "PIN":
                return None if pin == CLOCK_PORT else f"traces back to port {pin}"
            master = components[instance][0]
            if not master.startswith(("BUF", "INV")) or pin != "Y":
                return f"traces back through {instance} ({master})"
            net = pin_net.get((instance, "A"))
        return "is on a loop"

    clocked = {}
    for name in flops:
        clocked.setdefault(pin_net.get((name, "CLK")), []).append(name)
    problems = []
    misclocked = 0
    for net, names in sorted(clocked.items(), key=lambda entry: entry[1]):
        if net is None:
            fault = "on no net"
        elif args.stage == "placed":
            fault = None if net == clock_net else f"on {net}, not {clock_net}"
        else:
            fault = leaf_fault(net)
            fault = fault and f"on {net}, which {fault}"
        if fault:
            misclocked += len(names)
            problems.append(f"{first(names, 2)} {fault}")
    if problems:
        message = f"{first(problems, 3)} ({misclocked} of {len(flops)} flops)"
    elif args.stage == "placed":
        message = f"{len(flops)} flops on the net of port {CLOCK_PORT}"
    else:
        message = f"{len(flops)} flops on {len(clocked)} free-running leaves of {CLOCK_PORT}"
    report(flops and not problems, "clock", message)

    # Spare map
    if args.map:
        try:
            with open(args.map, "w") as output:
                output.write(f"# Spare cells of {args.name or args.design}: instance, master, cluster, x and y of the lower-left"
                             " corner in um, and whether a metal-only change uses it. Written by scripts/check_spares.py"
                             " from the final layout.\n")
                output.write("instance,master,cluster,x_um,y_um,state\n")
                for name in spares:
                    master, place = components[name]
                    x, y = (f"{value / units:.3f}" for value in place[:2]) if place else ("", "")
                    state = "used" if name in used else "free"
                    output.write(f"{name},{master},{cluster_of.get(name, '')},{x},{y},{state}\n")
        except OSError as error:
            report(False, "map", f"cannot write {args.map}: {error.strerror}")

    finish()


def farthest(left, right, y, points):
    # Along a row, the distance to the nearest spare is the lower envelope of
    # V shapes, one per spare, so its maximum lies at a row end or where the
    # V's of two neighbours cross. Spares whose V's lie wholly above another's
    # are dropped first.
    shapes = []
    for centre, centre_y in points:
        depth = abs(y - centre_y)
        while shapes and shapes[-1][1] >= depth + centre - shapes[-1][0]:
            shapes.pop()
        if shapes and depth >= shapes[-1][1] + centre - shapes[-1][0]:
            continue
        shapes.append((centre, depth))
    worst = max((min(depth + abs(x - centre) for centre, depth in shapes), x) for x in (left, right))
    for (centre, depth), (next_centre, next_depth) in zip(shapes, shapes[1:]):
        x = (next_depth - depth + centre + next_centre) / 2
        if left < x < right:
            worst = max(worst, ((depth + next_depth + next_centre - centre) / 2, x))
    return worst


if __name__ == "__main__":
    main()

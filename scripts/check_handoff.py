# Check of the hand-off views against the layout, the pin table and flat timing
import argparse
import json
import os
import re
import sys

import klayout.db as db

DBU = 4000  # units per micron in the geometry below
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SDC_KEYS = ["setup", "hold", "setup_inputs", "hold_inputs", "setup_outputs", "hold_outputs"]
SDC_TOLERANCE = 1.0  # ps
MODEL_TOLERANCE = (3.0, 0.02)  # ps, or this share of the flat figure if larger
MODEL_OPTIMISM = 1.0  # ps, at most, whatever the tolerance
# Pessimism of the models beyond the tolerance, accepted only where the
# integration notes list it with its cause (section Views)
LISTED_PESSIMISM = {}  # ps
FAST_RATIO = 0.8  # FF over SS clock-to-output of the models, at most
WIDE_SPACING = 1.0  # um, M9 beside a wire of 1 um or more over 1.8 um

failures = []


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'}  {item}  {text}")
    if not passed:
        failures.append(item)


def info(item, text):
    print(f"INFO  {item}  {text}")


class Unreadable(Exception):
    pass


def units(value):
    return int(round(float(value) * DBU))


def box(values):
    x1, y1, x2, y2 = (units(value) for value in values)
    return db.Box(x1, y1, x2, y2)


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Readers

def read_lef(path):
    lef = {"pins": {}, "obs": {}, "macro": None, "size": None}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            lef["macro"] = words[1]
        elif key == "SIZE" and words[2] == "BY":
            lef["size"] = (units(words[1]), units(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                lef["obs"].setdefault(layer, db.Region())
        elif key == "RECT":
            shape = box(words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, shape))
            elif section == "obs":
                lef["obs"][layer].insert(shape)
            else:
                raise Unreadable(f"{path} line {number}: RECT outside a pin or OBS")
        elif key in ("POLYGON", "VIA"):
            raise Unreadable(f"{path} line {number}: {key} is not read by this check")
        elif key == "END" and len(words) == 2 and section == "pin" and words[1] in lef["pins"]:
            section = None
    if lef["macro"] is None or lef["size"] is None:
        raise Unreadable(f"{path} has no MACRO with a SIZE")
    if not lef["obs"]:
        raise Unreadable(f"{path} has no OBS section")
    return lef


def read_die(def_path):
    per_micron = None
    for line in read_lines(def_path):
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            per_micron = int(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if found and per_micron:
            x1, y1, x2, y2 = (int(value) * DBU // per_micron for value in found.groups())
            return db.Box(x1, y1, x2, y2)
        if line.startswith("COMPONENTS"):
            break
    raise Unreadable(f"{def_path} has no rectangular DIEAREA")


def read_pin_table(path):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] not in ("north", "east", "south", "west"):
            raise Unreadable(f"{path} line {number} is not 'edge order name layer x y': {line}")
        edge, order, name, layer, x, y = words
        rows.append({"edge": edge, "order": int(order), "name": name, "layer": layer,
                     "x": float(x), "y": float(y)})
    if not rows:
        raise Unreadable(f"{path} lists no pins")
    return rows


def read_netlist_ports(path, top):
    text = "\n".join(read_lines(path))
    module = re.search(rf"^module {re.escape(top)}\b.*?\bendmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path} has no module {top}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(0), re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Unreadable(f"{path} declares no ports of {top}")
    return ports


def read_layer_map(path):
    text = "\n".join(read_lines(path))
    layers = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", text))
    if "M1" not in layers:
        raise Unreadable(f"{path} has no layer map with M1")
    return {name: tuple(int(part) for part in value.split("/")) for name, value in layers.items()}


def read_figures(path):
    figures = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "figure" and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif words[0] != "port":
            raise Unreadable(f"{path} line {number} is not a figure: {line}")
    return figures


# Checks

def check_lef(lef, die, table, ports):
    width, height = lef["size"]
    report(db.Box(0, 0, width, height) == die, "lef size",
           f"{width / DBU:g} x {height / DBU:g} um, die {die.width() / DBU:g} x {die.height() / DBU:g} um")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    table_names = {row["name"] for row in table}
    missing = sorted(table_names - set(signals))
    extra = sorted(set(signals) - table_names)
    moved = []
    for row in table:
        pin = signals.get(row["name"])
        if pin is None:
            continue
        centre = db.Point(units(row["x"]), units(row["y"]))
        shapes = [(layer, shape) for layer, shape in pin["shapes"]
                  if layer == row["layer"] and shape.center() == centre]
        if len(pin["shapes"]) != 1 or not shapes:
            moved.append(row["name"])
    problems = [f"{len(missing)} missing", f"{len(extra)} not in the table", f"{len(moved)} off their row"]
    examples = (missing + extra + moved)[:5]
    report(not (missing or extra or moved), "lef pins",
           f"{len(signals)} signal pins against {len(table)} rows of the pin table: {', '.join(problems)}"
           + (f" ({', '.join(examples)})" if examples else ""))

    wrong = sorted(name for name, pin in signals.items()
                   if name in ports and (pin["direction"] or "").lower() != ports[name])
    absent = sorted(set(ports) - set(signals))
    report(not wrong and not absent, "lef directions",
           f"{len(ports)} netlist ports: {len(absent)} without a pin, {len(wrong)} with another direction"
           + (f" ({', '.join((absent + wrong)[:5])})" if absent or wrong else ""))

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report(pin is not None and pin["use"] == use and layers == ["M9"], f"lef supply {name}",
               f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}"
               if pin else "no such pin")

    die_region = db.Region(die)
    pins_by_layer = {}
    for pin in lef["pins"].values():
        for layer, shape in pin["shapes"]:
            pins_by_layer.setdefault(layer, db.Region()).insert(shape)
    # Signal pins sit on the die's edge under the blockage, where the router
    # reaches them. Supply pins must be open for the parent's straps.
    supplies_by_layer = {}
    for name in ("VDD", "VSS"):
        for layer, shape in lef["pins"].get(name, {"shapes": []})["shapes"]:
            supplies_by_layer.setdefault(layer, db.Region()).insert(shape)
    for layer in SIGNAL_LAYERS:
        obstruction = lef["obs"].get(layer, db.Region())
        pins = pins_by_layer.get(layer, db.Region())
        open_area = (die_region - obstruction - pins).area() / DBU ** 2
        report(open_area == 0, f"lef blockage {layer}",
               f"{open_area:.4f} um2 of the die neither blocked nor pin ({pins.count()} pins)")
    for layer, supplies in sorted(supplies_by_layer.items()):
        covered = (lef["obs"].get(layer, db.Region()) & supplies).area() / DBU ** 2
        report(covered == 0, f"lef supply access {layer}",
               f"{covered:.4f} um2 of {supplies.count()} supply shapes under the blockage")
        # A parent strap lands on a supply pin from beyond the north and south
        # edges, so the pin's column must be open over the whole die and by
        # the wide spacing on each side
        blocked = (lef["obs"].get(layer, db.Region()) & supply_corridors(supplies, die)).area() / DBU ** 2
        report(blocked == 0, f"lef supply reach {layer}",
               f"{blocked:.4f} um2 blocked in the columns of {supplies.count()} supply shapes "
               f"(die height, {WIDE_SPACING:g} um each side)")


def supply_corridors(supplies, die):
    corridors = db.Region()
    clearance = units(WIDE_SPACING)
    for shape in supplies.each():
        bounds = shape.bbox()
        corridors.insert(db.Box(bounds.left - clearance, die.bottom, bounds.right + clearance, die.top))
    return corridors & db.Region(die)


def check_gds(path, layer_map_path, lef, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    scale = DBU * layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [lef["macro"]] == [top_name], "gds top cell",
           f"{', '.join(tops) or 'none'}, LEF macro {lef['macro']}, top {top_name}")
    if len(tops) != 1:
        return
    top = layout.top_cells()[0]

    def to_units(shape_box):
        return db.Box(*(int(round(value * scale)) for value in
                        (shape_box.left, shape_box.bottom, shape_box.right, shape_box.top)))

    width, height = lef["size"]
    outline = db.Box(0, 0, width, height)
    layer_map = read_layer_map(layer_map_path)
    die_layer = layout.find_layer(*layer_map["DIEAREA"])
    die_boxes = [to_units(shape.box) for shape in top.shapes(die_layer).each()] if die_layer is not None else []
    bounds = to_units(top.bbox())
    report(bounds == outline and die_boxes == [outline], "gds size",
           f"cell {bounds.width() / DBU:g} x {bounds.height() / DBU:g} um, "
           f"{len(die_boxes)} die boxes, LEF {width / DBU:g} x {height / DBU:g} um")

    # The abstract opens the M9 supply columns, so the layout must hold no
    # M9 there but the supply stripes themselves
    supplies = db.Region()
    for name in ("VDD", "VSS"):
        for layer, shape in lef["pins"].get(name, {"shapes": []})["shapes"]:
            if layer == "M9":
                supplies.insert(shape)
    m9_layer = layout.find_layer(*layer_map["M9"]) if "M9" in layer_map else None
    if m9_layer is None or supplies.is_empty():
        report(False, "gds supply columns M9", "no M9 in the GDS or no M9 supply pin in the LEF")
    else:
        metal = db.Region(top.begin_shapes_rec(m9_layer))
        if scale != 1:
            metal = metal.transformed(db.ICplxTrans(scale))
        stray = (metal & supply_corridors(supplies, outline)) - supplies
        report(stray.is_empty(), "gds supply columns M9",
               f"{stray.area() / DBU ** 2:.4f} um2 of M9 in the open columns beside or beyond "
               f"{supplies.count()} supply stripes")

    labels = {}
    label_layers = {}
    for name, number in layer_map.items():
        if name.endswith(".LABEL"):
            index = layout.find_layer(*number)
            if index is not None:
                label_layers[name[:-len(".LABEL")]] = index
    for metal, index in label_layers.items():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            point = db.Point(int(round(text.x * scale)), int(round(text.y * scale)))
            labels.setdefault(text.string, []).append((metal, point))
    unlabelled = []
    for name, pin in lef["pins"].items():
        found = any(layer == metal and shape.contains(point)
                    for layer, shape in pin["shapes"] for metal, point in labels.get(name, []))
        if not found:
            unlabelled.append(name)
    strangers = sorted(set(labels) - set(lef["pins"]))
    count = sum(len(found) for found in labels.values())
    report(not unlabelled and not strangers, "gds labels",
           f"{count} labels: {len(unlabelled)} of {len(lef['pins'])} LEF pins without a label on their shape, "
           f"{len(strangers)} labels of no LEF pin"
           + (f" ({', '.join((unlabelled + strangers)[:5])})" if unlabelled or strangers else ""))


def check_views(views, top, modes, corners):
    names = [f"{top}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef", "_pins.txt", "_spares.csv")]
    names += [f"{top}_{corner}.lib" for corner in corners]
    names += [f"{top}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    absent = [name for name in names
              if not os.path.isfile(os.path.join(views, name)) or os.path.getsize(os.path.join(views, name)) == 0]
    report(not absent, "views", f"{len(names) - len(absent)} of {len(names)} files in {views}"
           + (f", missing or empty: {', '.join(absent)}" if absent else ""))


# Words that tie constraints to the project's own scripts or to Tcl
NOT_STANDALONE = re.compile(r"^\s*(source|set|proc|if|foreach|for)\b|reference_pin|at_mean_arrival|\$[A-Za-z{:]")


def check_sdc(views, folder, top, modes, corners, signoff):
    for mode in modes:
        for corner in corners:
            path = os.path.join(views, f"{top}_{mode}_{corner}.sdc")
            tied = [line.strip() for line in read_lines(path) if not line.startswith("#") and NOT_STANDALONE.search(line)]
            report(not tied, f"sdc stand-alone {mode} {corner}",
                   f"{len(tied)} lines need scripts or variables" + (f" ({tied[0][:60]})" if tied else ""))
            project = read_figures(os.path.join(folder, f"slacks_project_{mode}_{corner}.txt"))
            handoff = read_figures(os.path.join(folder, f"slacks_handoff_{mode}_{corner}.txt"))
            missing = [key for key in SDC_KEYS if key not in project or key not in handoff]
            if missing:
                report(False, f"sdc {mode} {corner}", f"no figure {', '.join(missing)}")
                continue
            worst = max(SDC_KEYS, key=lambda key: abs(handoff[key] - project[key]))
            difference = abs(handoff[worst] - project[worst])
            report(difference <= SDC_TOLERANCE, f"sdc {mode} {corner}",
                   f"setup {handoff['setup']:.3f} ps (project {project['setup']:.3f}), "
                   f"hold {handoff['hold']:.3f} ps (project {project['hold']:.3f}), "
                   f"largest difference {difference:.3f} ps in {worst} (at most {SDC_TOLERANCE:g})")
            if signoff is None:
                continue
            figures = signoff.get("figures", {})
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                report(False, f"sign-off {mode} {corner}", "the report has no slack figures for this mode and corner")
                continue
            setup, hold = setup * 1000, hold * 1000
            difference = max(abs(handoff["setup"] - setup), abs(handoff["hold"] - hold))
            report(difference <= SDC_TOLERANCE, f"sign-off {mode} {corner}",
                   f"setup {handoff['setup']:.3f} ps, hold {handoff['hold']:.3f} ps with the hand-off SDC and SPEF; "
                   f"sign-off {setup:.3f} and {hold:.3f}; largest difference {difference:.3f} ps "
                   f"(at most {SDC_TOLERANCE:g})")


def check_models(folder, corners):
    models = {}
    for corner in corners:
        flat = read_figures(os.path.join(folder, f"flat_{corner}.txt"))
        model = read_figures(os.path.join(folder, f"model_{corner}.txt"))
        models[corner] = model
        counts = [model.get(key) for key in ("ports", "ports_missing", "ports_direction", "ports_extra")]
        if None in counts:
            report(False, f"lib {corner} ports", "the model session wrote no port count")
        else:
            ports, missing, direction, extra = (int(value) for value in counts)
            report(ports > 0 and missing == direction == extra == 0, f"lib {corner} ports",
                   f"{ports} netlist ports: {missing} missing, {direction} with another direction, "
                   f"{extra} not in the netlist")
        keys = [key for key in flat if ":" in key]
        if not keys:
            report(False, f"lib {corner} timing", "no flat figures")
        for key in keys:
            if key not in model:
                report(False, f"lib {corner} {key}", "not in the model's figures")
                continue
            kind, name = key.split(":")
            limit = max(MODEL_TOLERANCE[0], MODEL_TOLERANCE[1] * abs(flat[key]))
            difference = model[key] - flat[key]
            what = {"setup": "setup", "hold": "hold", "late": "clock to output, late",
                    "early": "clock to output, early"}[kind]
            pessimism = -difference if kind == "early" else difference
            listed = pessimism > limit and pessimism <= LISTED_PESSIMISM.get(key, 0.0)
            within = -MODEL_OPTIMISM <= pessimism <= limit or listed
            report(within, f"lib {corner} {name} {kind}",
                   f"{what} {model[key]:.2f} ps, flat {flat[key]:.2f} ps, "
                   f"difference {difference:+.2f} (pessimism at most {limit:.2f}, optimism at most {MODEL_OPTIMISM:g}"
                   + (f"; pessimism up to {LISTED_PESSIMISM[key]:g} listed)" if listed else ")"))
    if "SS" in models and "FF" in models:
        ratios = [models["FF"][key] / models["SS"][key] for key in models["SS"]
                  if key.startswith("late:") and key in models["FF"] and models["SS"][key] > 0]
        report(bool(ratios) and max(ratios) <= FAST_RATIO, "lib FF fast",
               f"late clock to output of FF over SS, {min(ratios):.2f} to {max(ratios):.2f} over "
               f"{len(ratios)} groups (at most {FAST_RATIO:g})" if ratios else "no groups to compare")


def main():
    parser = argparse.ArgumentParser(description="Check of the hand-off views")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", default="rcb", help="top module, which names every view")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True, help="the committed pin table")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--timing", required=True, help="folder of the timing figures")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--signoff-report", help="the sign-off's report.json, whose slacks must agree")
    args = parser.parse_args()
    modes = args.modes.split()
    corners = args.corners.split()

    top = args.top

    def view(suffix):
        return os.path.join(args.views, top + suffix)

    steps = [
        ("views", lambda: check_views(args.views, top, modes, corners)),
        ("lef", lambda: check_lef(read_lef(view(".lef")), read_die(args.def_path), read_pin_table(args.pins),
                                  read_netlist_ports(view(".v"), top))),
        ("gds", lambda: check_gds(view(".gds"), args.layer_map, read_lef(view(".lef")), top)),
        ("sdc", lambda: check_sdc(args.views, args.timing, top, modes, corners, signoff)),
        ("lib", lambda: check_models(args.timing, corners)),
    ]
    # The sign-off's slacks are compared only where its report is named, after
    # its run. A report named but missing fails.
    signoff = None
    if args.signoff_report:
        try:
            with open(args.signoff_report) as source:
                signoff = json.load(source)
        except (OSError, ValueError) as error:
            report(False, "sign-off report", f"{args.signoff_report} cannot be read: {error}")
    else:
        info("sign-off report", "none named, so the sign-off's slacks are not compared in this run")
    for name, step in steps:
        try:
            step()
        except Unreadable as error:
            report(False, name, str(error))

    if failures:
        print(f"HANDOFF CHECK FAIL  {len(failures)} items: {', '.join(failures[:8])}")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

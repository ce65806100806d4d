#!/usr/bin/env python3
# GDS layers that differ between a start layout and its metal-only revision
import argparse
import collections
import multiprocessing
import os
import re
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"GDS LAYERS FAIL: no klayout module: {error}")
    sys.exit(1)

# Layer classes by ASAP7 layer number, for every datatype
# The kit's LEF/DEF layer map puts V0's labels on 29, among the metal numbers.
# The outline and marker layers (100, 101, 235) are no masks, but they fix the
# placement and the floorplan, which a metal-only revision must keep.
BASE_LAYERS = {1, 2, 3, 7, 8, 9, 10, 11, 12, 13, 16, 17, 18, 19, 29, 88, 97, 98, 99, 100, 101, 110, 235}
METAL_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95, 96}


def layer_class(number):
    if number in BASE_LAYERS:
        return "base"
    if number in METAL_LAYERS:
        return "metal"
    return None


class CheckError(Exception):
    pass


lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


# Kit layer table
def kit_layers(directory):
    properties = os.path.join(directory, "asap7.lyp")
    technology = os.path.join(directory, "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CheckError(f"no kit layer table {path}")
    names = {}
    try:
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and label:
                names[(int(source.group(1)), int(source.group(2)))] = label.group(1).strip()
        layer_map = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map") or ""
    except ElementTree.ParseError as error:
        raise CheckError(f"kit layer table unreadable: {error}")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"no layers found in {properties}")
    unclassed = sorted({layer for layer, _ in names if layer_class(layer) is None})
    if unclassed:
        raise CheckError("the class rule misses kit layers " + ", ".join(map(str, unclassed)))
    return names


# Reading
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# Cell contents
# Cells are keyed by their content on each layer, never by name or index,
# because the flow streams the library cells again after every change. The
# keys are numbers given to the full text of the content, shared by both
# layouts, so that equal keys mean equal shapes without trusting a hash.
contents = {}


def content_key(text):
    return contents.setdefault(text, len(contents))


def cell_contents(layout, top, layers):
    below = set(top.called_cells())
    per_layer = {}
    whole = {}
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        content = {}
        for key, layer in layers.items():
            items = []
            for shape in cell.shapes(layer).each():
                if shape.is_text():
                    items.append("T" + str(shape.text))
                else:
                    items.append(str(shape.polygon))
            for inst in cell.each_inst():
                child = per_layer[inst.cell_index].get(key)
                if child is not None:
                    items.append(f"I{child} {placement(inst)}")
            if items:
                content[key] = content_key("\n".join(sorted(items)))
        per_layer[index] = content
        whole[index] = content_key(repr(sorted(content.items())))
    return per_layer, whole


def placement(inst):
    if inst.is_regular_array():
        return f"{inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
    return str(inst.cplx_trans)


def placement_box(box, text):
    fields = text.split(" ")
    trans = db.ICplxTrans.from_s(" ".join(fields[:3]))
    placed = box.transformed(trans)
    if len(fields) > 3:
        a, b = db.Vector.from_s(fields[3]), db.Vector.from_s(fields[4])
        na, nb = int(fields[5]), int(fields[6])
        far = placed.moved(a * (na - 1) + b * (nb - 1))
        placed = placed + placed.moved(a * (na - 1)) + placed.moved(b * (nb - 1)) + far
    return placed


# Placements of the top cell
def top_placements(top, whole):
    placements = collections.Counter()
    for inst in top.each_inst():
        placements[(whole[inst.cell_index], placement(inst))] += 1
    return placements


class Side:
    def __init__(self, path, top_name):
        self.layout, self.top, self.layers = read_layout(path, top_name)
        self.per_layer, self.whole = cell_contents(self.layout, self.top, self.layers)
        self.cell_of = {key: index for index, key in self.whole.items()}
        self.placements = top_placements(self.top, self.whole)


start = None
revised = None
changed = None


# Instances that differ on one layer, as boxes
def instance_windows(key):
    counts = {start: collections.Counter(), revised: collections.Counter()}
    boxes = {}
    for side, placed in ((start, changed[0]), (revised, changed[1])):
        layer = side.layers.get(key)
        if layer is None:
            continue
        for (whole, where), count in placed.items():
            index = side.cell_of[whole]
            content = side.per_layer[index].get(key)
            if content is not None:
                counts[side][(content, where)] += count
                boxes[(content, where)] = placement_box(side.layout.cell(index).bbox(layer), where)
    only = (counts[start] - counts[revised]) + (counts[revised] - counts[start])
    return [boxes[item] for item in only], sum(only.values())


def own_texts(side, key):
    layer = side.layers.get(key)
    if layer is None:
        return collections.Counter()
    return collections.Counter(str(shape.text) for shape in side.top.shapes(layer).each(db.Shapes.STexts))


def flat(side, key, window):
    layer = side.layers.get(key)
    if layer is None:
        return db.Region(), db.Texts()
    if window is None:
        return db.Region(side.top.begin_shapes_rec(layer)), db.Texts(side.top.begin_shapes_rec(layer))
    shapes = db.Region(db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)) & window
    texts = db.Texts(db.RecursiveShapeIterator(side.layout, side.top, layer, window, False)) & window
    return shapes, texts


def compare_layer(key, whole_die):
    window = None
    items = 0
    if not whole_die:
        window = db.Region()
        layers = [side.layers.get(key) for side in (start, revised)]
        own = [db.Region(side.top.shapes(layer)) if layer is not None else db.Region()
               for side, layer in zip((start, revised), layers)]
        own_difference = own[0] ^ own[1]
        window += own_difference
        items += own_difference.count()

        texts = own_texts(start, key)
        texts_revised = own_texts(revised, key)
        # Boxes are grown by one unit, so that a text or a cell that holds
        # only texts on this layer still lies inside the window
        for text in (texts - texts_revised) + (texts_revised - texts):
            window.insert(db.Text.from_s(text).bbox().enlarged(1, 1))
            items += 1

        boxes, count = instance_windows(key)
        for box in boxes:
            window.insert(box.enlarged(1, 1))
        items += count
        if items == 0:
            return key, 0, 0, 0.0, 0.0, 0, 0, 0
    shapes_start, texts_start = flat(start, key, window)
    shapes_revised, texts_revised = flat(revised, key, window)
    removed = shapes_start - shapes_revised
    added = shapes_revised - shapes_start
    texts_start = collections.Counter(str(text) for text in texts_start.each())
    texts_revised = collections.Counter(str(text) for text in texts_revised.each())
    return (key, removed.count(), added.count(), removed.area(), added.area(),
            sum((texts_start - texts_revised).values()), sum((texts_revised - texts_start).values()), items)


def compare_layer_whole(key):
    return compare_layer(key, True)


def compare_layer_windowed(key):
    return compare_layer(key, False)


def timed_out(number, frame):
    raise CheckError("timed out")


def main():
    global start, revised, changed
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts")
    parser.add_argument("--start", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", default="rcb")
    parser.add_argument("--out")
    parser.add_argument("--kit-layers", help="the kit's KLayout folder, by default under $FLOW_HOME")
    parser.add_argument("--whole-die", action="store_true",
                        help="XOR every layer over the whole die, not only around the changed items")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    began = time.time()
    signal.signal(signal.SIGALRM, timed_out)
    signal.alarm(args.timeout)
    verdict = None
    try:
        kit = args.kit_layers
        if kit is None:
            if not os.environ.get("FLOW_HOME"):
                raise CheckError("FLOW_HOME is not set and no --kit-layers given")
            kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")
        names = kit_layers(kit)
        say(f"start    {args.start}")
        say(f"revised  {args.revised}")
        start = Side(args.start, args.top)
        revised = Side(args.revised, args.top)
        if start.layout.dbu != revised.layout.dbu:
            raise CheckError(f"database units differ ({start.layout.dbu} and {revised.layout.dbu} um)")
        changed = (start.placements - revised.placements, revised.placements - start.placements)
        say(f"top cell {args.top}: {sum(start.placements.values())} and {sum(revised.placements.values())} "
            f"instances, {sum(changed[0].values())} only in the start, {sum(changed[1].values())} only in the revision")

        keys = sorted(set(start.layers) | set(revised.layers))
        unclassed = [key for key in keys if layer_class(key[0]) is None]
        if unclassed:
            raise CheckError("layers with no class: " + ", ".join(f"{l}/{d}" for l, d in unclassed))

        # Layer by layer
        work = compare_layer_whole if args.whole_die else compare_layer_windowed
        threads = max(1, min(args.threads, 4))
        if threads > 1:
            with multiprocessing.get_context("fork").Pool(threads) as pool:
                results = pool.map(work, keys, chunksize=1)
        else:
            results = [work(key) for key in keys]

        square = start.layout.dbu ** 2
        differ = []
        same_geometry = []
        say()
        say(f"{'layer':<8} {'name':<18} {'class':<6} {'polygons -':>10} {'polygons +':>10} "
            f"{'um2 -':>12} {'um2 +':>12} {'texts -':>8} {'texts +':>8}")
        for key, removed, added, area_removed, area_added, texts_removed, texts_added, items in results:
            label = f"{key[0]}/{key[1]}"
            name = names.get(key, "-")
            if removed or added or texts_removed or texts_added:
                differ.append((label, name, layer_class(key[0])))
                say(f"{label:<8} {name:<18} {layer_class(key[0]):<6} {removed:>10} {added:>10} "
                    f"{area_removed * square:>12.6f} {area_added * square:>12.6f} {texts_removed:>8} {texts_added:>8}")
            elif items:
                same_geometry.append(f"{label} {name}")
        if not differ:
            say("(none)")
        say()
        if same_geometry:
            say("Shapes or instances changed, geometry equal: " + ", ".join(same_geometry))
        say(f"{len(keys)} layers compared {'over the whole die' if args.whole_die else 'around the changed items'} "
            f"in {time.time() - began:.1f} s")

        base = [f"{label} {name}" for label, name, kind in differ if kind == "base"]
        if base:
            verdict = "GDS LAYERS FAIL: base layers differ: " + ", ".join(base)
        elif differ:
            count = f"{len(differ)} layers differ" if len(differ) > 1 else "1 layer differs"
            verdict = f"GDS LAYERS PASS: {count}, none of them a base layer"
        else:
            verdict = "GDS LAYERS PASS: no layer differs"
    except CheckError as error:
        verdict = f"GDS LAYERS FAIL: {error}"
    except Exception as error:
        verdict = f"GDS LAYERS FAIL: {type(error).__name__}: {error}"
    signal.alarm(0)
    say(verdict)

    if args.out:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
            with open(args.out, "w") as out:
                out.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"GDS LAYERS FAIL: {args.out} not written: {error}")
            return 1
    return 0 if verdict.startswith("GDS LAYERS PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

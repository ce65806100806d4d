# Picture of a final layout with its spare cells marked
#
#   $PYTHON_EXE scripts/spare_picture.py --def 6_final.def --lef-dir LEF_DIR --config flow/config.mk \
#     --top rcb --png OUT.png

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import LEF_FILES, read_config, read_def, read_lef

# Layer, fill colour and frame colour of each kind of shape
STYLES = {
    "die": (1, 0x000000, 0xffffff),
    "macro": (2, 0xc8e6a0, 0xc8e6a0),
    "cell": (3, 0x3a3a3a, 0x3a3a3a),
    "gate": (4, 0x40a0ff, 0x40a0ff),
    "flop": (5, 0xff4040, 0xff4040),
    "tie": (6, 0xffd040, 0xffd040),
}


def die_area(path):
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                return [int(words[i]) for i in (2, 3, 6, 7)]
            if words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="Picture of a layout with its spare cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=840)
    parser.add_argument("--top", default="rcb", help="name of the picture's cell")
    args = parser.parse_args()

    prefix = read_config(args.config)["SPARE_PREFIX"]
    masters = {}
    sites = {}
    for name in LEF_FILES:
        read_lef(os.path.join(args.lef_dir, name), masters, sites)
    layout_def = read_def(args.def_file)
    units = layout_def["units"]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(args.top)
    layers = {kind: layout.layer(number, 0) for kind, (number, fill, frame) in STYLES.items()}
    die = die_area(args.def_file)
    top.shapes(layers["die"]).insert(db.Box(*die))

    spares = 0
    for name, (master, place) in layout_def["components"].items():
        if place is None:
            continue
        width, height = (round(size * units) for size in masters[master]["size"])
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if masters[master]["block"]:
            kind = "macro"
        elif name.startswith(prefix):
            kind = "flop" if master.startswith("SDFH") else "tie" if master.startswith("TIE") else "gate"
            spares += 1
            # Marked larger than drawn, so that a cluster shows at this scale
            box = box.enlarged(round(0.25 * units))
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)
    if spares == 0:
        sys.exit(f"{args.def_file}: no cell named {prefix}*")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(args.top).cell_index(), index)
    for kind, (number, fill, frame) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {spares} spare cells marked")


if __name__ == "__main__":
    main()

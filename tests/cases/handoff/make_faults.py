# Broken copies of the hand-off views: make_faults.py CASE VIEWS TIMING OUT
# The views are named for the top in RCB_TOP (rcb if unset)
import os
import re
import shutil
import sys

import klayout.db as db

TOP = os.environ.get("RCB_TOP", "rcb")

# Case, the check item that must fail, and what it breaks
CASES = {
    "lef_pin_moved": ("lef pins", "ahb_haddr[0] one M4 track (48 nm) north of its row"),
    "lef_m5_open": ("lef blockage M5", "no M5 blockage"),
    "lef_supplies_blocked": ("lef supply access M9", "the abstract as written, M9 supply pins under the blockage"),
    "lef_supply_ends_blocked": ("lef supply reach M9",
                                "M9 blocked across the ends of the supply pins, as in the abstract of release 1.0"),
    "gds_m9_in_column": ("gds supply columns M9", "an M9 box 0.5 um east of the first VDD stripe"),
    "gds_renamed": ("gds top cell", f"top cell {TOP}_final and no label on ahb_hwrite"),
    "lib_ff_slow": ("lib FF", "the SS model in place of the FF model"),
    "sdc_ss_at_ff": ("sdc func FF", "the SS budgets in the FF constraints"),
    "sdc_sourced": ("sdc stand-alone func SS", "the project's constraints, which source the sign-off arrival script, as the SS ones"),
    "view_missing": ("views", "no TT model"),
}


def replace(path, pattern, replacement, count=1):
    with open(path) as source:
        text = source.read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.S)
    if made != count:
        sys.exit(f"make_faults: {pattern!r} matched {made} times in {path}")
    os.remove(path)
    with open(path, "w") as output:
        output.write(changed)


def abstract_figures(path):
    with open(path) as source:
        text = source.read()
    width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
    supply = re.search(r"^\s*PIN VDD\n(.*?)^\s*END VDD", text, re.M | re.S).group(1)
    stripes = sorted(re.findall(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", supply), key=lambda rect: float(rect[0]))
    if not stripes:
        sys.exit(f"make_faults: no VDD shape in {path}")
    return width, height, stripes


def main(case, views, timing, out):
    if case not in CASES:
        sys.exit(f"make_faults: unknown case {case}; cases are {', '.join(CASES)}")
    shutil.rmtree(out, ignore_errors=True)
    for folder, source in (("views", views), ("timing", timing)):
        os.makedirs(os.path.join(out, folder))
        for name in os.listdir(source):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(out, folder, name))
    case_views = os.path.join(out, "views")
    lef = f"{TOP}.lef"
    gds = f"{TOP}.gds"

    def fresh(name, source=None):
        path = os.path.join(case_views, name)
        os.remove(path)
        shutil.copyfile(source or os.path.join(views, name), path)
        return path

    if case == "lef_pin_moved":
        replace(fresh(lef), r"(PIN ahb_haddr\[0\].*?RECT +\S+ )(\S+) (\S+) (\S+) ;",
                lambda found: f"{found.group(1)}{float(found.group(2)) + 0.048:.3f} {found.group(3)} "
                              f"{float(found.group(4)) + 0.048:.3f} ;")
    elif case == "lef_m5_open":
        replace(fresh(lef), r"(  OBS.*?)    LAYER M5 ;\n(     RECT [^\n]*\n)+", r"\1")
    elif case == "lef_supplies_blocked":
        fresh(lef, os.environ["RAW_ABSTRACT"])
    elif case == "lef_supply_ends_blocked":
        # Between each die edge and the nearer ends of the stripes
        width, height, stripes = abstract_figures(os.path.join(views, lef))
        south = min(stripes, key=lambda rect: float(rect[1]))[1]
        north = max(stripes, key=lambda rect: float(rect[3]))[3]
        replace(fresh(lef), r"(  OBS.*?    LAYER M9 ;\n)",
                lambda found: found.group(1) + f"     RECT  0 0 {width} {south} ;\n     RECT  0 {north} {width} {height} ;\n")
    elif case == "gds_m9_in_column":
        stripes = abstract_figures(os.path.join(views, lef))[2]
        east = float(stripes[0][2])
        layout = db.Layout()
        layout.read(os.path.join(views, gds))
        top = layout.top_cell()
        metal = layout.layer(90, 0)
        scale = 1 / layout.dbu
        box = (east + 0.5, 40.0, east + 0.9, 44.0)
        top.shapes(metal).insert(db.Box(*(int(round(value * scale)) for value in box)))
        os.remove(os.path.join(case_views, gds))
        layout.write(os.path.join(case_views, gds))
    elif case == "gds_renamed":
        layout = db.Layout()
        layout.read(os.path.join(views, gds))
        top = layout.top_cell()
        top.name = f"{TOP}_final"
        for index in layout.layer_indexes():
            for shape in list(top.shapes(index).each(db.Shapes.STexts)):
                if shape.text.string == "ahb_hwrite":
                    shape.delete()
        os.remove(os.path.join(case_views, gds))
        layout.write(os.path.join(case_views, gds))
    elif case == "lib_ff_slow":
        fresh(f"{TOP}_FF.lib", os.path.join(views, f"{TOP}_SS.lib"))
    elif case == "sdc_ss_at_ff":
        fresh(f"{TOP}_func_FF.sdc", os.path.join(views, f"{TOP}_func_SS.sdc"))
    elif case == "sdc_sourced":
        fresh(f"{TOP}_func_SS.sdc", os.environ["PROJECT_SDC"])
    elif case == "view_missing":
        os.remove(os.path.join(case_views, f"{TOP}_TT.lib"))

    with open(os.path.join(out, "expected"), "w") as expected:
        expected.write(CASES[case][0] + "\n")
    print(f"{case}: {CASES[case][1]}; expect FAIL  {CASES[case][0]}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: make_faults.py CASE VIEWS TIMING OUT")
    main(*sys.argv[1:])

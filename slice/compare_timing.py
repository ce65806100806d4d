"""Check of the block's models against flat timing at every boundary path of the slice."""

import argparse
import re
import sys

from figures import CHECKS, Unreadable, read_session

# ps, or this share of the block's time in the flat path if larger
TOLERANCE = (3.0, 0.02)

# An optimistic model fails beyond the tolerance. A pessimistic one fails
# beyond the tolerance too, or beyond what the integration notes allow the
# port, in ps by check, port and corner: for the base rcb in section Views,
# for the 1.0 GHz grade rcb-g1000 in section Speed grade rcb-g1000, for the
# derivative rcb-l128 in section Derivative rcb-l128, for the base's stepping
# B0 in section Stepping B0.
ALLOWED = {
    "rcb": {
        ("hold", "ahb_hwdata[1]"): {"SS": 16.5, "TT": 13.0, "FF": 9.5},
        ("hold", "ahb_hresetn"): {"SS": 9.0, "TT": 6.5, "FF": 3.0},
        ("hold", "ingress0_valid"): {"SS": 9.5, "TT": 7.0, "FF": 4.5},
        ("hold", "ingress1_valid"): {"SS": 9.5, "TT": 7.0, "FF": 4.5},
        ("setup", "ahb_hrdata[1]"): {"SS": 5.5, "TT": 6.5, "FF": 5.0},
        ("setup", "ahb_hrdata[2]"): {"SS": 5.5, "TT": 6.5, "FF": 5.0},
        ("setup", "ingress*_valid"): {"SS": 7.0, "TT": 5.0, "FF": 4.0},
    },
    "rcb-g1000": {
        ("hold", "ingress*_data[*]"): {"SS": 15.5, "TT": 11.5, "FF": 8.5},
        ("hold", "ingress*_addr[*]"): {"SS": 13.5, "TT": 10.0, "FF": 8.0},
        ("hold", "ingress*_mask[*]"): {"SS": 14.0, "TT": 10.5, "FF": 8.0},
        ("hold", "ingress*_valid"): {"SS": 8.5, "TT": 6.0, "FF": 4.5},
        ("hold", "ahb_hwdata[1]"): {"SS": 19.5, "TT": 13.5, "FF": 10.0},
        ("hold", "ahb_hresetn"): {"SS": 4.5, "TT": 3.5, "FF": 3.0},
        ("setup", "ingress*_addr[*]"): {"SS": 13.5, "TT": 9.0, "FF": 6.5},
        ("setup", "ingress*_data[*]"): {"SS": 9.5, "TT": 6.0, "FF": 5.0},
        ("setup", "ingress*_mask[*]"): {"SS": 3.0, "TT": 3.5, "FF": 3.0},
        ("setup", "ingress*_valid"): {"SS": 9.5, "TT": 6.0, "FF": 5.0},
        ("setup", "ahb_hwdata[1]"): {"SS": 6.0, "TT": 4.0, "FF": 3.0},
        ("setup", "ahb_hrdata[1]"): {"SS": 3.0, "TT": 3.0, "FF": 5.0},
        ("setup", "ahb_hrdata[2]"): {"SS": 3.0, "TT": 3.0, "FF": 5.0},
    },
    "rcb-l128": {
        ("hold", "ahb_hwdata[1]"): {"SS": 19.5, "TT": 13.5, "FF": 10.0},
        ("hold", "ahb_hsize[*]"): {"SS": 16.0, "TT": 11.0, "FF": 8.0},
        ("hold", "ingress0_data[*]"): {"SS": 13.0, "TT": 9.5, "FF": 7.5},
        ("hold", "ingress0_addr[6]"): {"SS": 11.5, "TT": 9.0, "FF": 6.5},
        ("hold", "ahb_hresetn"): {"SS": 9.0, "TT": 6.0, "FF": 5.0},
        ("hold", "ingress*_valid"): {"SS": 6.5, "TT": 4.5, "FF": 3.0},
        ("hold", "ahb_hrdata[*]"): {"SS": 3.5, "TT": 4.5, "FF": 3.5},
        ("setup", "ahb_hwdata[1]"): {"SS": 6.0, "TT": 3.5, "FF": 3.0},
        ("setup", "ahb_hrdata[*]"): {"SS": 5.0, "TT": 4.0, "FF": 5.0},
    },
    "rcb-b0": {
        ("hold", "ahb_hwdata[1]"): {"SS": 19.5, "TT": 11.0, "FF": 9.0},
        ("hold", "ahb_hresetn"): {"SS": 8.0, "TT": 5.5, "FF": 4.0},
        ("hold", "ingress*_data[*]"): {"SS": 14.5, "TT": 10.5, "FF": 8.0},
        ("hold", "ingress*_mask[*]"): {"SS": 15.0, "TT": 11.0, "FF": 8.0},
        ("hold", "ingress*_addr[*]"): {"SS": 13.0, "TT": 10.0, "FF": 7.0},
        ("hold", "ingress*_valid"): {"SS": 9.0, "TT": 6.0, "FF": 4.5},
        ("setup", "ahb_hwdata[1]"): {"SS": 6.0, "TT": 4.0, "FF": 3.0},
        ("setup", "ahb_hrdata[*]"): {"SS": 3.0, "TT": 6.5, "FF": 5.0},
        ("setup", "ingress*_data[*]"): {"SS": 8.5, "TT": 5.5, "FF": 4.0},
        ("setup", "ingress*_mask[*]"): {"SS": 8.0, "TT": 5.0, "FF": 4.0},
        ("setup", "ingress*_addr[*]"): {"SS": 3.0, "TT": 3.5, "FF": 3.0},
    },
}


def allowance(allowances, check, name, corner):
    """The notes' allowance of one port: its own entry, else the first whose
    name, with * for any characters and everything else literal, matches."""
    if (check, name) in allowances:
        return allowances[(check, name)].get(corner, 0.0)
    for (entry_check, pattern), corners in allowances.items():
        regex = ".*".join(re.escape(part) for part in pattern.split("*"))
        if entry_check == check and re.fullmatch(regex, name):
            return corners.get(corner, 0.0)
    return 0.0

TOP = 10


def compare(folder, mode, corner, allowances):
    """Failures, notes and differences of one mode and corner."""
    model = read_session(folder, "model", mode, corner)
    flat = read_session(folder, "flat", mode, corner)
    if sorted(model.ports) != sorted(flat.ports):
        raise Unreadable(f"the model and flat sessions of {mode} {corner} time different ports")
    failures = []
    notes = []
    differences = []
    untimed = 0
    for name in sorted(model.ports):
        for check in CHECKS:
            ours = model.ports[name][check]
            theirs = flat.ports[name][check]
            if ours is None and theirs is None:
                untimed += 1
                continue
            if ours is None or theirs is None:
                way = "flat" if ours is None else "model"
                failures.append(f"{name} {check} is timed {way} only")
                continue
            difference = ours[0] - theirs[0]
            limit = max(TOLERANCE[0], TOLERANCE[1] * abs(theirs[1]))
            allowed = max(limit, allowance(allowances, check, name, corner))
            differences.append((difference, name, check, ours[0], theirs[0], limit))
            text = (f"{name} {check}: model {ours[0]:.2f} ps, flat {theirs[0]:.2f} ps, "
                    f"difference {difference:+.2f}")
            if difference > limit:
                failures.append(f"{text}, optimistic beyond {limit:.2f}")
            elif -difference > allowed:
                failures.append(f"{text}, pessimistic beyond {allowed:.2f}")
            elif -difference > limit:
                notes.append(f"{text}, pessimistic within the notes' {allowed:.2f}")
    return failures, notes, differences, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--timing", required=True, help="folder of the figure files")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--design", default="rcb", choices=sorted(ALLOWED),
                        help="whose allowances of the integration notes apply")
    args = parser.parse_args()

    total = 0
    failed = 0
    for mode in args.modes.split():
        for corner in args.corners.split():
            try:
                failures, notes, differences, untimed = compare(args.timing, mode, corner, ALLOWED[args.design])
            except Unreadable as error:
                print(f"FAIL  {mode} {corner}  {error}")
                failed += 1
                continue
            if not differences:
                print(f"FAIL  {mode} {corner}  no boundary path is timed both ways")
                failed += 1
                continue
            for text in failures:
                print(f"FAIL  {mode} {corner}  {text}")
            for text in notes:
                print(f"INFO  {mode} {corner}  {text}")
            optimistic = max(differences)
            pessimistic = min(differences)
            verdict = "FAIL" if failures else "PASS"
            print(f"{verdict}  {mode} {corner}  {len(differences)} checks, {len(failures)} beyond the notes, "
                  f"{untimed} untimed both ways; most optimistic {optimistic[0]:+.2f} ({optimistic[1]} "
                  f"{optimistic[2]}), most pessimistic {pessimistic[0]:+.2f} ({pessimistic[1]} {pessimistic[2]})")
            for difference, name, check, ours, theirs, limit in sorted(differences, key=lambda item: -abs(item[0]))[:TOP]:
                print(f"      {difference:+8.2f}  {name} {check} (model {ours:.2f}, flat {theirs:.2f}, "
                      f"tolerance {limit:.2f})")
            total += len(differences)
            failed += len(failures)
    if failed:
        print(f"SLICE MODEL CHECK FAIL: {failed} failures over {total} checks")
        sys.exit(1)
    print(f"SLICE MODEL CHECK PASS: {total} checks")


if __name__ == "__main__":
    main()

"""Check of the block's models against flat timing at every boundary path of the slice."""

import argparse
import re
import sys

from figures import CHECKS, Unreadable, read_session

# ps, or this share of the block's time in the flat path if larger
TOLERANCE = (3.0, 0.02)
# ps: no model may read more optimistic than this, whatever the tolerance
OPTIMISM = 1.0

# Differences beyond these that the integration notes list with their cause,
# in ps by check, port and corner, for each design: pessimism (the model's
# slack below flat timing) in ALLOWED, optimism in ALLOWED_OPTIMISM.
ALLOWED = {
    "rcb": {},
    "rcb-a1": {},
    "rcb-g1000": {},
    "rcb-g1000-a1": {},
    "rcb-l128": {},
    "rcb-b0": {},
    "rcb-g1000-b0": {},
}
# The model gives the parent an input's wire inside the block as a lumped
# capacitance on the pin, where flat timing sees it behind the wire's
# resistance. In A0 and A1 of the base the input buffer of l2_credit stands
# 44 um from its pin, so the neighbour's register that
# drives the pin reads 1.2 ps slower in the model: optimistic for hold, as
# listed, and pessimistic for setup within the tolerance (runs/ record 034).
# Their layouts stay as released; B0 moves its buffers to their pins.
ALLOWED_OPTIMISM = {
    "rcb": {
        ("hold", "l2_credit"): {"SS": 1.2, "TT": 1.1},
    },
    "rcb-a1": {
        ("hold", "l2_credit"): {"SS": 1.2, "TT": 1.1},
    },
    "rcb-g1000": {},
    "rcb-g1000-a1": {},
    "rcb-l128": {},
    "rcb-b0": {},
    "rcb-g1000-b0": {},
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


def compare(folder, mode, corner, allowances, optimism_allowances=None):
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
            optimism = min(limit, OPTIMISM)
            allowed_optimism = max(optimism, allowance(optimism_allowances or {}, check, name, corner))
            differences.append((difference, name, check, ours[0], theirs[0], limit))
            text = (f"{name} {check}: model {ours[0]:.2f} ps, flat {theirs[0]:.2f} ps, "
                    f"difference {difference:+.2f}")
            if difference > allowed_optimism:
                failures.append(f"{text}, optimistic beyond {allowed_optimism:.2f}")
            elif difference > optimism:
                notes.append(f"{text}, optimistic within the notes' {allowed_optimism:.2f}")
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
                failures, notes, differences, untimed = compare(args.timing, mode, corner, ALLOWED[args.design],
                                                                ALLOWED_OPTIMISM[args.design])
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

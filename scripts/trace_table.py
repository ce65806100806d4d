"""Two reports of one path side by side, stage by stage."""

import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
STAGE = re.compile(rf"^\s*((?:{NUMBER}\s+){{2,3}})({NUMBER})\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(clock uncertainty|clock reconvergence pessimism|"
                  rf"library setup time|library hold time|input external delay|output external delay|"
                  rf"clock source latency)\s*$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")


class Unreadable(Exception):
    pass


def read_report(path):
    """Stages of the launch and data part, then of the capture part, and the check's own lines."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    parts = [[], []]
    checks = {}
    part = 0
    slack = None
    for line in lines:
        if "data arrival time" in line:
            part = 1
            continue
        found = STAGE.match(line)
        if found:
            numbers = found.group(1).split()
            # Output pins carry the cap column, input pins do not
            cap = float(numbers[0]) if len(numbers) == 3 else None
            slew, delay = float(numbers[-2]), float(numbers[-1])
            parts[part].append({"pin": found.group(4), "edge": found.group(3), "cell": found.group(5) or "",
                                "cap": cap, "slew": slew, "delay": delay, "time": float(found.group(2))})
            continue
        found = LINE.match(line)
        if found:
            key = found.group(3) if part == 1 or "input" in found.group(3) else "launch " + found.group(3)
            checks[key] = float(found.group(1))
            continue
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
    if slack is None or not parts[0] or not parts[1]:
        raise Unreadable(f"{path} holds no whole path report")
    return parts, checks, slack


def cell(value, width=8):
    return f"{value:{width}.2f}" if value is not None else " " * width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="report of the first way")
    parser.add_argument("second", help="report of the second way")
    parser.add_argument("--names", default="first,second", help="names of the two ways, comma separated")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    names = args.names.split(",")
    try:
        first, first_checks, first_slack = read_report(args.first)
        second, second_checks, second_slack = read_report(args.second)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    if args.title:
        print(args.title)
    print(f"{'stage':58} {'delay ' + names[0]:>14} {'delay ' + names[1]:>14} {'diff':>8} "
          f"{'slew':>8} {'slew':>8} {'cap':>7} {'cap':>7}")
    parted = None
    sums = {"launch clock": 0.0, "data": 0.0, "capture clock": 0.0}
    for part, title in ((0, "launch clock and data"), (1, "capture clock")):
        print(f"-- {title}")
        rows_second = list(second[part])
        clock_end = next((index for index, row in enumerate(first[part]) if row["pin"].endswith("/CLK")), -1)
        for index, row in enumerate(first[part]):
            share = "capture clock" if part == 1 else ("launch clock" if index <= clock_end else "data")
            match = next((other for other in rows_second if other["pin"] == row["pin"]
                          and other["edge"] == row["edge"]), None)
            if match is None:
                print(f"{row['pin'][:56]:58} {cell(row['delay'], 14)} {'(not on this path)':>14}")
                continue
            rows_second.remove(match)
            difference = match["delay"] - row["delay"]
            sums[share] += difference
            if parted is None and abs(difference) >= 0.5:
                parted = f"{row['pin']} ({row['cell'] or 'net'}), {difference:+.2f} ps"
            label = f"{row['edge']} {row['pin']}" + (f" ({row['cell']})" if row["cell"] else "")
            print(f"{label[:58]:58} {cell(row['delay'], 14)} {cell(match['delay'], 14)} {difference:+8.2f} "
                  f"{cell(row['slew'])} {cell(match['slew'])} {cell(row['cap'], 7)} {cell(match['cap'], 7)}")
        for row in rows_second:
            print(f"{row['pin'][:56]:58} {'(not on this path)':>14} {cell(row['delay'], 14)}")
    print("-- the check")
    for key in sorted(set(first_checks) | set(second_checks)):
        a, b = first_checks.get(key), second_checks.get(key)
        difference = f"{b - a:+8.2f}" if a is not None and b is not None else " " * 8
        print(f"{key:58} {cell(a, 14)} {cell(b, 14)} {difference}")
    print(f"{'slack':58} {cell(first_slack, 14)} {cell(second_slack, 14)} {second_slack - first_slack:+8.2f}")
    print("sums of the stage differences: " + ", ".join(f"{key} {value:+.2f} ps" for key, value in sums.items()))
    print(f"first stage that differs by 0.5 ps or more: {parted or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

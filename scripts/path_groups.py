#!/usr/bin/env python3
"""Table of the worst path of each group, from the JSON of setup_groups.tcl or hold_classes.tcl."""
import json
import sys
from pathlib import Path

GROUPS = ["adder", "allocator_to_bank", "allocator_to_heads", "data_read", "tag_read", "port_input", "port_output",
          "crossing_to_core", "crossing_to_fabric", "core"]


def latency(clock_path):
    if not clock_path:
        return 0.0
    return clock_path[-1]["arrival"] - clock_path[0]["arrival"]


def summary(check):
    points = check["source_path"]
    launch = latency(check.get("source_clock_path"))
    capture = latency(check.get("target_clock_path"))
    cell_delay = wire_delay = 0.0
    depth = 0
    fanout = 0
    xs, ys = [], []
    previous = None
    for point in points:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if point.get("instance") and point["instance"] == previous.get("instance"):
                cell_delay += step
                depth += 1
            else:
                wire_delay += step
        if "x" in point:
            xs.append(point["x"] * 1e6)
            ys.append(point["y"] * 1e6)
        fanout = max(fanout, point.get("fanout", 0))
        previous = point
    return {
        "slack_ps": check["slack"] * 1e12,
        "start": check["startpoint"], "end": check["endpoint"],
        "depth": depth, "cell_ps": cell_delay * 1e12, "wire_ps": wire_delay * 1e12,
        "launch_ps": launch * 1e12, "capture_ps": capture * 1e12,
        "box": (min(xs), min(ys), max(xs), max(ys)) if xs else None,
    }


def main():
    folder = Path(sys.argv[1])
    groups = sys.argv[2:] or GROUPS
    rows = []
    for group in groups:
        report = folder / f"{group}.json"
        if not report.exists():
            raise SystemExit(f"FAIL  {report} is missing")
        text = report.read_text()
        start = text.find("{")
        if start < 0:
            raise SystemExit(f"FAIL  no report in group {group}")
        checks = json.loads(text[start:])["checks"]
        if not checks:
            raise SystemExit(f"FAIL  no path in group {group}")
        rows.append((group, summary(min(checks, key=lambda check: check["slack"]))))
    for group, row in rows:
        box = row["box"]
        where = f"x {box[0]:.0f}-{box[2]:.0f} y {box[1]:.0f}-{box[3]:.0f}" if box else "-"
        print(f"{group:19s} {row['slack_ps']:8.1f}  depth {row['depth']:3d}  cell {row['cell_ps']:6.1f}"
              f"  wire {row['wire_ps']:5.1f}  launch {row['launch_ps']:6.1f}  capture {row['capture_ps']:6.1f}"
              f"  {where}  {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""One line for each path of flow/report_paths.tcl: slack, logic levels, wire delay, fanout, clock arrivals."""

import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:[-\d.]+\s+)?[-\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def summarize(lines):
    paths = []
    group = None
    path = None
    section = None
    for line in lines:
        if line.startswith("group "):
            group = line.split()[1].rstrip(":")
            continue
        if line.startswith("Startpoint:"):
            path = {"group": group, "start": line.split()[1], "levels": 0, "wire": 0.0, "fanout": 0,
                    "launch": None, "capture": None, "slack": None, "input_delay": 0.0}
            section = "arrival"
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
            continue
        text = line.strip()
        if text.endswith("clock network delay (propagated)"):
            value = float(text.split()[0])
            path["launch" if section == "arrival" else "capture"] = value
            continue
        if text.endswith("input external delay"):
            path["input_delay"] = float(text.split()[0])
            continue
        if text.endswith("data arrival time") and section == "arrival":
            section = "required"
            continue
        if "slack (" in text:
            path["slack"] = float(text.split()[0])
            paths.append(path)
            path = None
            continue
        if section != "arrival":
            continue
        match = ROW.match(line)
        if not match:
            continue
        fanout, delay, pin, cell = match.group(1), float(match.group(2)), match.group(4), match.group(5)
        if pin.endswith("/CLK") or pin.endswith("_CLK"):
            continue
        if fanout is not None:
            path["levels"] += 1
            path["fanout"] = max(path["fanout"], int(fanout))
        elif cell is not None and "/" in pin:
            path["wire"] += delay
    return paths


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_summary.py REPORT")
    lines = open(sys.argv[1]).read().splitlines()
    paths = summarize(lines)
    if not paths:
        sys.exit(f"{sys.argv[1]}: no path found")
    print(f"{'group':20} {'slack':>7} {'levels':>6} {'wire':>6} {'fanout':>6} {'launch':>7} {'capture':>7}  path")
    for path in paths:
        launch = "-" if path["launch"] is None else f"{path['launch']:.3f}"
        capture = "-" if path["capture"] is None else f"{path['capture']:.3f}"
        print(f"{path['group']:20} {path['slack']:7.3f} {path['levels']:6d} {path['wire']:6.3f} {path['fanout']:6d} "
              f"{launch:>7} {capture:>7}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()

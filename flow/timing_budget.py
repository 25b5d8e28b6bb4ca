#!/usr/bin/env python3
"""Setup endpoints of a sign-off run's timing, counted by unit and path kind below a slack bound."""

import argparse
import collections
import re
import sys
from pathlib import Path

PORT_NAME = re.compile(r"^(s_axis_|m_axis_|ring_|scan_|rst_n|clk)")


def unit_of(pin):
    name = pin.split("/")[0]
    if PORT_NAME.match(name) and "." not in name:
        return "port " + re.sub(r"\[.*", "", name)
    head = name.split(".")[0]
    head = re.sub(r"\$.*", "", head)
    if head.startswith("g_accum"):
        return "g_accum (profile accumulators)"
    if head == "u_fit" and "." in name:
        second = name.split(".")[1]
        if second in ("u_divider", "u_multiplier", "u_store"):
            return "u_fit." + second
        if second.startswith("g_file"):
            return "u_fit register file"
    return head if head.startswith("u_") or head.startswith("g_") else "other"


def kind_of(check, end, start):
    start_port = "/" not in start
    end_port = check == "output"
    if start_port and end_port:
        return "port to port"
    if start_port:
        return "input port"
    if end_port:
        return "output port"
    if "u_macro" in start:
        return "from memory"
    if "u_macro" in end:
        return "to memory"
    if "ring_q" in start or "ring_q" in end or "stage1_q" in end:
        return "crossing bound"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="a sign-off run's timing folder")
    parser.add_argument("--near", type=float, default=0.2, help="near-failing bound in ns")
    parser.add_argument("--shift", type=float, default=0.0, help="ns taken off every slack, for a shorter period")
    args = parser.parse_args()

    tables = sorted(Path(args.timing).glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"no sta.tsv under {args.timing}")
    status = 0
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        rows = []
        worst = None
        for line in table.read_text().splitlines():
            field = line.split("\t")
            if field[0] == "worst" and field[1] == "max":
                worst = float(field[2])
            if field[0] != "slack" or field[1] != "max" or field[2] not in ("setup", "output"):
                continue
            if len(field) < 7:
                print(f"{table}: unparsed line: {line}")
                status = 1
                continue
            rows.append((float(field[4]) - args.shift, field[2], field[5], field[6]))
        if worst is None:
            print(f"{table}: no worst line")
            status = 1
            continue
        failing = [r for r in rows if r[0] < 0]
        near = [r for r in rows if 0 <= r[0] < args.near]
        print(f"{mode} {corner}: {len(rows)} setup endpoints, worst {min(r[0] for r in rows):.3f} ns, "
              f"{len(failing)} below 0, {len(near)} from 0 to {args.near} ns")
        if not failing and not near:
            continue
        count = collections.Counter()
        least = {}
        for slack, check, end, start in failing + near:
            key = (unit_of(end if check == "setup" else start) if check == "setup" else "port " + re.sub(r"\[.*", "", end),
                   kind_of(check, end, start))
            count[key, slack < 0] += 1
            if key not in least or slack < least[key][0]:
                least[key] = (slack, start, end)
        print(f"  {'unit':34} {'kind':22} {'below 0':>8} {'near':>6} {'worst':>8}  path")
        for key in sorted(least, key=lambda k: least[k][0]):
            slack, start, end = least[key]
            print(f"  {key[0]:34} {key[1]:22} {count[key, True]:8d} {count[key, False]:6d} {slack:8.3f}  {start} -> {end}")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Tabulate the worst paths of a sign-off timing report (report_checks, full clock expanded)."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--group", action="append", help="path groups to keep (default: all)")
args = parser.parse_args()

text = open(args.report).read()
blocks = text.split("Startpoint: ")[1:]
if not blocks:
    sys.exit(f"worst_paths: no path in {args.report}")

# a cell arc carries a fanout column; a line with only slew and delay is the wire into a pin
cell_line = re.compile(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
wire_line = re.compile(r"^\s+[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")


def unit(name):
    head = name.split("/")[0]
    found = re.match(r"(u_[A-Za-z0-9_]+?)(\.|$)", head)
    return found.group(1) if found else "top"


rows = []
for block in blocks:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    group = re.search(r"Path Group: (\S+)", block).group(1)
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    if slack is None:
        sys.exit(f"worst_paths: a path from {start} has no slack line")
    if args.group and group not in args.group:
        continue
    launch = block.split("data arrival time")[0]
    # the data path starts at the launching register's clock pin
    lines = launch.splitlines()
    begin = next((i for i, line in enumerate(lines) if re.search(r"/(CLK|GATE|clk0|clk1)\s+\(", line)), None)
    data = lines[begin + 1:] if begin is not None else lines
    cells = wire = 0.0
    depth = 0
    for line in data:
        found = cell_line.match(line)
        if found:
            cells += float(found.group(1))
            depth += 1
            continue
        found = wire_line.match(line)
        if found:
            wire += float(found.group(1))
    rows.append((float(slack.group(1)), group, start, end, depth, cells, wire))

rows.sort()
print("%8s  %-12s %5s %8s %8s  %-14s %s -> %s" % ("slack", "group", "depth", "cell ns", "wire ns", "unit", "start", "end"))
for slack, group, start, end, depth, cells, wire in rows[:args.count]:
    print("%8.3f  %-12s %5d %8.3f %8.3f  %-14s %s -> %s" % (slack, group, depth, cells, wire, unit(end), start, end))

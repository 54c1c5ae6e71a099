#!/usr/bin/env python3
import re
import sys

rows = []
text = open(sys.argv[1]).read()
for block in text.split("Startpoint: ")[1:]:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    group = re.search(r"Path Group: (\S+)", block).group(1)
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    lines = block.split("data arrival time")[0].splitlines()
    cells = wire = total = 0.0
    depth = 0
    buffers = 0
    for line in lines:
        found = re.match(r"\s*(?:\d+\s+\S+\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
        if not found:
            continue
        _, delay, _, pin, cell = found.groups()
        delay = float(delay)
        if re.match(r"\s+\d+\s+\d", line):
            cells += delay
            if not cell.startswith("sky130_fd_sc_hd__sdf") and cell not in ("in",):
                depth += 1
                if re.search(r"__(buf|clkbuf|inv|clkinv)_", cell):
                    buffers += 1
        else:
            wire += delay
    total = cells + wire
    if slack:
        rows.append((group, float(slack.group(1)), start, end, depth, buffers, wire, total))

print("%-10s %8s %5s %5s %6s  %s -> %s" % ("group", "slack", "depth", "bufs", "wire%", "start", "end"))
for group, slack, start, end, depth, buffers, wire, total in rows:
    share = 100.0 * wire / total if total else 0.0
    print("%-10s %8.3f %5d %5d %5.1f%%  %s -> %s" % (group, slack, depth, buffers, share, start, end))

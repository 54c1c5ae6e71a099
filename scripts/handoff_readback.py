"""Set the Liberty arcs that the timer read back beside the block's own port timing, as an RST table.

The block's figures come from the session that wrote each model. An input's setup figure is the capture
period less the latest arrival that meets setup, and its hold figure the earliest arrival that meets
hold, both taken from the clock edge at the clock port; an output's figure is its arrival. The block's
figures include the clock uncertainty and the timing derates of the constraints.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ports", nargs="+", required=True, help="port timing of each corner's model session")
parser.add_argument("--readback", nargs="+", required=True, help="logs of the timer's read-back")
parser.add_argument("--output", required=True)
args = parser.parse_args()

CHECKS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "clock to output, late",
          ("output", "min"): "clock to output, early"}


def block_figure(direction, delay, port_arrival, end_arrival, slack, period):
    if direction == "input" and delay == "max":
        return period - (port_arrival + slack)
    if direction == "input":
        return port_arrival - slack
    return end_arrival


block = {}
for path in args.ports:
    corner = None
    for line in open(path):
        if line.startswith("#"):
            corner = re.search(r"corner (\S+):", line).group(1)
            continue
        case, port, direction, delay, *numbers = line.split()
        if "-" in numbers:
            block[(corner, port, direction, delay, case)] = None
            continue
        block[(corner, port, direction, delay, case)] = block_figure(direction, delay, *map(float, numbers))
    if corner is None:
        sys.exit(f"handoff readback: {path} names no corner")

liberty = {}
for path in args.readback:
    for line in open(path):
        match = re.match(r"readback liberty: (\S+) (\S+) (\S+) (\S+) (\S+)$", line.strip())
        if match:
            corner, port, direction, delay, value = match.groups()
            liberty[(corner, port, direction, delay)] = None if value == "arc" else float(value)
if not liberty:
    sys.exit("handoff readback: the read-back logs hold no Liberty arc")

rows = []
missing = 0
for (corner, port, direction, delay, case), figure in block.items():
    if case != "model":
        continue
    arc = liberty.get((corner, port, direction, delay))
    constrained = block.get((corner, port, direction, delay, "block"))
    if arc is None or figure is None:
        missing += 1
    text = [f"{value:.3f}" if value is not None else "none" for value in (arc, figure, constrained)]
    difference = f"{arc - figure:+.3f}" if arc is not None and figure is not None else "none"
    rows.append([corner, port, CHECKS[(direction, delay)], *text, difference])

header = ["Corner", "Port", "Arc", "Liberty (ns)", "Block (ns)", "Block with clock driver (ns)", "Liberty - block (ns)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"handoff readback: {len(rows)} arcs, {missing} without a figure, wrote {args.output}")
sys.exit(1 if missing else 0)

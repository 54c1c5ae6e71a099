"""Write the sign-off's supply feed points where the chip's met5 straps cross the block's met4 straps."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, required=True, help="pitch of the chip's met5 straps of one net, um")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text).groups()]
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

# the chip's straps of the two nets run east to west by turns, VDD first, half a pitch apart
offsets = {"VDD": args.pitch / 4, "VSS": 3 * args.pitch / 4}
lines = ["# written by scripts/power_sources.py from the routed DEF; the chip's met5 straps of each net are",
         f"# taken to run east to west every {args.pitch:g} um, landing on the block's met4 straps", "[power]"]
for net, offset in offsets.items():
    block = re.search(r"^\s*- %s\b(.*?);\s*$" % net, special, re.S | re.M).group(1)
    points = []
    for x1, y1, x2, y2 in re.findall(r"met4 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)", block):
        x2 = x1 if x2 == "*" else x2
        if x1 != x2:
            continue
        x = float(x1) / units
        low, high = sorted((float(y1) / units, float(y2) / units))
        y = die[1] + offset
        while y <= high:
            if y >= low:
                points.append(f'["met4", {x:.3f}, {y:.3f}]')
            y += args.pitch
    if not points:
        raise SystemExit(f"no met4 strap of {net} in {args.def_file}")
    lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    print(f"power sources: {len(points)} feed points on {net}")
open(args.output, "w").write("\n".join(lines) + "\n")

"""Write the block's pins by side as a reStructuredText table, from the routed DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--run", default="", help="run named in the line under the table")
args = parser.parse_args()

TRANSFORMS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
              "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}
SIDES = ["west", "east", "south", "north"]

units = None
die = None
pins = []
section = False
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] == "PINS":
            section = True
        elif section and words[:2] == ["END", "PINS"]:
            break
        elif section:
            if words[0] == "-":
                pins.append({"name": words[1], "use": "SIGNAL", "direction": "", "shapes": [], "pending": []})
            pin = pins[-1]
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1].lower()
            if "LAYER" in words:
                at = words.index("LAYER")
                numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                pin["pending"].append((words[at + 1], numbers))
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    if orient not in TRANSFORMS:
                        sys.exit(f"pin table: pin {pin['name']} has orientation {orient}, which is not read")
                    for layer, (x1, y1, x2, y2) in pin["pending"]:
                        corners = [TRANSFORMS[orient](*point) for point in ((x1, y1), (x2, y2))]
                        xs = sorted(x + point[0] for point in corners)
                        ys = sorted(y + point[1] for point in corners)
                        pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                    pin["pending"] = []
if units is None or not die or not pins:
    sys.exit(f"pin table: {args.def_file} has no units, die area or pins")

left, bottom, right, top = die
groups = {}
supplies = []
for pin in pins:
    if not pin["shapes"]:
        sys.exit(f"pin table: pin {pin['name']} has no placed shape")
    if pin["use"] in ("POWER", "GROUND"):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        supplies.append((pin["name"], pin["use"].lower(), len(pin["shapes"]), ", ".join(layers)))
        continue
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    touching = [side for side, hit in zip(SIDES, (x1 == left, x2 == right, y1 == bottom, y2 == top)) if hit]
    if len(touching) != 1:
        sys.exit(f"pin table: pin {pin['name']} touches {len(touching)} die edges")
    side = touching[0]
    along = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
    bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
    base = bus.group(1) if bus else pin["name"]
    group = groups.setdefault((side, base), {"layers": set(), "positions": [], "bits": [], "direction": pin["direction"]})
    group["layers"].add(layer)
    group["positions"].append(along / units)
    if bus:
        group["bits"].append(int(bus.group(2)))

rows = []
for side in SIDES:
    entries = [(key[1], value) for key, value in groups.items() if key[0] == side]
    entries.sort(key=lambda entry: min(entry[1]["positions"]))
    for base, group in entries:
        bits = group["bits"]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        low, high = min(group["positions"]), max(group["positions"])
        span = f"{low:,.2f}" if low == high else f"{low:,.2f} to {high:,.2f}"
        rows.append([side, name, group["direction"], str(len(group["positions"])), ", ".join(sorted(group["layers"])), span])

header = ["Side", "Port", "Direction", "Pins", "Layer", "Position along the edge (um)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)
lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)

supply_header = ["Supply", "Use", "Shapes", "Layer"]
supply_rows = [[name, use, str(count), layers] for name, use, count, layers in supplies]
supply_widths = [max(len(row[column]) for row in supply_rows + [supply_header]) for column in range(len(supply_header))]
supply_rule = " ".join("=" * width for width in supply_widths)
lines += ["", supply_rule, " ".join(text.ljust(width) for text, width in zip(supply_header, supply_widths)).rstrip(), supply_rule]
lines += [" ".join(text.ljust(width) for text, width in zip(row, supply_widths)).rstrip() for row in supply_rows]
lines.append(supply_rule)

counts = {side: sum(len(group["positions"]) for key, group in groups.items() if key[0] == side) for side in SIDES}
summary = ", ".join(f"{counts[side]} {side}" for side in SIDES if counts[side])
note = f"Written by scripts/pin_table.py from the routed DEF{' of ' + args.run if args.run else ''}: {summary}."
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n\n" + note + "\n")
print(f"pin table: {len(rows)} rows, {summary}, {len(supplies)} supply pins, wrote {args.output}")

"""Write a one-instance wrapper of the block from its abstract LEF, for reading the views into a timer."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.lef).read()
top = re.search(r"^MACRO (\S+)", text, re.M)
if not top:
    sys.exit(f"handoff wrapper: {args.lef} has no macro")
top = top.group(1)

ports = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    use = re.search(r"USE (\w+)", body)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    direction = {"inout": "inout", "input": "input", "output": "output"}[direction]
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
    entry = ports.setdefault(base, {"direction": direction, "bits": []})
    if entry["direction"] != direction:
        sys.exit(f"handoff wrapper: bus {base} mixes directions")
    if bit is not None:
        entry["bits"].append(bit)
if not ports:
    sys.exit(f"handoff wrapper: {args.lef} has no signal pins")

declarations = []
connections = []
for base, entry in sorted(ports.items()):
    bits = entry["bits"]
    width = f" [{max(bits)}:{min(bits)}]" if bits else ""
    if bits and len(bits) != max(bits) - min(bits) + 1:
        sys.exit(f"handoff wrapper: bus {base} has gaps")
    declarations.append(f"  {entry['direction']}{width} {base};")
    connections.append(f"    .{base}({base})")

with open(args.output, "w") as handle:
    handle.write(f"module {top}_wrapper (\n")
    handle.write(",\n".join(f"  {base}" for base in sorted(ports)) + "\n);\n")
    handle.write("\n".join(declarations) + "\n\n")
    handle.write(f"  {top} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
print(f"handoff wrapper: {len(ports)} ports of {top} in {args.output}")

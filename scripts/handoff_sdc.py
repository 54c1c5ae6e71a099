"""Make the constraints written from the layout database fit for hand-off.

The written file names the slow library on every set_driving_cell, which a timer that loads only the fast
corner cannot find, so that option is dropped. With --model, the driving cells of the clock ports are
dropped too, because a timing model counts them into every arc.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="constraints written by write_sdc")
parser.add_argument("--output", required=True)
parser.add_argument("--model", action="store_true", help="leave out the driving cells of the clock ports")
parser.add_argument("--dropped", help="with --model, a file that receives the lines left out")
args = parser.parse_args()

with open(args.input) as handle:
    lines = handle.read().splitlines()

# anything the sign-off helper still has to expand
unresolved = [line for line in lines if re.match(r"\s*source\b", line) or "at_mean_arrival" in line
              or "mean_clock_arrival" in line]
if unresolved:
    sys.exit(f"handoff sdc: {args.input} still depends on other files: {unresolved[0]}")

def port_names(line):
    match = re.search(r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$", line)
    return set((match.group(1) or match.group(2)).split()) if match else set()


clock_ports = set()
for line in lines:
    if line.startswith("create_clock"):
        names = port_names(line)
        if not names:
            sys.exit(f"handoff sdc: no clock port in: {line}")
        clock_ports.update(names)
if not clock_ports:
    sys.exit(f"handoff sdc: {args.input} creates no clock on a port")

kept = []
dropped = []
for line in lines:
    if line.startswith("set_driving_cell"):
        names = port_names(line)
        if not names:
            sys.exit(f"handoff sdc: cannot read the ports of: {line}")
        line = re.sub(r" -library \S+", "", line)
        if args.model and names & clock_ports:
            if not names <= clock_ports:
                sys.exit(f"handoff sdc: clock and data ports share one driving cell: {line}")
            dropped.append(line)
            continue
    kept.append(line)

if args.model and not dropped:
    sys.exit(f"handoff sdc: {args.input} sets no driving cell on the clock ports {sorted(clock_ports)}")

with open(args.output, "w") as handle:
    handle.write("\n".join(kept) + "\n")
if args.dropped:
    with open(args.dropped, "w") as handle:
        handle.write("\n".join(dropped) + "\n")
print(f"handoff sdc: wrote {args.output}, clock ports {' '.join(sorted(clock_ports))}, "
      f"{len(dropped)} clock driving cells left out")

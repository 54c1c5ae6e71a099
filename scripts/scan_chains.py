#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# cells passed through on the way from one scan flop to the next
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf\w+_\d+$")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if not modules:
        sys.exit(f"{path}: no module")
    # the top is the last module written
    body = modules[-1]
    instances = {}
    assigns = []
    for statement in body.split(";")[1:]:
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] == "assign":
            left, _, right = words[1].partition("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: statement not understood: {statement.strip()[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                connections[pin] = net_name(net)
        instances[net_name(name)] = (cell, connections)
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    instances, assigns = read_netlist(arguments.netlist)
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in ("A", "SCD"):
                loads[net].append((name, pin))
    for left, right in assigns:
        loads[right].append((left, "assign"))

    flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    ports = {f"scan_out[{chain}]": chain for chain in range(arguments.chains)}

    # the next scan flop or scan output reached through buffers and inverters
    def successors(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversion = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append((current, inversion))
            for name, pin in loads[current]:
                if pin == "assign":
                    pending.append((name, inversion))
                    continue
                cell, connections = instances[name]
                if pin == "SCD" and name in flops:
                    found.append((name, inversion))
                elif pin == "A" and BUFFER.match(cell) and "X" in connections:
                    pending.append((connections["X"], inversion))
                elif pin == "A" and INVERTER.match(cell) and "Y" in connections:
                    pending.append((connections["Y"], inversion ^ 1))
        return found

    errors = []
    lines = []
    visited = set()
    for chain in range(arguments.chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversion = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its input"
                targets = ", ".join(name for name, _ in found) or "nothing"
                errors.append(f"chain {chain} {where} (net {net}) reaches {targets}")
                break
            name, step_inversion = found[0]
            inversion ^= step_inversion
            if name in ports:
                if ports[name] != chain:
                    errors.append(f"chain {chain} ends on {name}")
                break
            if name in visited:
                errors.append(f"chain {chain} meets {name} a second time")
                break
            visited.add(name)
            length += 1
            net = instances[name][1].get("Q")
            if net is None:
                errors.append(f"chain {chain}: {name} has no Q connection")
                break
        print(f"chain {chain}: {length} flops, {'inverted' if inversion else 'not inverted'}")
        lines.append(f"+chain_length_{chain}={length}")
        lines.append(f"+chain_inversion_{chain}={inversion}")

    left_out = sorted(flops - visited)
    if left_out:
        errors.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")
    print(f"scan flops: {len(flops)}, on chains: {len(visited)}")

    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
MACRO_LEFS = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
TOP_ROW = "(top)"


class SizeError(Exception):
    pass


class Cell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.register = False
        self.outputs = set()


def read_liberty(path, library):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r'"[^"]*"', lambda m: m.group(0).replace("{", "").replace("}", ""), text)
    depth = 0
    cell = None
    pin = None
    for line in text.splitlines():
        if depth == 1:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = Cell(match.group(1), None)
                library[cell.name] = cell
        elif depth == 2 and cell:
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match:
                cell.area = float(match.group(1))
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cell.register = True
            match = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
            pin = match.group(1) if match else None
        elif depth == 3 and cell and pin:
            match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if match and match.group(1) in ("output", "inout"):
                cell.outputs.add(pin)
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
        if depth <= 2:
            pin = None if depth < 2 or "{" not in line else pin
    for cell in library.values():
        if cell.area is None:
            raise SizeError(f"{path}: cell {cell.name} has no area")


def read_lef(path, library):
    cell = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = Cell(words[1], None)
        elif cell and words[0] == "SIZE":
            cell.area = float(words[1]) * float(words[3])
        elif cell and words[0] == "PIN":
            pin = words[1]
        elif cell and pin and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INOUT"):
            cell.outputs.add(re.sub(r"\[\d+\]$", "", pin))
        elif cell and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == cell.name:
                if cell.area is None:
                    raise SizeError(f"{path}: macro {cell.name} has no SIZE")
                library[cell.name] = cell
                cell = None


TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[().,{}\[\]:;=])")


def tokens(text, start_line):
    line = start_line
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                return
            raise SizeError(f"line {line}: cannot read '{text[position:position + 40].strip()}'")
        line += text.count("\n", position, match.start(1))
        yield match.group(1), line
        position = match.end()


def statements(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    current = []
    for token, line in tokens(text, 1):
        current.append((token, line))
        if token == ";" or (token in ("endmodule",) and len(current) == 1):
            yield current
            current = []
    if current:
        raise SizeError(f"line {current[0][1]}: statement without end")


def net_bits(expression, ranges):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d", token):
            bits.append(None)
            index += 1
            continue
        name = token
        index += 1
        if index < len(expression) and expression[index] == "[":
            high = int(expression[index + 1])
            if expression[index + 2] == ":":
                low = int(expression[index + 3])
                index += 5
            else:
                low = high
                index += 3
            step = 1 if low <= high else -1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low - step, -step))
        elif name in ranges:
            high, low = ranges[name]
            step = 1 if low <= high else -1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low - step, -step))
        else:
            bits.append(name)
    return bits


def read_netlist(path, library):
    instances = []
    ranges = {}
    inputs = set()
    outputs = set()
    aliases = []
    modules = 0
    for statement in statements(path):
        words = [token for token, _ in statement]
        line = statement[0][1]
        keyword = words[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise SizeError(f"line {line}: more than one module, the netlist must be flat")
        elif keyword == "endmodule":
            pass
        elif keyword in ("input", "output", "inout", "wire"):
            body = words[1:-1]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if width:
                    ranges[name] = width
                bits = net_bits([name], ranges)
                if keyword == "input":
                    inputs.update(bits)
                elif keyword in ("output", "inout"):
                    outputs.update(bits)
        elif keyword == "assign":
            equal = words.index("=")
            aliases.append((net_bits(words[1:equal], ranges), net_bits(words[equal + 1:-1], ranges), line))
        else:
            instances.append(read_instance(words, line, library, ranges))
    return instances, inputs, outputs, aliases


def read_instance(words, line, library, ranges):
    if len(words) < 4 or words[2] != "(" or words[-2] != ")":
        raise SizeError(f"line {line}: not an instance: {' '.join(words[:6])}")
    kind, name = words[0], words[1].lstrip("\\")
    if kind not in library:
        raise SizeError(f"line {line}: cell {kind} of {name} is in no Liberty or LEF")
    pins = {}
    body = words[3:-2]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise SizeError(f"line {line}: {name}: pins must be connected by name")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = net_bits(body[index + 3:end], ranges)
        index = end + 1
    return kind, name, pins


def unit_of(name):
    if "." not in name:
        return None
    return name.split(".")[0]


def attribute(instances, library, inputs, outputs, aliases):
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right, line in aliases:
        if len(left) != len(right):
            raise SizeError(f"line {line}: assign of {len(right)} bits to {len(left)}")
        for a, b in zip(left, right):
            if a and b:
                root[find(a)] = find(b)

    label = {}
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(instances):
        label[index] = unit_of(name)
        for pin, bits in pins.items():
            for net in bits:
                if net is None:
                    continue
                net = find(net)
                if pin in library[kind].outputs:
                    drivers[net].append(index)
                else:
                    loads[net].append(index)
    input_nets = {find(net) for net in inputs}
    output_nets = {find(net) for net in outputs}

    def neighbours(cell, forward):
        kind, _, pins = instances[cell]
        nets = {find(net) for pin, bits in pins.items()
                if (pin in library[kind].outputs) == forward for net in bits if net}
        return nets, [other for net in nets for other in (loads if forward else drivers)[net]]

    def order(forward):
        done = []
        seen = set()
        for start in range(len(instances)):
            if label[start] is not None or start in seen:
                continue
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if expanded:
                    done.append(cell)
                    continue
                if cell in seen:
                    continue
                seen.add(cell)
                stack.append((cell, True))
                _, others = neighbours(cell, not forward)
                stack.extend((other, False) for other in others if label[other] is None and other not in seen)
        return done

    def share(forward):
        mass = {}
        for cell in order(forward):
            total = collections.Counter()
            nets, others = neighbours(cell, not forward)
            for net in nets:
                if net in (input_nets if forward else output_nets):
                    total[TOP_ROW] += 1
            for other in others:
                if forward:
                    width = len(loads[find_output(other, cell)]) or 1
                else:
                    width = max(1, len(neighbours(other, False)[0]))
                if label[other] is not None:
                    total[label[other]] += 1 / width
                else:
                    for unit, value in mass[other].items():
                        total[unit] += value / width
            size = sum(total.values()) or 1
            mass[cell] = {unit: value / size for unit, value in total.items()}
        return mass

    def find_output(driver, load):
        kind, _, pins = instances[driver]
        for pin, bits in pins.items():
            if pin in library[kind].outputs:
                for net in bits:
                    if net and load in loads[find(net)]:
                        return find(net)
        return None

    # an unnamed cell goes to the unit that most of its fan-in and fan-out belongs to; each register shares
    # its weight among its loads and each sink among its inputs, so a broadcast address or a shared status
    # bit counts little at each of its many readers
    fanin = share(True)
    fanout = share(False)
    for index in range(len(instances)):
        if label[index] is None:
            votes = collections.Counter(fanin[index])
            votes.update(fanout[index])
            label[index] = pick(votes) or TOP_ROW
    return label


def pick(votes):
    if not votes:
        return None
    best = max(votes.values())
    return sorted(unit for unit, count in votes.items() if count == best)[0]


def top_modules(path):
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", open(path).read(), re.M):
        found[match.group(2)] = match.group(1)
    return found


def instance_lines(path):
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    keywords = {"module", "input", "output", "inout", "wire", "assign"}
    return sum(1 for line in open(path) if pattern.match(line) and pattern.match(line).group(1) not in keywords)


def main():
    parser = argparse.ArgumentParser(description="cells, registers and area of a flat netlist by unit of the top")
    parser.add_argument("netlist")
    parser.add_argument("--top-rtl", default="rtl/pesaro_wcb.sv", help="top module source, for the unit modules")
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--lef", nargs="+", default=MACRO_LEFS, help="macro LEF files")
    parser.add_argument("--cells", type=int, help="cell count that synthesis reported")
    args = parser.parse_args()

    try:
        library = {}
        read_liberty(args.liberty, library)
        for path in args.lef:
            read_lef(path, library)
        instances, inputs, outputs, aliases = read_netlist(args.netlist, library)
        label = attribute(instances, library, inputs, outputs, aliases)
        modules = top_modules(args.top_rtl)
    except (SizeError, OSError, ValueError, IndexError) as error:
        print(f"unit_sizes: {error}", file=sys.stderr)
        return 1

    rows = collections.defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0, "named": 0})
    for index, (kind, name, _) in enumerate(instances):
        row = rows[label[index]]
        row["cells"] += 1
        row["registers"] += library[kind].register
        row["area"] += library[kind].area
        row["named"] += unit_of(name) is not None
    unknown = sorted(unit for unit in rows if unit != TOP_ROW and unit not in modules)
    if unknown:
        print(f"unit_sizes: no instance in {args.top_rtl} for {', '.join(unknown)}", file=sys.stderr)
        return 1

    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "registers", "area", "named")}
    order = sorted(rows, key=lambda unit: (-rows[unit]["area"], unit))
    table = [("Instance", "Module", "Cells", "Registers", "Area (um2)", "Share")]
    for unit in order:
        row = rows[unit]
        module = "pesaro_wcb" if unit == TOP_ROW else modules[unit]
        instance = "own logic of the top" if unit == TOP_ROW else f"``{unit}``"
        table.append((instance, f"``{module}``", f"{row['cells']:,}", f"{row['registers']:,}",
                      f"{row['area']:,.0f}", f"{100 * row['area'] / total['area']:.1f}%"))
    table.append(("total", "", f"{total['cells']:,}", f"{total['registers']:,}", f"{total['area']:,.0f}", "100.0%"))
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, line in enumerate(table):
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)

    macros = sum(1 for kind, _, _ in instances if not library[kind].name.startswith("sky130_fd_sc_hd__"))
    counted = instance_lines(args.netlist)
    print()
    print(f"cells {total['cells']} ({total['cells'] - macros} standard cells and {macros} macros), "
          f"{counted} instance lines in the netlist")
    print(f"cells named by their unit {total['named']}, placed by their loads or drivers "
          f"{total['cells'] - total['named']}")
    status = 0
    if counted != total["cells"] or len(instances) != total["cells"]:
        print(f"FAIL the table counts {total['cells']} cells, the netlist has {counted} instance lines")
        status = 1
    if args.cells is not None and args.cells != total["cells"]:
        print(f"FAIL the table counts {total['cells']} cells, synthesis reported {args.cells}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

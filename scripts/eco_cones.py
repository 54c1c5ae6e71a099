#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

Compares the fan-in cone of every register input, clock-gate enable, macro input and output port between the
synthesized netlist of the released RTL and that of the patched RTL, and writes the cones that differ as a
list of cells and connections that the ECO stage applies to the routed database. Nets whose cone is unchanged
are taken from the routed design by their driving cell, so only new logic is added.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

OUTPUT_PIN = re.compile(r"^(X|Y|Q|Q_N|GCLK|HI|LO|COUT|SUM)$|^dout\d+\[\d+\]$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?df[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
MACRO = re.compile(r"^sky130_sram_")
TIE = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SCD", "SCE"}
SCAN_TWIN = {"dfrtp": "sdfrtp", "dfxtp": "sdfxtp", "dfstp": "sdfstp", "dfrtn": "sdfrtn"}


def identifier(text, position):
    """reads one identifier, escaped or plain, with an optional bit select"""
    if text[position] == "\\":
        end = position + 1
        while end < len(text) and not text[end].isspace():
            end += 1
        name = text[position + 1:end]
    else:
        match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*").match(text, position)
        if not match:
            raise ValueError(f"no identifier at {text[position:position + 40]!r}")
        name = match.group(0)
        end = match.end()
    match = re.compile(r"\s*\[(\d+)\]").match(text, end)
    if match:
        name = f"{name}[{match.group(1)}]"
        end = match.end()
    return name, end


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if OUTPUT_PIN.match(pin):
                    if net in self.drivers:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)

    def expand(self, net):
        if net in self.widths:
            high, low = self.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                rest = words[1]
                width = None
                match = re.match(r"\s*\[(\d+):(\d+)\]\s*", rest)
                if match:
                    width = (int(match.group(1)), int(match.group(2)))
                    rest = rest[match.end():]
                for item in rest.split(","):
                    item = item.strip()
                    if not item:
                        continue
                    name = item[1:].strip() if item.startswith("\\") else item
                    if width:
                        self.widths[name] = width
                    if words[0] != "wire":
                        for bit in self.expand(name):
                            self.ports[bit] = words[0]
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not expected ({statement[:60]})")
            self.cell(statement)

    @staticmethod
    def statements(body):
        start = 0
        depth = 0
        position = 0
        while position < len(body):
            char = body[position]
            if char == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                yield body[start:position].strip()
                start = position + 1
            position += 1

    def cell(self, statement):
        master, position = identifier(statement, 0)
        while statement[position].isspace():
            position += 1
        name, position = identifier(statement, position)
        pins = {}
        for match in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", statement[position:]):
            pin = match.group(1)
            start = position + match.end()
            depth = 1
            end = start
            while depth:
                char = statement[end]
                if char == "\\":
                    while not statement[end].isspace():
                        end += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                end += 1
            value = statement[start:end - 1].strip()
            nets = self.nets(value)
            if len(nets) == 1 and not value.startswith("{"):
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{offset}]"] = net
        self.cells[name] = (master, pins)

    def nets(self, value):
        value = value.strip()
        if not value:
            return [None]
        if value.startswith("{"):
            inner = value[1:value.rindex("}")]
            found = []
            position = 0
            while position < len(inner):
                if inner[position].isspace() or inner[position] == ",":
                    position += 1
                    continue
                name, position = identifier(inner, position)
                found.extend(self.expand(name))
            return found
        name, _ = identifier(value, 0)
        return self.expand(name)


def function(master):
    return re.sub(r"_\d+$", "", master)


EXPRESSIONS = {}


def cell_functions(liberty):
    """output functions of every combinational cell, as Python expressions over its input pins"""
    text = open(liberty).read()
    functions = {}

    def block(start):
        depth = 1
        position = start
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        return position

    header = re.compile(r'\b(cell|pin)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    for match in header.finditer(text):
        if match.group(1) != "cell":
            continue
        end = block(match.end())
        outputs = {}
        position = match.end()
        while True:
            pin = header.search(text, position, end)
            if pin is None:
                break
            pin_end = block(pin.end())
            body = text[pin.end():pin_end]
            flat = ""
            cursor = 0
            while True:
                brace = body.find("{", cursor)
                if brace == -1:
                    flat += body[cursor:]
                    break
                flat += body[cursor:brace]
                cursor = block(pin.end() + brace + 1) - pin.end()
            found = re.search(r'\bfunction\s*:\s*"([^"]+)"', flat)
            if found and re.search(r"\bdirection\s*:\s*\"?output", flat):
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                outputs[pin.group(2)] = compile(expression, pin.group(2), "eval")
                EXPRESSIONS[(match.group(2), pin.group(2))] = expression
            position = pin_end
        functions[match.group(2)] = outputs
    return functions


class Structure:
    """hashes of every net's cone by its cells and pins, down to registers, macros, clock gates, ports and
    ties; equal hashes are equal logic however rare its value"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("none", net)
        cell, pin = driver
        if cell == "":
            return ("port", pin)
        master = self.netlist.cells[cell][0]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            return ("state", cell, pin)
        if TIE.match(master):
            return ("tie", pin)
        return None

    def digest(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, pin = self.netlist.drivers[top]
            master, pins = self.netlist.cells[cell]
            inputs = sorted((p, n) for p, n in pins.items() if not OUTPUT_PIN.match(p))
            waiting = [n for _, n in inputs if n is not None and n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = repr((function(master), pin, [(p, self.memo.get(n, "open")) for p, n in inputs]))
            self.memo[top] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Signatures:
    """values of every net under the same random values of registers, macros, clock gates and ports in
    both netlists; blocks of vectors with ones at one half, three quarters and one quarter, so that wide AND
    and OR terms are seen both ways, and at fifteen sixteenths and one sixteenth, so that two buses compared
    for equality are often equal (at one half, 23 bits agree once in eight million vectors)"""

    BLOCKS = 5

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << (self.BLOCKS * width)) - 1
        self.seed = seed
        self.memo = {}

    def random(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        half = generator.getrandbits(self.width)
        high = generator.getrandbits(self.width) | generator.getrandbits(self.width)
        low = generator.getrandbits(self.width) & generator.getrandbits(self.width)
        nearly_one = 0
        nearly_zero = (1 << self.width) - 1
        for _ in range(4):
            nearly_one |= generator.getrandbits(self.width)
            nearly_zero &= generator.getrandbits(self.width)
        return (half | (high << self.width) | (low << (2 * self.width)) | (nearly_one << (3 * self.width))
                | (nearly_zero << (4 * self.width)))

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("none", net)
        cell, pin = driver
        if cell == "":
            return ("port", pin)
        master = self.netlist.cells[cell][0]
        if TIE.match(master):
            return ("tie", pin)
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            return ("state", cell, "Q" if pin == "Q_N" else pin, pin == "Q_N")
        return None

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "tie":
                    self.memo[top] = self.mask if leaf[1] == "HI" else 0
                elif leaf[0] == "state":
                    value = self.random(repr(leaf[1:3]))
                    self.memo[top] = (~value & self.mask) if leaf[3] else value
                else:
                    self.memo[top] = self.random(repr(leaf))
                stack.pop()
                continue
            cell, pin = self.netlist.drivers[top]
            master, pins = self.netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if not OUTPUT_PIN.match(p)}
            waiting = [n for n in inputs.values() if n is not None and n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"eco cones: no function for {master} pin {pin}")
            values = {p: self.memo[n] if n is not None else 0 for p, n in inputs.items()}
            self.memo[top] = eval(expression, {}, values) & self.mask
            stack.pop()
        return self.memo[net]


class ProofCones:
    """the cone of a net down to registers, macros, clock gates, ports and ties, as Verilog assignments over
    the cells' functions; both sides of a proof name their leaves alike, so that a tool can compare them"""

    def __init__(self, netlist, tag):
        self.netlist = netlist
        self.tag = tag
        self.lines = []
        self.done = set()
        self.inputs = set()

    @staticmethod
    def name(text):
        return "\\" + text + " "

    def wire(self, net):
        return self.name(f"{self.tag}:{net}")

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("input", f"none:{net}")
        cell, pin = driver
        if cell == "":
            return ("input", f"port:{pin}")
        master = self.netlist.cells[cell][0]
        if TIE.match(master):
            return ("constant", "1'b1" if pin == "HI" else "1'b0")
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            if pin == "Q_N":
                return ("inverted", f"state:{cell}.Q")
            return ("input", f"state:{cell}.{pin}")
        return None

    def add(self, net):
        stack = [net]
        while stack:
            top = stack.pop()
            if top in self.done:
                continue
            self.done.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                kind, text = leaf
                if kind == "constant":
                    self.lines.append(f"  assign {self.wire(top)} = {text};")
                else:
                    self.inputs.add(text)
                    invert = "~" if kind == "inverted" else ""
                    self.lines.append(f"  assign {self.wire(top)} = {invert}{self.name('in:' + text)};")
                continue
            cell, pin = self.netlist.drivers[top]
            master, pins = self.netlist.cells[cell]
            expression = EXPRESSIONS.get((master, pin))
            if expression is None:
                sys.exit(f"eco cones: no function for {master} pin {pin}")

            def operand(match):
                net = pins.get(match.group(0))
                if net is None:
                    return "1'b0"
                stack.append(net)
                return self.wire(net)

            text = re.sub(r"\b[A-Z][A-Z0-9_]*\b", operand, expression)
            self.lines.append(f"  assign {self.wire(top)} = {text};")
        return self.wire(net)


def write_proof(directory, pairs, patched, layout):
    """the golden side holds the patched netlist's nets that the patch takes from the layout, the candidate
    side the layout's nets (or their complements) that stand for them; output m<i> is pair i"""
    import os
    os.makedirs(directory, exist_ok=True)
    golden = ProofCones(patched, "g")
    candidate = ProofCones(layout, "c")
    golden_outputs = []
    candidate_outputs = []
    for index, (net, reference, inverted) in enumerate(pairs):
        golden_outputs.append(f"  assign m{index} = {golden.add(net)};")
        if reference[0] == "port":
            theirs = candidate.add(reference[1])
        else:
            theirs = candidate.add(layout.cells[reference[1]][1][reference[2]])
        candidate_outputs.append(f"  assign m{index} = {'~' if inverted else ''}{theirs};")
    inputs = sorted(golden.inputs | candidate.inputs)
    for side, module, outputs in ((golden, "eco_golden", golden_outputs), (candidate, "eco_candidate", candidate_outputs)):
        ports = [ProofCones.name("in:" + text) for text in inputs] + [f"m{i}" for i in range(len(pairs))]
        body = [f"module {module} ({', '.join(ports)});"]
        body += [f"  input {ProofCones.name('in:' + text)};" for text in inputs]
        body += [f"  output m{i};" for i in range(len(pairs))]
        body += [f"  wire {line.split('=')[0].split('assign', 1)[1].strip()} ;" for line in side.lines]
        body += side.lines + outputs + ["endmodule", ""]
        with open(os.path.join(directory, module + ".v"), "w") as handle:
            handle.write("// generated by scripts/eco_cones.py; do not edit\n" + "\n".join(body))
    with open(os.path.join(directory, "pairs.txt"), "w") as handle:
        handle.write("# generated by scripts/eco_cones.py: output, net of the patched netlist, reference in the layout\n")
        for index, (net, reference, inverted) in enumerate(pairs):
            handle.write(f"m{index} {net} {' '.join(reference[1:])}{' inverted' if inverted else ''}\n")


def endpoints(netlist):
    """every input that the patch must give the new netlist's value: register, clock-gate and macro
    inputs other than clocks and scan, and output ports"""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            for pin, net in pins.items():
                if OUTPUT_PIN.match(pin) or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--vectors", type=int, default=1024, help="random vectors in each of five blocks")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--exact", action="store_true",
                        help="take nets from the layout by equal structure only, not by equal values")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True, help="patch for the ECO stage, as Tcl lists")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--refuse", help="nets of the patched netlist that are never taken from the layout, one a line")
    parser.add_argument("--proof", help="folder for the two sides of the proof of every net taken from the layout")
    parser.add_argument("--take", help="nets of the patched netlist that the layout's output pin named beside each "
                                       "stands for, one a line (net, cell, pin, and 'inverted' where the pin "
                                       "carries the complement); for nets too rarely 1 or 0 to be "
                                       "found by their values. Each is checked on random values and proved like "
                                       "every net taken")
    args = parser.parse_args()

    refused = set()
    if args.refuse:
        for line in open(args.refuse):
            if line.strip() and not line.startswith("#"):
                refused.add(line.split()[0])
    released = Netlist(args.released)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    takes = {}
    if args.take:
        for line in open(args.take):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) not in (3, 4) or words[3:] not in ([], ["inverted"]):
                sys.exit(f"eco cones: {args.take}: expected a net, a cell, a pin and 'inverted' or nothing in "
                         f"{line.strip()!r}")
            net, cell, pin = words[:3]
            if net not in patched.drivers:
                sys.exit(f"eco cones: {args.take}: the patched netlist has no net {net}")
            if cell not in layout.cells or layout.cells[cell][1].get(pin) is None or not OUTPUT_PIN.match(pin):
                sys.exit(f"eco cones: {args.take}: the layout has no output pin {cell}/{pin}")
            takes[net] = (cell, pin, len(words) == 4)
    functions = cell_functions(args.liberty)
    old_cones = Signatures(released, functions, args.vectors, args.seed)
    new_cones = Signatures(patched, functions, args.vectors, args.seed)
    old_structure = Structure(released)
    new_structure = Structure(patched)

    # registers and macros
    def state_cells(netlist):
        return {name for name, (master, _) in netlist.cells.items()
                if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master)}

    old_state = state_cells(released)
    new_state = state_cells(patched)
    added_state = sorted(new_state - old_state)
    removed_state = sorted(old_state - new_state)
    missing = sorted(name for name in old_state & new_state if name not in layout.cells)
    if missing:
        sys.exit(f"eco cones: {len(missing)} registers of synthesis are not in the layout, first {missing[0]}")
    if set(released.ports) != set(patched.ports):
        sys.exit("eco cones: the patched RTL changes the ports")
    for name in added_state:
        if not REGISTER.match(patched.cells[name][0]):
            sys.exit(f"eco cones: the patch adds {name}, which is no register; only registers may be added")

    # nets that read an added register; random values can miss a change behind a rare condition (an
    # address compare, say), but a cone that reads a new register has changed unless that read is void,
    # which the equivalence proof of the patched layout then shows
    reads_new = {}

    def reads_added(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in reads_new:
                stack.pop()
                continue
            driver = patched.drivers.get(top)
            if driver is None or driver[0] == "":
                reads_new[top] = False
                stack.pop()
                continue
            cell, _ = driver
            master, pins = patched.cells[cell]
            if cell in added_state:
                reads_new[top] = True
                stack.pop()
                continue
            if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master) or TIE.match(master):
                reads_new[top] = False
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if n is not None and not OUTPUT_PIN.match(p)]
            waiting = [n for n in inputs if n not in reads_new]
            if waiting:
                stack.extend(waiting)
                continue
            reads_new[top] = any(reads_new[n] for n in inputs)
            stack.pop()
        return reads_new[net]

    # changed endpoints
    old_ends = endpoints(released)
    new_ends = endpoints(patched)
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] in added_state:
            changed.append(key)
        elif key not in old_ends:
            sys.exit(f"eco cones: pin {key} is new on a cell that the released netlist has")
        elif new_cones.value(net) != old_cones.value(old_ends[key]) or reads_added(net):
            changed.append(key)

    # nets of the released netlist that the layout can serve, by their values. A net that is nearly
    # constant under random values is never taken, since two such nets can agree on every vector and still
    # differ: one with under a tenth of ones or zeros in the first three blocks, unless the last two, where
    # bus compares are often equal, give it at least RARE_COUNT of each
    RARE_COUNT = 32

    def rare(value):
        vectors = args.vectors
        first = value & ((1 << (3 * vectors)) - 1)
        ones = bin(first).count("1")
        if min(ones, 3 * vectors - ones) >= 3 * vectors // 10:
            return False
        last = value >> (3 * vectors)
        ones = bin(last).count("1")
        return min(ones, 2 * vectors - ones) < RARE_COUNT

    available = {}
    complements = {}
    same_structure = {}
    layout_cones = Signatures(layout, functions, args.vectors, args.seed)
    disagree = 0
    for net, (cell, pin) in released.drivers.items():
        if cell == "":
            available.setdefault(old_cones.value(net), ("port", pin))
            continue
        if cell not in layout.cells:
            continue
        if layout.cells[cell][1].get(pin) is None:
            continue
        if TIE.match(released.cells[cell][0]):
            continue
        # the layout's repair moves inverters through gates and keeps their names, so a gate of the layout
        # can carry the complement of the synthesized gate of its name; it serves only where it agrees
        if layout_cones.value(layout.cells[cell][1][pin]) != old_cones.value(net):
            disagree += 1
            continue
        same_structure.setdefault(old_structure.digest(net), ("pin", cell, pin))
        value = old_cones.value(net)
        if rare(value):
            continue
        available.setdefault(value, ("pin", cell, pin))
        complements.setdefault(~value & old_cones.mask, ("pin", cell, pin))

    # every match is checked again on vectors of another seed, since two nets that are seldom 1 can agree
    # on every vector of one set
    check_new = Signatures(patched, functions, args.vectors, args.seed + "+check")
    check_layout = Signatures(layout, functions, args.vectors, args.seed + "+check")

    def agrees(net, reference, inverted):
        if reference[0] == "port":
            theirs = check_layout.value(reference[1])
        else:
            theirs = check_layout.value(layout.cells[reference[1]][1][reference[2]])
        ours = check_new.value(net)
        return ours == ((~theirs & check_new.mask) if inverted else theirs)

    # cones to copy
    cells = {}
    nets = {}
    order = []
    inverters = []
    taken = []

    def source(net):
        """a reference for the net in the patched layout"""
        if net in nets:
            return nets[net]
        driver = patched.drivers.get(net)
        if driver is None:
            sys.exit(f"eco cones: net {net} of the patched netlist has no driver")
        cell, pin = driver
        if cell == "":
            nets[net] = ("port", pin)
            return nets[net]
        if cell in added_state:
            nets[net] = ("new", args.prefix + "n" + str(len(nets)))
            return nets[net]
        master = patched.cells[cell][0]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            nets[net] = ("pin", cell, pin)
            return nets[net]
        if net in takes:
            if net in refused:
                sys.exit(f"eco cones: the proof refused the layout's {'/'.join(takes[net])} for {net}")
            if reads_added(net):
                sys.exit(f"eco cones: {net} reads a new register, so no net of the layout stands for it")
            cell, pin, complement = takes[net]
            found = ("pin", cell, pin)
            if not agrees(net, found, complement):
                sys.exit(f"eco cones: the layout's {cell}/{pin}{' inverted' if complement else ''} differs from "
                         f"{net} on random values")
            taken.append((net, found, complement))
            if not complement:
                nets[net] = found
                return found
            name = args.prefix + "n" + str(len(nets))
            nets[net] = ("new", name)
            inverters.append((args.prefix + "inv" + str(len(inverters)), found, name))
            return nets[net]
        if not reads_added(net) and not TIE.match(master) and net not in refused:
            found = same_structure.get(new_structure.digest(net))
            if found is not None and agrees(net, found, False):
                nets[net] = found
                taken.append((net, found, False))
                return found
            found = None if args.exact else available.get(new_cones.value(net))
            if found is not None and agrees(net, found, False):
                nets[net] = found
                taken.append((net, found, False))
                return found
            found = None if args.exact else complements.get(new_cones.value(net))
            if found is not None and not agrees(net, found, True):
                found = None
            if found is not None:
                name = args.prefix + "n" + str(len(nets))
                nets[net] = ("new", name)
                inverters.append((args.prefix + "inv" + str(len(inverters)), found, name))
                taken.append((net, found, True))
                return nets[net]
        nets[net] = ("new", args.prefix + "n" + str(len(nets)))
        return nets[net]

    inverted = set()

    def is_inverted(name):
        if not inverted or len(inverted) != len(inverters):
            inverted.update(i[2] for i in inverters)
        return name in inverted

    def copy(cell):
        if cell in cells:
            return
        master, pins = patched.cells[cell]
        cells[cell] = args.prefix + cell
        for pin, net in sorted(pins.items()):
            if net is None or OUTPUT_PIN.match(pin) or pin in CLOCK_PINS:
                continue
            reference = source(net)
            if reference[0] == "new" and not any(reference[1] == i[2] for i in inverters[-1:]):
                driver = patched.drivers[net][0]
                if driver not in added_state and not is_inverted(reference[1]):
                    copy(driver)
        order.append(cell)

    for key in changed:
        cell, pin = key
        net = new_ends[key]
        reference = source(net)
        if reference[0] == "new" and patched.drivers[net][0] not in added_state and not is_inverted(reference[1]):
            copy(patched.drivers[net][0])
    for cell in added_state:
        copy(cell)

    # patch
    lines = []
    lines.append("# generated by scripts/eco_cones.py; do not edit")
    lines.append(f"set eco_prefix {args.prefix}")

    def reference_text(reference):
        if reference[0] == "new":
            return "{net " + reference[1] + "}"
        if reference[0] == "port":
            return "{port {" + reference[1] + "}}"
        return "{pin {" + reference[1] + "} " + reference[2] + "}"

    lines.append("set eco_cells {")
    for cell in order:
        master, pins = patched.cells[cell]
        name = cell.replace("[", "\\[").replace("]", "\\]") if cell in added_state else cells[cell]
        if cell in added_state:
            kind = function(master).split("__")[1]
            if kind not in SCAN_TWIN:
                sys.exit(f"eco cones: the new register {cell} is a {master}, which has no scan twin here")
            master = f"sky130_fd_sc_hd__{SCAN_TWIN[kind]}_1"
        connections = []
        for pin, net in sorted(pins.items()):
            if net is None or pin in CLOCK_PINS:
                continue
            if OUTPUT_PIN.match(pin):
                if net in nets and nets[net][0] == "new":
                    connections.append(f"{{{pin} {{net {nets[net][1]}}}}}")
                continue
            connections.append(f"{{{pin} {reference_text(source(net))}}}")
        clock = ""
        if cell in added_state:
            clock_net = pins.get("CLK")
            clock = " {" + (clock_net or "") + "}"
        lines.append(f"  {{{{{name}}} {master} {{{' '.join(connections)}}}{clock}}}")
    for name, reference, output in inverters:
        lines.append(f"  {{{{{name}}} sky130_fd_sc_hd__inv_2 {{{{A {reference_text(reference)}}} {{Y {{net {output}}}}}}}}}")
    lines.append("}")

    lines.append("set eco_rewires {")
    for cell, pin in changed:
        if cell in added_state:
            continue
        reference = source(new_ends[(cell, pin)])
        target = "{port {" + pin + "}}" if cell == "" else "{pin {" + cell + "} " + pin + "}"
        lines.append(f"  {{{target} {reference_text(reference)}}}")
    lines.append("}")

    # registers of the same clock, for the clock leaf and the scan chain of a new register
    peers = defaultdict(list)
    for name, (master, pins) in patched.cells.items():
        if REGISTER.match(master) and name not in added_state and name in layout.cells:
            peers[pins.get("CLK")].append(name)
    lines.append("set eco_clock_peers {")
    for clock_net in sorted({patched.cells[c][1].get("CLK") for c in added_state}):
        lines.append(f"  {{{clock_net}}} {{")
        for name in sorted(peers.get(clock_net, [])):
            lines.append(f"    {{{name}}}")
        lines.append("  }")
    lines.append("}")
    lines.append("set eco_removed_registers {" + " ".join("{" + n + "}" for n in removed_state) + "}")
    open(args.output, "w").write("\n".join(lines) + "\n")
    if args.proof:
        write_proof(args.proof, taken, patched, layout)

    counts = defaultdict(int)
    for cell in order:
        counts[function(patched.cells[cell][0]).split("__")[1]] += 1
    summary = [
        f"eco cones: {len(changed)} endpoints with a new cone, {len(added_state)} registers added, "
        f"{len(removed_state)} removed, {len(order) - len(added_state)} gates copied, {len(inverters)} inverters "
        f"on old nets; {disagree} gates of the layout disagree with the synthesized gate of their name; "
        f"{len(taken)} nets taken from the layout, {len(refused)} refused by the proof",
    ]
    by_cell = defaultdict(int)
    for cell, pin in changed:
        by_cell[cell or "ports"] += 1
    for cell in sorted(by_cell):
        summary.append(f"  endpoint {cell}: {by_cell[cell]} pins")
    summary.append("  cells: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    open(args.summary, "w").write("\n".join(summary) + "\n")
    print("\n".join(summary[:1]))


if __name__ == "__main__":
    main()

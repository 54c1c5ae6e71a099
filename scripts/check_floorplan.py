#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                        "sky130_fd_sc_hd_merged.lef")
NORTH = ["u_wb_be", "u_wb_data0", "u_wb_data1", "u_wb_data2", "u_wb_data3"]
SOUTH = ["u_rb_data0", "u_rb_data1", "u_rb_data2", "u_rb_data3", "u_ecc_store"]


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def section(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise SystemExit("DEF has no %s section" % name)
    return found.group(1)


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "special": []}
    for found in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = found.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            design["components"][unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        elif re.match(r"\s*-\s+\S+\s+\S+", entry):
            name, master = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][unescape(name)] = (master, None, None, None)
    for entry in section(text, "PINS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        layer = re.search(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        if layer and place:
            design["pins"][unescape(found.group(1))] = (layer.group(1), float(place.group(2)) / units,
                                                          float(place.group(3)) / units)
        else:
            design["pins"][unescape(found.group(1))] = (None, None, None)
    for entry in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))]
        design["nets"][unescape(found.group(1))] = connections
    if re.search(r"^BLOCKAGES", text, re.M):
        for entry in section(text, "BLOCKAGES").split(";"):
            kind = re.search(r"-\s+(LAYER|PLACEMENT)\s*(\S*)", entry)
            box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
            if kind and box:
                layer = kind.group(2) if kind.group(1) == "LAYER" else "placement"
                design["blockages"].append((layer, [float(value) / units for value in box.groups()]))
    special = section(text, "SPECIALNETS")
    for found in re.finditer(r"(?:NEW|ROUTED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\))?\s*(\S+)?", special):
        layer, width, x1, y1, x2, y2, via = found.groups()
        design["special"].append((layer, float(width) / units, x1, y1, x2, y2, via))
    for found in re.finditer(r"RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", special):
        layer = found.group(1)
        design["special"].append((layer, 0.0, found.group(2), found.group(3), found.group(4), found.group(5), None))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, detail):
        (self.passes if ok else self.failures).append("%s: %s" % (name, detail))
        print("%s %s: %s" % ("pass" if ok else "FAIL", name, detail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", dest="start_path", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lef", nargs="*", default=[])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    design = parse_def(arguments.def_path)
    sizes = lef_sizes([CELL_LEF] + arguments.lef)
    checker = Checker()
    die = design["die"]
    components = design["components"]

    # utilization at the start
    start = parse_def(arguments.start_path) if arguments.start_path else design
    macros = {name: value for name, value in components.items() if value[0] in sizes and value[0].startswith("sky130_sram")}
    core = [0.0, 0.0, int(settings["CORE_SITES"]) * 0.46, int(settings["CORE_ROWS"]) * 2.72]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({value[0] for value in start["components"].values() if value[0] not in sizes})
    if missing:
        checker.check("utilization", False, "no LEF size for %s" % ", ".join(missing[:5]))
    else:
        used = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in start["components"].values()
                   if not value[0].startswith("sky130_fd_sc_hd__fill") and not value[0].startswith("sky130_fd_sc_hd__decap"))
        utilization = 100.0 * used / core_area
        target = float(settings["TARGET_UTILIZATION"])
        checker.check("utilization", abs(utilization - target) <= 3.0,
                      "%.1f%% of a %.2f x %.2f um core, target %.0f%% within 3 points" %
                      (utilization, core[2] - core[0], core[3] - core[1], target))

    # keep-out
    keepout = float(settings["KEEPOUT_SIZE"])
    box = [die[2] - keepout, die[3] - keepout, die[2], die[3]]
    inside = []
    for name, (master, x, y, orient) in components.items():
        if master in sizes and x is not None:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            if overlaps([x, y, x + width, y + height], box):
                inside.append(name)
    inside += [name for name, (layer, x, y) in design["pins"].items() if x is not None and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    for layer, width, x1, y1, x2, y2, via in design["special"]:
        values = [float(x1) / design["units"], float(y1) / design["units"]]
        if x2 not in (None, "*") and y2 not in (None, "*") and not via:
            try:
                values += [float(x2) / design["units"], float(y2) / design["units"]]
            except ValueError:
                values += values
        else:
            values += values
        shape = [min(values[0], values[2]) - width / 2, min(values[1], values[3]) - width / 2,
                 max(values[0], values[2]) + width / 2, max(values[1], values[3]) + width / 2]
        if overlaps(shape, box):
            inside.append("%s shape at %.1f %.1f" % (layer, values[0], values[1]))
    blocked = [blockage for blockage in design["blockages"] if blockage[0] == "placement" and
               all(abs(a - b) < 0.01 for a, b in zip(blockage[1], box))]
    checker.check("keep-out", not inside and bool(blocked),
                  "%d objects inside the %g um keep-out%s, placement blockage %s" %
                  (len(inside), keepout, (" (" + ", ".join(inside[:4]) + ")") if inside else "",
                   "present" if blocked else "missing"))

    # pin sides by prefix
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(name + " unplaced")
            continue
        side = "west" if x <= 1 else "east" if x >= die[2] - 1 else "south" if y <= 1 else "north" if y >= die[3] - 1 else "inside"
        expected = "west" if name.startswith("axi_") else "east" if name.startswith("sch_") else "south"
        if side != expected:
            wrong.append("%s on %s" % (name, side))
        if layer not in ("met2", "met3"):
            wrong.append("%s on %s" % (name, layer))
    clock = design["pins"].get("clk", (None, None, None))
    checker.check("pin sides", not wrong, "%d pins; %s" % (len(design["pins"]), ", ".join(wrong[:6]) or
                  "axi_ west, sch_ east, the rest south, clk at x = %.2f um" % (clock[1] or 0)))

    # macro orientation and rows
    problems = []
    for row, orientation in ((NORTH, "FS"), (SOUTH, "N")):
        placed = []
        for prefix in row:
            names = [name for name in macros if name.startswith(prefix + ".") or name.startswith(prefix + "/")]
            if len(names) != 1:
                problems.append("%s: %d macros" % (prefix, len(names)))
                continue
            master, x, y, orient = macros[names[0]]
            if orient != orientation:
                problems.append("%s is %s" % (prefix, orient))
            placed.append((prefix, x, y, sizes[master][0]))
        if len({round(item[2], 3) for item in placed}) > 1:
            problems.append("row at %s is not level" % placed[0][0])
        for left, right in zip(placed, placed[1:]):
            gap = right[1] - (left[1] + left[3])
            if not 55.0 <= gap <= 75.0:
                problems.append("gap %s to %s is %.2f um" % (left[0], right[0], gap))
    checker.check("macro rows", not problems and len(macros) == 10,
                  "%d macros; %s" % (len(macros), ", ".join(problems) or "north row MX (FS), south row R0, gaps 55 to 75 um"))

    # routing layers and met5
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    text = open(arguments.def_path).read()
    upper_vias = set()
    if re.search(r"^VIAS", text, re.M):
        for entry in section(text, "VIAS").split(";\n"):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if found and re.search(r"\b(met5|via4)\b", entry):
                upper_vias.add(found.group(1))
    met5 = [item for item in design["special"] if item[0] == "met5" or item[6] in upper_vias]
    nets_text = section(text, "NETS")
    met5_wires = len(re.findall(r"\bmet5\b", nets_text)) + sum(nets_text.count(" %s " % via) for via in upper_vias)
    checker.check("routing layers", layers == ("met1", "met4") and not met5 and not met5_wires,
                  "signal layers %s to %s, %d met5 or via4 shapes" % (layers[0], layers[1], len(met5) + met5_wires))

    # reserved met4 tracks
    offset = float(settings["RESERVED_TRACK_OFFSET"])
    pitch = float(settings["RESERVED_TRACK_PITCH"])
    tracks = int((die[2] - offset) / pitch) + 1
    covered = {round((box_[0] + box_[2]) / 2, 3) for layer, box_ in design["blockages"] if layer == "met4"}
    uncovered = [index for index in range(tracks) if round(offset + index * pitch, 3) not in covered]
    on_track = []
    for layer, width, x1, y1, x2, y2, via in design["special"]:
        if layer != "met4" or via or x2 in (None, "*"):
            continue
        left, right = sorted([float(x1), float(x2)])
        left, right = left / design["units"] - width / 2, right / design["units"] + width / 2
        if right - left < 0.5:
            continue
        index = round((left - offset) / pitch)
        for near in (index - 1, index, index + 1):
            centre = offset + near * pitch
            if left < centre + 0.15 and right > centre - 0.15:
                on_track.append("%.2f" % centre)
    checker.check("reserved tracks", not uncovered and not on_track,
                  "%d of %d tracks blocked, %d supply shapes on them" % (tracks - len(uncovered), tracks, len(on_track)))

    # scan chains
    chains = int(settings["SCAN_CHAINS"])
    driver_of = {}
    readers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            readers.setdefault(net, []).append((inst, pin))
            if pin in ("Q", "X", "Y"):
                driver_of[(inst, pin)] = net
    scan_flops = {name for name, value in components.items() if value[0] and value[0].startswith("sky130_fd_sc_hd__sdf")}
    # repair can move a scan input behind buffers or a pair of inverters, so chains are traced through both
    repeaters = {}
    for name, value in components.items():
        found = value[0] and re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$", value[0])
        if found:
            repeaters[name] = ("X", 0) if found.group(1) not in ("inv", "clkinv") else ("Y", 1)

    def next_in_chain(net, end):
        found = []
        frontier = [(net, 0)]
        for _ in range(8):
            following = []
            for current, parity in frontier:
                if current == end:
                    found.append(("end", parity))
                for inst, pin in readers.get(current, []):
                    if pin == "SCD":
                        found.append((inst, parity))
                    elif pin == "A" and inst in repeaters:
                        output, inverts = repeaters[inst]
                        driven = driver_of.get((inst, output))
                        if driven:
                            following.append((driven, parity ^ inverts))
            frontier = following
        return found

    lengths = []
    seen = set()
    broken = []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        length = 0
        while True:
            found = next_in_chain(net, end)
            if len(found) != 1 or found[0][1] != 0:
                broken.append("chain %d after %d flops reaches %s" % (chain, length, found[:3] or "nothing"))
                break
            inst = found[0][0]
            if inst == "end":
                break
            if inst in seen:
                broken.append("chain %d loops at %s" % (chain, inst))
                break
            seen.add(inst)
            length += 1
            net = driver_of.get((inst, "Q"))
            if net is None:
                broken.append("chain %d: %s drives nothing" % (chain, inst))
                break
        lengths.append(length)
    left_out = len(scan_flops - seen)
    balanced = max(lengths) - min(lengths) <= 1 if lengths else False
    checker.check("scan chains", not broken and left_out == 0 and balanced and min(lengths) > 0,
                  "%d chains of %s flops, %d scan flops outside them%s" %
                  (chains, "/".join(map(str, lengths)), left_out, ("; " + "; ".join(broken[:3])) if broken else ""))

    print("%d checks passed, %d failed" % (len(checker.passes), len(checker.failures)))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

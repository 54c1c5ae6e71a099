"""Write the abstract LEF of the block from its routed DEF.

Every routing layer up to met4 is obstructed over the whole outline, apart from the pins, the openings
that the chip may route in and the northeast keep-out. The openings are the block's own met4 blockages on
the reserved tracks, widened by one met4 spacing on each side, so that a chip wire of minimum width on
the track keeps its spacing to the obstruction.
"""

import argparse
import re
import sys

import klayout.db as db

ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layers", nargs="+", default=["li1", "met1", "met2", "met3", "met4"],
                    help="layers obstructed over the outline")
parser.add_argument("--open-layer", default="met4", help="layer of the reserved tracks")
parser.add_argument("--track-offset", type=float, required=True, help="first reserved track, um")
parser.add_argument("--track-pitch", type=float, required=True, help="reserved track pitch, um")
parser.add_argument("--keepout", type=float, required=True, help="side of the northeast keep-out, um")
parser.add_argument("--clocks", nargs="*", default=[], help="pins written with USE CLOCK")
parser.add_argument("--cell-lef", nargs="*", default=[], help="cell and macro LEF whose antenna areas are summed on each pin")
args = parser.parse_args()


def tech_rules(path):
    """Width and minimum spacing of each routing layer, in um."""
    rules = {}
    layer = None
    text = open(path).read()
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            rules[layer] = {}
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and "width" not in rules[layer] and line.endswith(";"):
            rules[layer]["width"] = float(words[1])
        elif layer and words[0] == "SPACING" and "spacing" not in rules[layer]:
            rules[layer]["spacing"] = float(words[1])
        elif layer and words[0] == "WIDTH" and words[1] == "0" and "spacing" not in rules[layer]:
            rules[layer]["spacing"] = float(words[2])
    return rules


def read_def(path):
    """Units, die box, pins and blockages of a DEF; the sections after the blockages are not read."""
    units = None
    die = None
    pins = []
    blockages = []
    section = None
    pin = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        sys.exit(f"handoff lef: the die area is not a rectangle: {line.strip()}")
                    die = db.Box(*numbers)
                elif words[0] in ("PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "SPECIALNETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    pins.append(pin)
                    shapes = []
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4 or "MASK" in words or "SPACING" in words:
                        sys.exit(f"handoff lef: pin {pin['name']} has a shape that is not read: {line.strip()}")
                    shapes.append((words[at + 1], db.Box(*numbers)))
                elif "POLYGON" in words or "VIA" in words:
                    sys.exit(f"handoff lef: pin {pin['name']} has a shape that is not read: {line.strip()}")
                if "PLACED" in words or "FIXED" in words or "COVER" in words:
                    at = [word in ("PLACED", "FIXED", "COVER") for word in words].index(True)
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    if orient not in ORIENTS:
                        sys.exit(f"handoff lef: pin {pin['name']} has orientation {orient}, which is not read")
                    place = db.Trans(db.Vector(x, y)) * ORIENTS[orient]
                    pin["shapes"] += [(layer, box.transformed(place)) for layer, box in shapes]
                    shapes = []
            elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "LAYER":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if "RECT" not in words or len(numbers) != 4:
                    sys.exit(f"handoff lef: a blockage is not read: {line.strip()}")
                blockages.append((words[2], db.Box(*numbers)))
    if units is None or die is None:
        sys.exit(f"handoff lef: {path} has no units or die area")
    for pin in pins:
        if not pin["shapes"]:
            sys.exit(f"handoff lef: pin {pin['name']} has no placed shape")
    return units, die, pins, blockages


def antenna_areas(paths):
    """Gate and diffusion area of every pin of every cell, in um2."""
    areas = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                entry = areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                entry[kind] += float(words[1])
    return areas


def pin_connections(path):
    """Cell pins on the net of each block pin, as (master, pin) pairs."""
    masters = {}
    connections = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "cells": [], "open": True}
                    words = words[2:]
                if current is None or not current["open"]:
                    continue
                for at, word in enumerate(words):
                    if word in ("+", ";"):
                        current["open"] = False
                        break
                    if word == "(" and at + 2 < len(words):
                        if words[at + 1] == "PIN":
                            current["pins"].append(words[at + 2])
                            connections[words[at + 2]] = current["cells"]
                        else:
                            current["cells"].append((words[at + 1], words[at + 2]))
    return {pin: [(masters.get(inst, inst), name) for inst, name in cells] for pin, cells in connections.items()}


rules = tech_rules(args.tech_lef)
units, die, pins, blockages = read_def(args.def_file)
for layer in args.layers:
    if "width" not in rules.get(layer, {}) or "spacing" not in rules.get(layer, {}):
        sys.exit(f"handoff lef: {args.tech_lef} gives no width or spacing for {layer}")


def dbu(microns):
    return round(microns * units)


# antenna areas behind each pin
antennas = {}
if args.cell_lef:
    areas = antenna_areas(args.cell_lef)
    for name, cells in pin_connections(args.def_file).items():
        total = {"gate": 0.0, "diff": 0.0}
        for cell in cells:
            for kind in total:
                total[kind] += areas.get(cell, {}).get(kind, 0.0)
        antennas[name] = total

# keep-out
size = dbu(args.keepout)
keepout = db.Region(db.Box(die.right - size, die.top - size, die.right, die.top))

# reserved tracks
width = dbu(rules[args.open_layer]["width"])
spacing = dbu(rules[args.open_layer]["spacing"])
offset = dbu(args.track_offset)
pitch = dbu(args.track_pitch)
openings = db.Region()
tracks = set()
for layer, box in blockages:
    if layer != args.open_layer or box.width() != width or box.height() <= box.width():
        continue
    centre = (box.left + box.right) // 2
    if (centre - offset) % pitch:
        continue
    tracks.add(centre)
    openings.insert(box.enlarged(spacing, spacing) & die)
openings.merge()
if not tracks:
    sys.exit(f"handoff lef: no {args.open_layer} blockage lies on the reserved tracks")

# pins
signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
supply_pins = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
faults = []
for pin in pins:
    for layer, box in pin["shapes"]:
        if not box.inside(die):
            faults.append(f"pin {pin['name']} lies outside the die on {layer}")
        if not (keepout & db.Region(box)).is_empty():
            faults.append(f"pin {pin['name']} lies in the keep-out on {layer}")
        if layer == args.open_layer and not (openings & db.Region(box)).is_empty():
            faults.append(f"pin {pin['name']} lies on a reserved track")
if not supply_pins:
    faults.append("the DEF has no supply pins")
if faults:
    sys.exit("handoff lef: " + "\n  ".join([f"{len(faults)} faults"] + faults[:20]))

# obstructions
obstructions = {}
for layer in args.layers:
    region = db.Region(die) - keepout
    clearance = dbu(rules[layer]["spacing"])
    for pin in signal_pins:
        region -= db.Region([box.enlarged(clearance, clearance) for shape_layer, box in pin["shapes"] if shape_layer == layer])
    for pin in supply_pins:
        region -= db.Region([box for shape_layer, box in pin["shapes"] if shape_layer == layer])
    if layer == args.open_layer:
        region -= openings
    mode = db.Polygon.TD_vtrapezoids if layer == args.open_layer else db.Polygon.TD_htrapezoids
    obstructions[layer] = [part.bbox() for polygon in region.merged().each() for part in polygon.decompose_trapezoids(mode)]


def um(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return f"RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"


top = re.search(r"^DESIGN\s+(\S+)", open(args.def_file).read(4096), re.M).group(1)
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
         f"MACRO {top}", "  CLASS BLOCK ;", f"  FOREIGN {top} 0 0 ;", "  ORIGIN 0 0 ;",
         f"  SIZE {um(die.width())} BY {um(die.height())} ;"]
for pin in signal_pins + supply_pins:
    use = "CLOCK" if pin["name"] in args.clocks else pin["use"]
    lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {use} ;"]
    if pin in signal_pins and antennas.get(pin["name"], {}).get("gate"):
        lines.append(f"    ANTENNAGATEAREA {antennas[pin['name']]['gate']:.4f} ;")
    if pin in signal_pins and antennas.get(pin["name"], {}).get("diff"):
        lines.append(f"    ANTENNADIFFAREA {antennas[pin['name']]['diff']:.4f} ;")
    lines.append("    PORT")
    for layer in sorted({layer for layer, box in pin["shapes"]}):
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        {rect(box)}" for shape_layer, box in sorted(pin["shapes"], key=lambda item: (item[1].left, item[1].bottom)) if shape_layer == layer]
    lines += ["    END", f"  END {pin['name']}"]
lines.append("  OBS")
for layer in args.layers:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      {rect(box)}" for box in obstructions[layer]]
lines += ["  END", f"END {top}", "", "END LIBRARY", ""]
with open(args.output, "w") as handle:
    handle.write("\n".join(lines))

strap_count = sum(len(pin["shapes"]) for pin in supply_pins)
print(f"handoff lef: {top} {um(die.width())} x {um(die.height())} um, {len(signal_pins)} signal pins, "
      f"{len(supply_pins)} supply pins with {strap_count} shapes")
print(f"handoff lef: {len(tracks)} reserved {args.open_layer} tracks open in {openings.count()} stretches, "
      f"keep-out {args.keepout:g} um")
for layer in args.layers:
    print(f"handoff lef: {layer} obstruction in {len(obstructions[layer])} rectangles")
if args.cell_lef:
    gates = sum(1 for pin in signal_pins if antennas.get(pin["name"], {}).get("gate"))
    diffusions = sum(1 for pin in signal_pins if antennas.get(pin["name"], {}).get("diff"))
    print(f"handoff lef: antenna gate area on {gates} pins, diffusion area on {diffusions} pins")
print(f"handoff lef: wrote {args.output}")

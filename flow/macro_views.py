#!/usr/bin/env python3
import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
RING_MARGIN = 0.4
SRAM_DIR = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if y1 < hy1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    middle_bottom, middle_top = max(y1, hy1), min(y2, hy2)
    if x1 < hx1:
        pieces.append((x1, middle_bottom, hx1, middle_top))
    if hx2 < x2:
        pieces.append((hx2, middle_bottom, x2, middle_top))
    return pieces


def ring_ends(text, height):
    # the east met4 side of each supply ring, opened from the ring's end to the macro's edge
    holes = []
    for net in ("vccd1", "vssd1"):
        block = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.S).group(1)
        sides = [tuple(map(float, m.groups())) for m in
                 re.finditer(r"LAYER met4 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)]
        x1, y1, x2, y2 = max(sides, key=lambda side: side[0])
        # the hole is wider than the ring side by the met4 spacing to a wide shape, so that the strap laid
        # through it keeps its spacing to the obstruction left on either side
        holes.append((x1 - RING_MARGIN, 0.0, x2 + RING_MARGIN, y1))
        holes.append((x1 - RING_MARGIN, y2, x2 + RING_MARGIN, height))
    return holes


def ring_met3(text):
    # the lowest met3 of the supply rings, whose outer side is the macro's first met3 from the top and bottom edges
    lows = []
    for net in ("vccd1", "vssd1"):
        block = re.search(r"PIN %s\b(.*?)END %s" % (net, net), text, re.S).group(1)
        lows += [float(m.group(1)) for m in re.finditer(r"LAYER met3 ;\s*RECT\s+\S+ (\S+) \S+ \S+ ;", block)]
    return min(lows)


def write_lef(name, folder):
    text = open(os.path.join(SRAM_DIR, "lef", name + ".lef")).read()
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    holes = ring_ends(text, height)
    edge_clear = ring_met3(text)

    # antenna gate area on every input pin, so that the router protects the nets into the macro
    text = re.sub(r"(DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", text)

    head, obs = text.split("   OBS\n", 1)
    lines = []
    layer = None
    opened = 0
    clipped = 0
    for line in obs.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)

        # the met3 obstruction reaches 0.62 um from the top and bottom edges, while the macro's own met3 starts
        # at its outer supply ring; clipped to the ring, it lets a via3 onto a met4 pin land inside the macro,
        # which is the only way onto a pin that lies beside a reserved met4 track
        if rect and layer == "met3":
            x1, y1, x2, y2 = map(float, rect.groups())
            low, high = max(y1, edge_clear), min(y2, height - edge_clear)
            if (low, high) == (y1, y2):
                lines.append(line)
                continue
            if high > low:
                lines.append("      RECT  %.3f %.3f %.3f %.3f ;" % (x1, low, x2, high))
            clipped += 1
            continue
        if rect and layer == "met4":
            pieces = [tuple(map(float, rect.groups()))]
            for hole in holes:
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
            if pieces == [tuple(map(float, rect.groups()))]:
                lines.append(line)
                continue
            opened += 1
            for piece in pieces:
                lines.append("      RECT  %.3f %.3f %.3f %.3f ;" % piece)
            continue
        lines.append(line)
    open(os.path.join(folder, name + ".lef"), "w").write(head + "   OBS\n" + "\n".join(lines) + "\n")
    return opened, clipped


def write_lib(name, folder):
    text = open(os.path.join(SRAM_DIR, "lib", name + "_TT_1p8V_25C.lib")).read()
    limits = len(re.findall(r"\n\s*max_transition\s*:\s*0\.04\s*;", text))
    text = re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    open(os.path.join(folder, name + "_TT_1p8V_25C.lib"), "w").write(text)
    return limits


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name in MACROS:
    opened, clipped = write_lef(name, folder)
    limits = write_lib(name, folder)
    if opened == 0 or clipped == 0 or limits == 0:
        sys.exit("%s: nothing opened, clipped or removed (%d met4 and %d met3 obstructions, %d limits)"
                 % (name, opened, clipped, limits))
    print("%s: %d met4 obstructions opened at the ring ends, %d met3 obstructions clipped at the edges, "
          "%d pin slew limits removed" % (name, opened, clipped, limits))

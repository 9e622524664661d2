#!/usr/bin/env python3
"""Placement picture of a level for the documents."""

import os
import re
import struct
import sys
import zlib

LEF = ["/opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
COLOURS = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (23, 190, 207), (188, 189, 34)]
GREY = (200, 200, 200)
CLOCK = (0, 0, 0)
PIN = (214, 39, 40)
WHITE = (255, 255, 255)
MACRO = (90, 130, 200)
KEEPOUT = (220, 40, 40)
OVERFLOW = {"Horizontal": (220, 0, 0), "Vertical": (0, 130, 0)}

# Macros' LEFs and the scale come from the environment at the top level
# (PICTURE_LEFS, PICTURE_PIXELS_PER_UM), and a keep-out box from PICTURE_KEEPOUT
# as "x0 y0 x1 y1" in um. PICTURE_CONGESTION names a global router's
# congestion report, whose overflowing gcells are then drawn over the cells.
PIXELS_PER_UM = float(os.environ.get("PICTURE_PIXELS_PER_UM", "1.0"))


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    cells = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    if section:
        for block in section.group(1).split("\n    - ")[1:]:
            if "USE POWER" in block or "USE GROUND" in block:
                continue
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if place:
                pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
    return die, cells, pins


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, out_path, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = cell_sizes(LEF + os.environ.get("PICTURE_LEFS", "").split())
    die, cells, pins = read_def(def_path)
    width = int((die[2] - die[0]) * PIXELS_PER_UM) + 1
    height = int((die[3] - die[1]) * PIXELS_PER_UM) + 1
    pixels = bytearray(WHITE * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Cells whose name starts with the n-th pattern take the n-th colour,
    # drawn after the grey ones so that they stay visible on top.
    layers = [[] for _ in range(len(patterns) + 3)]
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith("sky130_fd_sc_hd__fill") or master.startswith("sky130_fd_sc_hd__tap"):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = ((x - die[0]) * PIXELS_PER_UM, (y - die[1]) * PIXELS_PER_UM,
               (x + cell_width - die[0]) * PIXELS_PER_UM, (y + cell_height - die[1]) * PIXELS_PER_UM)
        group = next((index for index, pattern in enumerate(patterns) if name.startswith(pattern)), None)
        if not master.startswith("sky130_fd_sc_hd__"):
            layers[0].append((box, MACRO))
        elif "clkbuf" in master or name.startswith("clkbuf") or name.startswith("clkload"):
            layers[-1].append((box, CLOCK))
        elif group is None:
            layers[1].append((box, GREY))
        else:
            layers[group + 2].append((box, COLOURS[group % len(COLOURS)]))
    for layer in layers:
        for box, colour in layer:
            fill(*box, colour)
    keepout = os.environ.get("PICTURE_KEEPOUT")
    if keepout:
        x0, y0, x1, y1 = (float(v) * PIXELS_PER_UM for v in keepout.split())
        for edge in ((x0, y0, x1, y0 + 2), (x0, y1 - 2, x1, y1), (x0, y0, x0 + 2, y1), (x1 - 2, y0, x1, y1)):
            fill(*edge, KEEPOUT)
    congestion = os.environ.get("PICTURE_CONGESTION")
    if congestion:
        kind = None
        for line in open(congestion):
            if line.startswith("violation type:"):
                kind = line.split(":")[1].split()[0]
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box and kind in OVERFLOW:
                x0, y0, x1, y1 = ((float(v) - die[index % 2]) * PIXELS_PER_UM for index, v in enumerate(box.groups()))
                fill(x0, y0, x1, y1, OVERFLOW[kind])
    for x, y in pins:
        px, py = (x - die[0]) * PIXELS_PER_UM, (y - die[1]) * PIXELS_PER_UM
        fill(px - 1, py - 1, px + 1, py + 1, PIN)
    write_png(out_path, width, height, pixels)


if __name__ == "__main__":
    main()

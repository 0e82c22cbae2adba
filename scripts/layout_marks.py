#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

import numpy

BACKGROUND = (0, 0, 0)
OUTLINE = (110, 110, 110)
BLOCK = (70, 50, 110)
MACRO = (120, 150, 70)
CELL = (95, 95, 95)
MARK = (255, 60, 40)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for record in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, cells


# Window of the die in microns, drawn at the given width in pixels
def draw(die, cells, sizes, marked, window, width):
    x0, y0, x1, y1 = window
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(x, y, w, h, colour):
        left = int((x - x0) * scale)
        right = max(left + 1, int((x + w - x0) * scale))
        top = int((y1 - y - h) * scale)
        bottom = max(top + 1, int((y1 - y) * scale))
        image[max(top, 0):max(min(bottom, height), 0), max(left, 0):max(min(right, width), 0)] = colour

    def frame(x, y, w, h, colour):
        fill(x, y, w, 1.0 / scale, colour)
        fill(x, y + h - 1.0 / scale, w, 1.0 / scale, colour)
        fill(x, y, 1.0 / scale, h, colour)
        fill(x + w - 1.0 / scale, y, 1.0 / scale, h, colour)

    frame(die[0], die[1], die[2] - die[0], die[3] - die[1], OUTLINE)
    for mark in (False, True):
        for name, master, x, y, orient in cells:
            if master.startswith(("FILLER", "TAPCELL")) or (name in marked) != mark:
                continue
            w, h = sizes.get(master, (0.2, 0.27))
            if orient in ("R90", "R270", "MX90", "MY90"):
                w, h = h, w
            if mark:
                fill(x, y, w, h, MARK)
            elif master in sizes and h > 2.0:
                fill(x, y, w, h, BLOCK if h > 50 else MACRO)
                frame(x, y, w, h, OUTLINE)
            else:
                fill(x, y, w, h, CELL)
    return image


def main():
    parser = argparse.ArgumentParser(description="picture of a layout with some cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--marks", required=True, help="file with one cell name a line")
    parser.add_argument("--zoom", help="x0,y0,x1,y1 in microns, drawn below the whole die")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = def_layout(args.def_file)
    marked = {line.strip().replace("\\", "") for line in open(args.marks) if line.strip()}
    names = {cell[0] for cell in cells}
    missing = marked - names
    if missing:
        sys.exit(f"{len(missing)} marked cells are not in the layout, such as {sorted(missing)[0]}")

    panels = [draw(die, cells, sizes, marked, die, args.width)]
    if args.zoom:
        window = [float(value) for value in args.zoom.split(",")]
        panels.append(numpy.zeros((8, args.width, 3), dtype=numpy.uint8))
        panels.append(draw(die, cells, sizes, marked, window, args.width))
    image = numpy.concatenate(panels)
    header = f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-colors", "32", "PNG8:" + args.out], input=header + image.tobytes(), check=True)
    print(f"{len(marked)} cells marked of {len(cells)}")


if __name__ == "__main__":
    main()

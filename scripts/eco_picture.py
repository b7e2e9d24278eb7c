#!/usr/bin/env python3
"""Draw a routed layout's cells from its DEF, with the cells that an ECO added in colour over the start's in grey."""
import argparse
import re
import sys

import numpy as np

from gds_picture import write_png

BACKGROUND = (11, 13, 18)
START_CELLS = (70, 78, 92)
MACROS = (38, 70, 110)
MACRO_EDGES = (120, 160, 200)
SPACERS = re.compile(r"FILLER|DECAP|TAPCELL")

# added cells by kind: the first pattern that the master matches gives the kind
KINDS = [
    ("clock buffers", None, (90, 220, 240)),
    ("flops", re.compile(r"^SDF"), (230, 60, 80)),
    ("buffers and inverters", re.compile(r"^(BUF|HB|INV)"), (242, 201, 76)),
    ("gates", re.compile(r"."), (235, 120, 60)),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    inside = False
    with open(path) as layout:
        for line in layout:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
    if die is None or not cells:
        sys.exit(f"{path}: no die area or no placed components")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--added", required=True, help="names of the added cells, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", help="window in microns: x0 y0 x1 y1")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    with open(arguments.added) as listing:
        added = {line.strip() for line in listing if line.strip()}
    x0, y0, x1, y1 = [float(value) for value in arguments.area.split()] if arguments.area else die
    scale = arguments.width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = np.zeros((height, arguments.width, 3), dtype=np.uint8)
    pixels[:, :] = BACKGROUND

    def box(x, y, width, depth):
        left = int((x - x0) * scale)
        right = max(left + 1, int((x + width - x0) * scale))
        top = int((y1 - y - depth) * scale)
        bottom = max(top + 1, int((y1 - y) * scale))
        left, right, top, bottom = max(left, 0), min(right, arguments.width), max(top, 0), min(bottom, height)
        return (left, right, top, bottom) if left < right and top < bottom else None

    missing = sorted({master for _, master, _, _, _ in cells if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {len(missing)} masters: {' '.join(missing[:5])}")
    found = set()
    drawn = {kind: 0 for kind, _, _ in KINDS}
    for stage in ("macros", "start", "added"):
        for name, master, x, y, orient in cells:
            width, depth = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, depth = depth, width
            is_macro = width > 10 and depth > 10
            if SPACERS.search(master):
                continue
            place = box(x, y, width, depth)
            if place is None:
                continue
            left, right, top, bottom = place
            if stage == "macros" and is_macro:
                pixels[top:bottom, left:right] = MACROS
                pixels[top:bottom, [left, max(left, right - 1)]] = MACRO_EDGES
                pixels[[top, max(top, bottom - 1)], left:right] = MACRO_EDGES
            elif stage == "start" and not is_macro and name not in added:
                pixels[top:bottom, left:right] = START_CELLS
            elif stage == "added" and name in added:
                found.add(name)
                kind = "clock buffers" if name.startswith("counters_clock_buffer") else next(
                    kind for kind, pattern, _ in KINDS if pattern is not None and pattern.search(master))
                colour = dict((kind_name, colour) for kind_name, _, colour in KINDS)[kind]
                # an added cell is drawn at least three pixels wide, so that it shows at the picture's scale
                middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
                pixels[max(middle_y - 1, 0):middle_y + 2, max(middle_x - 1, 0):middle_x + 2] = colour
                drawn[kind] += 1
    unplaced = added - found
    if unplaced:
        sys.exit(f"{len(unplaced)} added cells are not in the layout, such as {sorted(unplaced)[0]}")
    write_png(arguments.out, pixels)
    print("added: " + ", ".join(f"{count} {kind}" for kind, count in drawn.items()) + f"; drawn in {arguments.out}")


if __name__ == "__main__":
    main()

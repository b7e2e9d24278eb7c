#!/usr/bin/env python3
"""Draw a global route's demand against the tracks as a PNG heat map.

Each gcell is coloured by the busier of its two directions: the nets whose guides run through it on the horizontal
layers (M2, M4, M6) or on the vertical ones (M3, M5, M7), over the tracks that those layers offer a gcell after the
router's layer adjustment. The tracks are counted from the pitches and the supply straps, not taken from the
router, so the scale is approximate. Hardened blocks and macros, which the top does not route over below M7, are
drawn grey, and the gcell edges that the congestion report lists as over capacity are drawn white.
"""

import argparse
import re
import struct
import sys
import zlib

# tracks a micron, and the share of them that the supply leaves free
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
FREE = {"M2": 0.85, "M3": 1.0, "M4": 1.0, "M5": 0.93, "M6": 0.91, "M7": 0.90}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")

# ratio of demand to capacity, and its colour
SCALE = [(0.0, (20, 20, 90)), (0.4, (30, 110, 200)), (0.6, (40, 190, 90)), (0.8, (240, 220, 40)),
         (0.95, (240, 120, 30)), (1.05, (210, 20, 20))]


def colour(ratio):
    if ratio <= SCALE[0][0]:
        return SCALE[0][1]
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return units, die, placed


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] != "BLOCK":
                sizes.pop(name, None)
                name = None
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks and macros")
    parser.add_argument("--guides", required=True, help="route guides of the global route")
    parser.add_argument("--congestion", help="congestion report of the same route")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in microns")
    parser.add_argument("--adjustment", type=float, default=0.25, help="the router's layer adjustment")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    units, die, placed = read_def(arguments.def_file)
    step = int(round(arguments.gcell * units))
    columns = (die[2] - die[0] + step - 1) // step
    rows = (die[3] - die[1] + step - 1) // step
    tracks = {layer: arguments.gcell / PITCH[layer] * FREE[layer] * (1 - arguments.adjustment) for layer in PITCH}
    capacity_h = sum(tracks[layer] for layer in HORIZONTAL)
    capacity_v = sum(tracks[layer] for layer in VERTICAL)

    demand_h = [[0] * columns for _ in range(rows)]
    demand_v = [[0] * columns for _ in range(rows)]
    with open(arguments.guides) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (int(v) for v in words[:4])
            horizontal = words[4] in HORIZONTAL
            # a guide of one gcell along its layer holds a via or a pin, not a wire
            if (x1 - x0 if horizontal else y1 - y0) <= step:
                continue
            target = demand_h if horizontal else demand_v
            for row in range(max(0, (y0 - die[1]) // step), min(rows, (y1 - die[1] - 1) // step + 1)):
                cells = target[row]
                for column in range(max(0, (x0 - die[0]) // step), min(columns, (x1 - die[0] - 1) // step + 1)):
                    cells[column] += 1

    blocked = [[False] * columns for _ in range(rows)]
    sizes = read_macro_sizes(arguments.lef)
    for name, master, x, y, orientation in placed:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) - die[0], int(y) - die[1]
        x1, y1 = x0 + int(width * units), y0 + int(height * units)
        for row in range(max(0, y0 // step), min(rows, (y1 - 1) // step + 1)):
            for column in range(max(0, x0 // step), min(columns, (x1 - 1) // step + 1)):
                blocked[row][column] = True

    over = set()
    if arguments.congestion:
        box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
        for match in box.finditer(open(arguments.congestion).read()):
            x0, y0, x1, y1 = (float(v) * units for v in match.groups())
            over.add((int(((y0 + y1) / 2 - die[1]) // step), int(((x0 + x1) / 2 - die[0]) // step)))

    scale = arguments.scale
    pixels = []
    busiest = 0.0
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            if (row, column) in over:
                rgb = (255, 255, 255)
            elif blocked[row][column]:
                rgb = (90, 90, 90)
            else:
                ratio = max(demand_h[row][column] / capacity_h, demand_v[row][column] / capacity_v)
                busiest = max(busiest, ratio)
                rgb = colour(ratio)
            line.extend(rgb * scale)
        for _ in range(scale):
            pixels.append(line)
    write_png(arguments.out, columns * scale, rows * scale, pixels)
    print("%s: %d x %d gcells, %d over capacity, busiest %.2f of the estimated tracks"
          % (arguments.out, columns, rows, len(over), busiest))


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Render a GDS to a PNG in which the floorplan reads at a small size."""

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

BACKGROUND = 0x0b0d12

# cells whose boundary would fill every row, left out of the cell density
SPACERS = ("FILLER*", "DECAP*", "TAPCELL*")

# A shape at least this wide on M4 to M7 is taken as a supply strap and left out, as are M8 and M9, because the
# straps form a grid at a pitch of about ten pixels that hides the routing below. Signal wires are 0.04 um or less.
STRAP_WIDTH = 0.1
STRAP_LAYERS = ("M4", "M5", "M6", "M7")

# drawn from the bottom up, each with its colour, a gain on its covered share of a pixel and an opacity
LAYERS = [
    ("cells", (100, 0), 0x2f7a94, 1.2, 0.9),
    ("M2", (20, 0), 0x7fa3c8, 1.0, 0.3),
    ("M3", (30, 0), 0x7fa3c8, 1.5, 0.3),
    ("M4", (40, 0), 0xf2c94c, 2.0, 0.5),
    ("M5", (50, 0), 0xf2c94c, 2.0, 0.5),
    ("M6", (60, 0), 0xa070e0, 2.0, 0.45),
    ("M7", (70, 0), 0xff4f6d, 2.5, 0.8),
]
MACRO = ("macros", 0xc3cddb, 1.0, 1.0)
MACRO_EDGE = ("macro edges", 0x000000, 1.0, 0.8)
OUTLINE = ("die and block outlines", (235, 0), 0xffffff, 1.0, 1.0)

# Each spare cluster gets a frame grown by this margin, so that a cluster two rows high still shows at 800 px.
SPARE_MARGIN_UM = 1.5
SPARE_FRAME_PX = 2
SPARE_COLOURS = {"level": 0xffd23f, "block": 0x5cff5c, "bits": 0xff3df2}


def read_outlines(paths):
    outlines = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            if size:
                x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
                outlines[name] = db.DBox(-x, -y, float(size.group(1)) - x, float(size.group(2)) - y)
    return outlines


def read_tables(path):
    """Rows of each simple table of a spare table, by its header."""
    tables = {}
    with open(path) as listing:
        lines = [line.rstrip("\n") for line in listing]
    index = 0
    while index + 2 < len(lines):
        if re.fullmatch(r"=+( +=+)*", lines[index]) and re.fullmatch(r"=+( +=+)*", lines[index + 2]):
            header = tuple(lines[index + 1].split())
            rows = []
            index += 3
            while index < len(lines) and not lines[index].startswith("="):
                rows.append(dict(zip(header, lines[index].split())))
                index += 1
            tables[header[:3]] = rows
        index += 1
    return tables


def spare_boxes(path):
    """Cluster boxes and revision bit cells of a spare table, in um."""
    if not os.path.isfile(path):
        raise ValueError(f"missing spare table {path}")
    tables = read_tables(path)
    clusters = [db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
                for row in tables.get(("cluster", "x0", "y0"), [])]
    if not clusters:
        raise ValueError(f"{path}: no cluster table")
    # a tie cell is 0.162 x 0.27 um in the kit
    bits = [db.DBox(float(row["x"]), float(row["y"]), float(row["x"]) + 0.162, float(row["y"]) + 0.27)
            for row in tables.get(("bit", "cell", "instance"), [])]
    return clusters, bits


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def rgb(colour):
    return np.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255], dtype=float)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--out", required=True, help="PNG")
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the abstracts whose cells are empty")
    parser.add_argument("--min-drawn", type=float, default=0.3,
                        help="share of the die's pixels that must show cells, wires or macros")
    parser.add_argument("--cells-only", action="store_true", help="placed cells and macros, without wires")
    parser.add_argument("--spares", help="spare table of the level, whose clusters and revision bits are marked")
    parser.add_argument("--block-spares", action="append", default=[], metavar="CELL=TABLE",
                        help="spare table of a block, marked in every placed copy of its cell")
    arguments = parser.parse_args()

    start = time.time()
    for path in [arguments.gds] + arguments.lef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"missing or empty input: {path}")
            return 1

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"{arguments.gds} has {len(tops)} top cells, not one")
        return 1
    top = tops[0]
    die = top.bbox()
    if die.empty() or die.area() == 0:
        print(f"{arguments.gds}: top cell {top.name} holds nothing")
        return 1

    # outlines of the empty abstracts
    outlines = read_outlines(arguments.lef)
    macro_layer = layout.insert_layer(db.LayerInfo("macro outline"))
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if cell.name not in outlines:
                print(f"{cell.name} is empty and no --lef gives its outline")
                return 1
            cell.shapes(macro_layer).insert(outlines[cell.name])

    # raster of square pixels over the die and a margin
    margin = round(0.01 * max(die.width(), die.height()))
    frame = die.enlarged(margin, margin)
    pitch = -(-frame.width() // arguments.width)
    width = arguments.width
    height = -(-frame.height() // pitch)

    def coverage(region):
        area = region.rasterize(frame.p1, db.Vector(pitch, pitch), width, height)
        return np.array(area, dtype=float)[::-1] / (pitch * pitch)

    def edges(region):
        found = db.Region()
        for box in region.each():
            found += db.Region(box) - db.Region(box).sized(-pitch)
        return found

    strap = round(STRAP_WIDTH / layout.dbu)
    planes = []
    for name, source, colour, gain, opacity in LAYERS:
        index = layout.find_layer(*source)
        if arguments.cells_only and name != "cells":
            continue
        if index is None:
            planes.append((name, np.zeros((height, width)), colour, gain, opacity))
            continue
        found = top.begin_shapes_rec(index)
        if name == "cells":
            for pattern in SPACERS:
                found.unselect_cells(pattern)
        region = db.Region(found)
        region.merged_semantics = False
        if name in STRAP_LAYERS:
            region = region.with_bbox_min(None, strap, False)
        planes.append((name, coverage(region), colour, gain, opacity))

    macros = db.Region(top.begin_shapes_rec(macro_layer))
    macros.merged_semantics = False
    planes.append((MACRO[0], coverage(macros)) + MACRO[1:])
    planes.append((MACRO_EDGE[0], coverage(edges(macros))) + MACRO_EDGE[1:])

    # pixels that show cells, wires or macros
    drawn = np.zeros((height, width), dtype=bool)
    for name, plane, _, gain, opacity in planes:
        if name != MACRO_EDGE[0]:
            drawn |= plane * gain * opacity > 0.02

    outline = layout.find_layer(*OUTLINE[1])
    blocks = db.Region(top.begin_shapes_rec(outline)) if outline is not None else db.Region()
    blocks.merged_semantics = False
    planes.append((OUTLINE[0], coverage(edges(blocks))) + OUTLINE[2:])

    # spare marks over everything else
    def framed(boxes, pixels):
        shapes = db.Region()
        for item in boxes:
            outer = db.Region(item.to_itype(layout.dbu))
            shapes += outer - outer.sized(-pixels * pitch)
        shapes.merged_semantics = False
        return coverage(shapes)

    def filled(boxes):
        shapes = db.Region()
        for item in boxes:
            shapes += db.Region(item.to_itype(layout.dbu))
        return coverage(shapes.sized(pitch))

    grow = SPARE_MARGIN_UM
    marked = []
    try:
        if arguments.spares:
            clusters, bits = spare_boxes(arguments.spares)
            marked.append(("level", [item.enlarged(grow, grow) for item in clusters]))
            if bits:
                field = db.DBox()
                for item in bits:
                    field += item
                marked.append(("bits", [field.enlarged(2 * grow, 2 * grow)]))
                planes.append(("revision bits", np.clip(filled(bits) * 4, 0, 1), SPARE_COLOURS["bits"], 1.0, 1.0))
        for item in arguments.block_spares:
            cell_name, _, path = item.partition("=")
            clusters, _ = spare_boxes(path)
            copies = [inst.dcplx_trans for inst in top.each_inst() if inst.cell.name == cell_name]
            if not copies:
                print(f"{arguments.gds}: no placed {cell_name} for {path}")
                return 1
            marked.append(("block", [placement * item.enlarged(grow, grow) for placement in copies
                                     for item in clusters]))
    except ValueError as error:
        print(error)
        return 1
    for kind, boxes in marked:
        plane = np.clip(framed(boxes, SPARE_FRAME_PX), 0, 1)
        planes.append((f"spares {kind}", plane, SPARE_COLOURS[kind], 1.0, 1.0))

    # Each layer is blended over those below with its covered share of the pixel as weight, so that dense routing
    # shows as colour and a lone wire stays faint.
    picture = np.empty((height, width, 3))
    picture[:] = rgb(BACKGROUND)
    for name, plane, colour, gain, opacity in planes:
        alpha = (np.clip(plane * gain, 0.0, 1.0) * opacity)[..., None]
        picture = picture * (1.0 - alpha) + rgb(colour) * alpha

    # the die's own pixels, without the margin
    inner = slice(round(margin / pitch), -round(margin / pitch) or None)
    share = drawn[inner, inner].mean()
    if share < arguments.min_drawn:
        print(f"{arguments.gds}: cells, wires or macros on {100 * share:.1f}% of the die, "
              f"under {100 * arguments.min_drawn:.0f}%: empty picture")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_png(arguments.out, np.clip(np.rint(picture), 0, 255).astype(np.uint8))
    sizes = ", ".join(f"{name} {outlines[name].width():.2f} x {outlines[name].height():.2f} um"
                      for name in sorted(set(outlines) & {layout.cell(index).name for index in top.called_cells()}))
    spares = "".join(f", {len(boxes)} {kind} frames" for kind, boxes in marked)
    print(f"{arguments.out}: {width} x {height} px of {top.name}, {die.width() * layout.dbu:.3f} x "
          f"{die.height() * layout.dbu:.3f} um at {pitch * layout.dbu:.3f} um a pixel, drawn on {100 * share:.1f}% "
          f"of the die, macro outlines {sizes or 'none'}{spares}, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

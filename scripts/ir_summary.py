#!/usr/bin/env python3
"""Drop and current by layer and via level, from a static IR analysis's voltage and segment-current files."""

import argparse
import collections
import csv
import heapq
import math
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class InputError(Exception):
    pass


def to_dbu(text, dbu):
    return int(round(float(text) * dbu))


def read_currents(path, dbu):
    edges = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or len(header) != 7 or header[-1] != "Current":
                raise InputError(f"{path}: not a segment-current file (header {header})")
            for row in rows:
                if len(row) != 7:
                    raise InputError(f"{path}: unreadable row {row}")
                try:
                    node0 = (row[0], to_dbu(row[1], dbu), to_dbu(row[2], dbu))
                    node1 = (row[3], to_dbu(row[4], dbu), to_dbu(row[5], dbu))
                    current = float(row[6])
                except ValueError as error:
                    raise InputError(f"{path}: unreadable row {row}") from error
                edges.append((node0, node1, current))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from error
    if not edges:
        raise InputError(f"{path}: no segments")
    return edges


def read_voltages(path, dbu):
    terminals = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or len(header) != 6 or header[-1] != "Voltage":
                raise InputError(f"{path}: not a terminal-voltage file (header {header})")
            for row in rows:
                if len(row) != 6:
                    raise InputError(f"{path}: unreadable row {row}")
                try:
                    terminals.append((row[0], row[2], to_dbu(row[3], dbu), to_dbu(row[4], dbu), float(row[5])))
                except ValueError as error:
                    raise InputError(f"{path}: unreadable row {row}") from error
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from error
    if not terminals:
        raise InputError(f"{path}: no terminals")
    return terminals


def read_def(path, net):
    """The net's special wires as rectangles by layer, and the cut arrays of its vias with their cut counts."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from error
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    vias = {}
    rule = re.compile(r"^\s*- (\S+) \+ VIARULE .*?\+ CUTSIZE (\d+) (\d+) .*?\+ CUTSPACING (\d+) (\d+) "
                      r".*?\+ ROWCOL (\d+) (\d+)", re.M)
    for name, cut_x, cut_y, space_x, space_y, rows, cols in rule.findall(text):
        rows, cols = int(rows), int(cols)
        vias[name] = (rows * cols, cols * int(cut_x) + (cols - 1) * int(space_x),
                      rows * int(cut_y) + (rows - 1) * int(space_y))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise InputError(f"{path}: no SPECIALNETS")
    body = re.search(r"^\s*- " + re.escape(net) + r" (.*?)(?=^\s*- |\Z)", special.group(1), re.M | re.S)
    if not body:
        raise InputError(f"{path}: no special net {net}")
    wires = collections.defaultdict(list)
    # The analysis places the vias of a split array up to a cut pitch beyond its outer cuts.
    margin = 100
    cuts = []
    pattern = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\d+) (\d+) \) (?:\( (\S+) (\S+) \)|(\S+))")
    for layer, width, x0, y0, x1, y1, via in pattern.findall(body.group(1)):
        x0, y0, width = int(x0), int(y0), int(width)
        if via:
            if via in vias:
                count, span_x, span_y = vias[via]
                reach_x = span_x // 2 + margin
                reach_y = span_y // 2 + margin
                cuts.append((layer, x0 - reach_x, y0 - reach_y, x0 + reach_x, y0 + reach_y, count))
            continue
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width // 2
        wires[layer].append((min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                             max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0)))
    return int(units.group(1)), wires, cuts


def read_outlines(path, master, width, height):
    outlines = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)",
                                 line)
                if match:
                    x, y = int(match.group(2)), int(match.group(3))
                    turned = match.group(4) in ("E", "W", "FE", "FW")
                    dx, dy = (height, width) if turned else (width, height)
                    outlines[match.group(1)] = (x, y, x + dx, y + dy)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from error
    return outlines


def via_level(layer0, layer1):
    low, high = sorted((layer0, layer1), key=LAYER_ORDER.index)
    return f"{low}-{high}"


def segment_width(rects, x0, y0, x1, y1):
    """Width of the widest wire that holds the whole segment, across its length.

    The analysis also joins two nodes of one wire that are a little apart across it, as a segment along the wire.
    """
    across_y = abs(x1 - x0) >= abs(y1 - y0)
    best = None
    for left, bottom, right, top in rects:
        if left <= min(x0, x1) and max(x0, x1) <= right and bottom <= min(y0, y1) and max(y0, y1) <= top:
            width = (top - bottom) if across_y else (right - left)
            best = width if best is None else max(best, width)
    return best


class WireIndex:
    """Wires of one layer bucketed by the coordinate across their direction."""

    def __init__(self, rects, bucket):
        self.bucket = bucket
        self.table = collections.defaultdict(list)
        for rect in rects:
            for key in range(rect[1] // bucket, rect[3] // bucket + 1):
                self.table[("y", key)].append(rect)
            for key in range(rect[0] // bucket, rect[2] // bucket + 1):
                self.table[("x", key)].append(rect)

    def width(self, x0, y0, x1, y1):
        if abs(x1 - x0) >= abs(y1 - y0):
            return segment_width(self.table.get(("y", (y0 + y1) // 2 // self.bucket), ()), x0, y0, x1, y1)
        return segment_width(self.table.get(("x", (x0 + x1) // 2 // self.bucket), ()), x0, y0, x1, y1)


def resistances(edges, wires, cuts, ohms, pin_widths, dbu):
    """Resistance of each segment, None where the layout does not give it.

    The analysis splits a large cut array into several vias, and each is given an equal share of its cuts.
    """
    indexes = {layer: WireIndex(rects, 2 * dbu) for layer, rects in wires.items()}
    bucket = 2 * dbu
    arrays = collections.defaultdict(list)
    for index, (layer, left, bottom, right, top, _) in enumerate(cuts):
        for key_x in range(left // bucket, right // bucket + 1):
            for key_y in range(bottom // bucket, top // bucket + 1):
                arrays[(layer, key_x, key_y)].append(index)

    def holding_array(layer, x, y):
        for index in arrays.get((layer, x // bucket, y // bucket), ()):
            _, left, bottom, right, top, _ = cuts[index]
            if left <= x <= right and bottom <= y <= top:
                return index
        return None

    owner = []
    shares = collections.Counter()
    for node0, node1, _ in edges:
        if node0[0] == node1[0]:
            owner.append(None)
            continue
        low = min(node0[0], node1[0], key=LAYER_ORDER.index)
        index = holding_array(low, node0[1], node0[2])
        owner.append(index)
        if index is not None:
            shares[index] += 1

    values = []
    unknown = collections.Counter()
    for (node0, node1, _), index in zip(edges, owner):
        if node0[0] == node1[0]:
            layer = node0[0]
            length = max(abs(node0[1] - node1[1]), abs(node0[2] - node1[2]))
            width = indexes[layer].width(node0[1], node0[2], node1[1], node1[2]) if layer in indexes else None
            if width is None and layer in pin_widths:
                width = pin_widths[layer]
            if width is None or layer not in ohms:
                values.append(None)
                unknown[layer] += 1
                continue
            values.append(ohms[layer] * length / width)
        else:
            level = via_level(node0[0], node1[0])
            cut = ohms.get("V" + level.split("-")[0][1:])
            if index is None or cut is None:
                values.append(None)
                unknown[level] += 1
                continue
            values.append(cut * shares[index] / cuts[index][5])
    return values, unknown


def feed_paths(edges, values, source_layer):
    """Drop of every node, as the least sum of |current x resistance| from the source layer.

    Along a path that follows the current, the drops of the segments add up to the node's own drop, and any other
    path sums to more, so the least sum is the node's drop. Segments without a resistance are left out, so a node
    fed only through them is not reached.
    """
    neighbours = collections.defaultdict(list)
    for index, (node0, node1, current) in enumerate(edges):
        value = values[index]
        if value is None:
            continue
        weight = current * value
        neighbours[node0].append((node1, weight, index))
        neighbours[node1].append((node0, weight, index))
    drop = {}
    through = {}
    queue = [(0.0, node) for node in neighbours if node[0] == source_layer]
    heapq.heapify(queue)
    for _, node in queue:
        drop[node] = 0.0
    while queue:
        here, node = heapq.heappop(queue)
        if here > drop.get(node, math.inf):
            continue
        for other, weight, index in neighbours[node]:
            if here + weight < drop.get(other, math.inf):
                drop[other] = here + weight
                through[other] = (node, index)
                heapq.heappush(queue, (here + weight, other))
    return drop, through


def terminal_node(nodes_at, drop, terminal, dbu):
    """The node of a terminal: at its place, on the layer where the drop is largest, else the nearest.

    The analysis puts a terminal at the mean place of its pin shapes, and reports it on the lowest layer.
    """
    _, _, x, y, _ = terminal
    here = nodes_at.get((x, y))
    if not here:
        best = None
        for (node_x, node_y), nodes in nodes_at.items():
            distance = abs(node_x - x) + abs(node_y - y)
            if distance <= 3 * dbu and (best is None or distance < best[0]):
                best = (distance, nodes)
        if best is None:
            return None
        here = best[1]
    return max(here, key=lambda node: drop[node])


def path_breakdown(node, through, edges, values):
    by_part = collections.defaultdict(float)
    unresolved = set()
    steps = 0
    while node in through:
        node, index = through[node]
        node0, node1, current = edges[index]
        part = node0[0] if node0[0] == node1[0] else via_level(node0[0], node1[0])
        if values[index] is None:
            unresolved.add(part)
        else:
            by_part[part] += current * values[index]
        steps += 1
    return by_part, unresolved, steps


def part_order(part):
    first = part.split("-")[0]
    return (LAYER_ORDER.index(first), "-" in part)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True, help="the net's nominal voltage")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF with the net's special wires")
    parser.add_argument("--ohms", required=True, help="sheet and cut resistances, as M1=1.268,V1=17.2,...")
    parser.add_argument("--pin-width", action="append", default=[],
                        help="width in um of supply pins that the DEF lacks, as M6=0.288")
    parser.add_argument("--partition", default="bank_partition", help="master of the hardened partitions")
    parser.add_argument("--partition-size", required=True, help="outline of the partition in um, as W,H")
    parser.add_argument("--source-layer", default="M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        dbu, wires, cuts = read_def(args.def_file, args.net)
        ohms = {}
        for item in args.ohms.split(","):
            name, value = item.split("=")
            ohms[name] = float(value)
        pin_widths = {}
        for item in args.pin_width:
            name, value = item.split("=")
            pin_widths[name] = to_dbu(value, dbu)
        width, height = (to_dbu(value, dbu) for value in args.partition_size.split(","))
        outlines = read_outlines(args.def_file, args.partition, width, height)
        if not outlines:
            raise InputError(f"{args.def_file}: no {args.partition} placed")
        edges = read_currents(f"{args.folder}/{args.net}.current.csv", dbu)
        terminals = read_voltages(f"{args.folder}/{args.net}.voltage.csv", dbu)
    except (InputError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    lines = []

    # current by layer and via level
    stats = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for node0, node1, current in edges:
        part = node0[0] if node0[0] == node1[0] else via_level(node0[0], node1[0])
        entry = stats[part]
        entry[0] += 1
        entry[1] += current
        entry[2] = max(entry[2], current)
    lines.append(f"net {args.net}: {len(edges)} segments, {len(terminals)} terminals")
    lines.append("")
    lines.append(f"{'layer or via':14} {'segments':>9} {'sum (mA)':>10} {'max (mA)':>9}")
    for part in sorted(stats, key=part_order):
        count, total, largest = stats[part]
        lines.append(f"{part:14} {count:9d} {total * 1e3:10.2f} {largest * 1e3:9.3f}")

    # current into each partition by via level
    lines.append("")
    lines.append(f"{'partition':14} {'via level':10} {'vias':>6} {'sum (mA)':>9} {'max (mA)':>9} {'mean (mA)':>9}")
    for name, (left, bottom, right, top) in sorted(outlines.items()):
        levels = collections.defaultdict(list)
        for node0, node1, current in edges:
            if node0[0] != node1[0] and left <= node0[1] <= right and bottom <= node0[2] <= top:
                levels[via_level(node0[0], node1[0])].append(current)
        for level in sorted(levels, key=part_order):
            if LAYER_ORDER.index(level.split("-")[0]) < LAYER_ORDER.index("M6"):
                continue
            values = levels[level]
            lines.append(f"{name:14} {level:10} {len(values):6d} {sum(values) * 1e3:9.2f} "
                         f"{max(values) * 1e3:9.3f} {sum(values) / len(values) * 1e3:9.3f}")

    # drop along the feed of the worst terminals
    values, unknown = resistances(edges, wires, cuts, ohms, pin_widths, dbu)
    drop, through = feed_paths(edges, values, args.source_layer)
    nodes_at = collections.defaultdict(list)
    for node in drop:
        nodes_at[(node[1], node[2])].append(node)
    worst = {}
    for terminal in terminals:
        name, _, x, y, voltage = terminal
        place = "top"
        for partition, (left, bottom, right, top) in outlines.items():
            if left <= x <= right and bottom <= y <= top:
                place = partition
        terminal_drop = abs(voltage - args.volts)
        if place not in worst or terminal_drop > worst[place][0]:
            worst[place] = (terminal_drop, terminal)
    if unknown:
        lines.append("")
        lines.append("segments without a resistance (left out of the drops below): "
                     + ", ".join(f"{part} {count}" for part, count in sorted(unknown.items(), key=lambda kv: part_order(kv[0]))))
    parts = sorted({part for part in stats}, key=part_order)
    lines.append("")
    lines.append("drop (mV) along the feed of each region's worst terminal, by layer and via level")
    lines.append("(path: the sum along the feed, from the layout's widths and cuts; where the analysis splits a cut")
    lines.append("array, each part is given an equal share of the cuts, so path and terminal can differ)")
    lines.append(f"{'region':14} {'terminal':>9} {'path':>7} " + " ".join(f"{part:>6}" for part in parts)
                 + "  terminal")
    for place in sorted(worst):
        terminal_drop, terminal = worst[place]
        node = terminal_node(nodes_at, drop, terminal, dbu)
        if node is None:
            lines.append(f"{place:14} {terminal_drop * 1e3:9.2f} no node near {terminal[0]}")
            continue
        by_part, unresolved, _ = path_breakdown(node, through, edges, values)
        cells = " ".join(f"{by_part[part] * 1e3:6.2f}" if part in by_part else
                         (f"{'?':>6}" if part in unresolved else f"{'':6}") for part in parts)
        lines.append(f"{place:14} {terminal_drop * 1e3:9.2f} {drop[node] * 1e3:7.2f} {cells}  "
                     f"{terminal[0]} ({terminal[2] / dbu:.3f}, {terminal[3] / dbu:.3f}) on {node[0]}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare clusters of a level's final layout, their ties, clocks and scan, and how far each logic cell is from one."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from cell_classes import (CLASSES, SPARE, InputError, classify, family, read_def, read_lefs, read_netlist,
                          read_spare_cluster, shown)

# classes whose cells an ECO may have to rework, as opposed to buffers that the flow places for the wires
LOGIC = ("logic", "logic_flow", "flop_scan", "flop_plain", "clock_gate")
CLASS_TITLES = dict(CLASSES)

# The kit's Liberty gives the tie cells no fanout or load limit. A cluster ties 35 inputs with its own two tie
# cells, so one of them drives at least 18, and 18 of these inputs load a tie net with about 20 fF at most.
TIE_FANOUT = 18

# a pin channel is a gap of this width between two blocks side by side
CHANNEL_WIDTH_UM = (1.0, 15.0)
SHOWN_PER_CLASS = 10


def fail(message):
    raise InputError(message)


def read_places(path):
    """Placement status, lower-left corner and orientation of every component, the rows and the die, in um."""
    units = None
    die = None
    rows = []
    places = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = numbers[:4]
                elif words[0] == "ROW" and len(words) >= 12:
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            for word in words:
                statement.append(word)
                if word != ";":
                    continue
                name = statement[1].replace("\\", "")
                place = next((index for index, item in enumerate(statement)
                              if item in ("PLACED", "FIXED", "FIRM", "COVER")), None)
                if place is None:
                    places[name] = ("UNPLACED", 0, 0, "N")
                else:
                    places[name] = (statement[place], int(statement[place + 2]), int(statement[place + 3]),
                                    statement[place + 5])
                statement = []
    if not units or die is None:
        fail(f"{path}: no UNITS or DIEAREA line")
    scale = 1.0 / units
    heights = sorted({y for _, y, _ in rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    height = min(steps) * scale if steps else 0.27
    rows = [(x * scale, y * scale, (x + width) * scale, y * scale + height) for x, y, width in rows]
    places = {name: (status, x * scale, y * scale, orient) for name, (status, x, y, orient) in places.items()}
    return {"die": tuple(value * scale for value in die), "rows": rows, "places": places}


def box(place, size):
    _, x, y, orient = place
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return x, y, x + width, y + height


def centre(corners):
    return (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2


def inside(point, rectangle):
    return rectangle[0] <= point[0] <= rectangle[2] and rectangle[1] <= point[1] <= rectangle[3]


def transform(point, origin, size, orient):
    """A point of a placed block's own layout in the coordinates of the level that places it."""
    px, py = point
    x, y = origin
    width, height = size
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    fail(f"orientation {orient} of a placed block is not handled")


class Level:
    def __init__(self, name, def_path, netlist_path, macros, spares, clock):
        self.name = name
        self.path = def_path
        self.macros = macros
        self.spares = spares
        self.clock = clock
        self.components, self.nets = read_def(def_path)
        layout = read_places(def_path)
        self.die = layout["die"]
        self.rows = layout["rows"]
        self.places = layout["places"]
        self.classes, self.problems = classify(self.components, self.nets, macros, read_netlist(netlist_path),
                                               spares)

        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = defaultdict(set)
        for net_name, net in self.nets.items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    self.port_nets[pin].add(net_name)
                    continue
                self.pin_net[(inst, pin)] = net_name
                if pin in macros[self.components[inst]]["outputs"]:
                    self.driver[net_name] = (inst, pin)
                else:
                    self.loads[net_name].append((inst, pin))

        self.boxes = {}
        for inst, master in self.components.items():
            place = self.places.get(inst)
            if place is None or place[0] == "UNPLACED":
                continue
            self.boxes[inst] = box(place, macros[master]["size"])
        self.channels = self.find_channels()
        self.clusters = self.gather_clusters()

    def find_channels(self):
        """Pin channels and the vertical channel: gaps between blocks side by side, and the rows inside them."""
        blocks = [self.boxes[inst] for inst, master in self.components.items()
                  if self.macros[master]["class"].startswith("BLOCK") and inst in self.boxes]
        channels = []
        for west in blocks:
            for east in blocks:
                gap = east[0] - west[2]
                low, high = max(west[1], east[1]), min(west[3], east[3])
                if not CHANNEL_WIDTH_UM[0] <= gap <= CHANNEL_WIDTH_UM[1] or high <= low:
                    continue
                between = [other for other in blocks if other[0] < east[0] and other[2] > west[2]
                           and other[1] < high and other[3] > low]
                if between:
                    continue
                channels.append((west[2], low, east[0], high))
        gaps = list(channels)
        for row in sorted(self.rows, key=lambda row: (row[0], row[2], row[1])):
            if not any(gap[0] <= row[0] and row[2] <= gap[2] for gap in gaps):
                continue
            last = channels[-1] if len(channels) > len(gaps) else None
            if last and last[0] == row[0] and last[2] == row[2] and abs(last[3] - row[1]) < 0.001:
                channels[-1] = (last[0], last[1], last[2], row[3])
            else:
                channels.append(row)
        return channels

    def gather_clusters(self):
        clusters = defaultdict(dict)
        for inst in self.components:
            found = SPARE.fullmatch(inst)
            if found:
                clusters[found.group(1)][found.group(2)] = inst
        return dict(sorted(clusters.items()))

    def whole(self, number):
        cells = self.clusters[number]
        return set(cells) == set(self.spares) and all(
            self.components[cells[kind]] == master for kind, master in self.spares.items())

    def cluster_centre(self, number):
        boxes = [self.boxes[inst] for inst in self.clusters[number].values() if inst in self.boxes]
        return centre((min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes)))

    def logic_cells(self):
        """Centres of the logic cells outside the channels, and the count left out in them."""
        cells = {}
        left_out = 0
        for inst, label in self.classes.items():
            if label not in LOGIC or inst not in self.boxes:
                continue
            point = centre(self.boxes[inst])
            if any(inside(point, channel) for channel in self.channels):
                left_out += 1
            else:
                cells[inst] = point
        return cells, left_out

    def trace_clock(self, net_name):
        """Clock cells from the net back to the clock port, or the reason the trace stops."""
        chain = []
        for _ in range(64):
            if net_name in self.port_nets[self.clock]:
                return chain, None
            driver = self.driver.get(net_name)
            if driver is None:
                return chain, f"net {net_name} has no driver and is not the {self.clock} port's"
            inst = driver[0]
            if family(self.components[inst]) not in ("buffer", "inverter"):
                return chain, f"{inst} ({self.components[inst]}) on the way is no buffer or inverter"
            chain.append(inst)
            inputs = [self.pin_net.get((inst, pin)) for pin in sorted(self.macros[self.components[inst]]["inputs"])]
            if len(inputs) != 1 or inputs[0] is None:
                return chain, f"{inst} has no single connected input"
            net_name = inputs[0]
        return chain, f"no {self.clock} port within 64 cells"


def check_reach(level, reach, lines):
    cells, left_out = level.logic_cells()
    centres = [level.cluster_centre(number) for number in level.clusters if level.whole(number)]
    if not cells:
        return False, f"{level.name}: no logic cell found to measure"
    if not centres:
        return False, f"{level.name}: reach, no whole cluster for {len(cells):,} logic cells"
    distances = {}
    for inst, (x, y) in cells.items():
        distances[inst] = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
    farthest = max(distances, key=distances.get)
    beyond = {inst: distance for inst, distance in distances.items() if distance > reach}
    channels = ", ".join(f"x {c[0]:.3f}-{c[2]:.3f} y {c[1]:.3f}-{c[3]:.3f}" for c in level.channels[:6])
    more = f" and {len(level.channels) - 6} more" if len(level.channels) > 6 else ""
    lines.append(f"  channels left out: {channels or 'none'}{more}; {left_out:,} logic cells in them")
    lines.append(f"  {len(cells):,} logic cells measured against {len(centres)} whole clusters, farthest "
                 f"{distances[farthest]:.1f} um ({farthest})")
    by_class = defaultdict(list)
    for inst, distance in beyond.items():
        by_class[level.classes[inst]].append((distance, inst))
    for label in LOGIC:
        found = sorted(by_class[label], reverse=True)
        if not found:
            continue
        lines.append(f"  beyond {reach:g} um, {CLASS_TITLES[label]}: {len(found):,}")
        for distance, inst in found[:SHOWN_PER_CLASS]:
            x, y = cells[inst]
            lines.append(f"    {distance:7.1f} um  {inst} ({level.components[inst]}) at {x:.2f} {y:.2f}")
    return not beyond, (f"{level.name}: reach, {len(cells):,} logic cells within {reach:g} um of a whole cluster "
                        f"({len(beyond):,} beyond, farthest {distances[farthest]:.1f} um)")


def check_clusters(level, problems):
    whole = 0
    for number, cells in level.clusters.items():
        for kind in sorted(set(level.spares) - set(cells)):
            problems.append(f"spare_c{number}: no {kind}")
        for kind, inst in sorted(cells.items()):
            listed = level.spares.get(kind)
            status = level.places.get(inst, ("UNPLACED",))[0]
            if listed is None:
                problems.append(f"{inst}: {kind} is no kind of the cluster list")
            elif level.components[inst] != listed:
                problems.append(f"{inst} is {level.components[inst]}, the cluster list gives {listed}")
            if status != "FIXED":
                problems.append(f"{inst} is {status}, not FIXED")
        whole += level.whole(number)
    if not level.clusters:
        problems.append("no spare cluster in the layout")
    return (not problems, f"{level.name}: {len(level.clusters)} clusters, {whole} whole with their "
                          f"{len(level.spares)} cells, every spare FIXED")


def spare_role(level, kind):
    function = family(level.spares.get(kind, ""))
    if function.startswith("SDF"):
        return "flop"
    if function.startswith("ICG"):
        return "gate"
    if function.startswith("TIE"):
        return "tie"
    return "logic"


def check_ties(level, problems):
    tied = 0
    largest = 0
    for number, cells in level.clusters.items():
        high, low, gclk = (f"spare_c{number}_{suffix}" for suffix in ("high", "low", "gclk"))
        for net_name, kind, pin in ((high, "tiehi", "H"), (low, "tielo", "L")):
            driver = level.driver.get(net_name)
            if driver != (cells.get(kind), pin):
                problems.append(f"{net_name} is driven by {' '.join(driver) if driver else 'nothing'}, not by "
                                f"spare_c{number}_{kind} {pin}")
            loads = level.loads.get(net_name, [])
            largest = max(largest, len(loads))
            if len(loads) > TIE_FANOUT:
                problems.append(f"{net_name} has {len(loads)} loads, more than {TIE_FANOUT}")
            strangers = [inst for inst, _ in loads if inst not in cells.values()]
            if strangers:
                problems.append(f"{net_name} also reaches {', '.join(strangers[:3])}, outside its cluster")
        for kind, inst in sorted(cells.items()):
            role = spare_role(level, kind)
            for pin in sorted(level.macros[level.components[inst]]["inputs"]):
                net_name = level.pin_net.get((inst, pin))
                if role == "flop" and pin == "CLK":
                    wanted = (gclk,)
                elif role == "gate" and pin == "CLK":
                    continue
                elif role in ("flop", "gate"):
                    wanted = (low,)
                else:
                    wanted = (high, low)
                if net_name not in wanted:
                    problems.append(f"{inst} {pin} is on {net_name or 'no net'}, not on {' or '.join(wanted)}")
                elif pin != "CLK":
                    tied += 1
        flops = sorted((inst, "CLK") for kind, inst in cells.items() if spare_role(level, kind) == "flop")
        if gclk in level.nets and sorted(level.loads.get(gclk, [])) != flops:
            problems.append(f"{gclk} clocks {len(level.loads.get(gclk, []))} pins, not exactly the cluster's flops")
    return (not problems, f"{level.name}: {tied:,} spare inputs on their cluster's high or low net, at most "
                          f"{TIE_FANOUT} loads a tie net (largest {largest})")


def check_outputs(level, problems):
    connected = 0
    for cells in level.clusters.values():
        allowed = {(cells.get("tiehi"), "H"), (cells.get("tielo"), "L")}
        for kind, inst in cells.items():
            for pin in sorted(level.macros[level.components[inst]]["outputs"]):
                net_name = level.pin_net.get((inst, pin))
                if spare_role(level, kind) == "gate" and pin == "GCLK":
                    allowed.add((inst, pin))
                if net_name is not None and (inst, pin) not in allowed:
                    connected += 1
                    problems.append(f"{inst} {pin} drives {net_name}")
    return not problems, f"{level.name}: spare outputs open but the tie outputs and GCLK ({connected} connected)"


def check_threshold(level, problems):
    spares = [inst for cells in level.clusters.values() for inst in cells.values()]
    for inst in spares:
        if level.components[inst].endswith("_SL"):
            problems.append(f"{inst} is {level.components[inst]}")
    return not problems, f"{level.name}: {len(spares):,} spare cells, {len(problems)} SLVT"


def read_chain_flops(path):
    if not os.path.isfile(path):
        fail(f"missing scan chain record {path}")
    with open(path) as record:
        return {line.strip() for line in record if line.strip() and not line.startswith(("#", "chain "))}


def check_scan(level, chained, problems):
    flops = 0
    for number, cells in level.clusters.items():
        low = f"spare_c{number}_low"
        for kind, inst in sorted(cells.items()):
            if spare_role(level, kind) != "flop":
                continue
            flops += 1
            for pin in ("SI", "SE"):
                if level.pin_net.get((inst, pin)) != low:
                    problems.append(f"{inst} {pin} is on {level.pin_net.get((inst, pin)) or 'no net'}, not on {low}")
            if (inst, "QN") in level.pin_net:
                problems.append(f"{inst} QN drives {level.pin_net[(inst, 'QN')]}")
            if chained is not None and inst in chained:
                problems.append(f"{inst} is in the scan chain record")
    where = "the scan chain record" if chained is not None else "no record given"
    return (not problems, f"{level.name}: {flops} spare flops out of scan, SI and SE low, QN open, "
                          f"none in {where}")


def check_gates(level, problems, lines):
    gates = 0
    depths = Counter()
    for cells in level.clusters.values():
        for kind, inst in sorted(cells.items()):
            if spare_role(level, kind) != "gate":
                continue
            gates += 1
            net_name = level.pin_net.get((inst, "CLK"))
            driver = level.driver.get(net_name, ("", ""))[0]
            if net_name is None:
                problems.append(f"{inst} CLK is open")
            elif level.classes.get(driver) != "clock_tree":
                problems.append(f"{inst} CLK is on {net_name}, whose driver {driver or 'none'} is no clock tree cell")
            else:
                chain, reason = level.trace_clock(net_name)
                if reason:
                    problems.append(f"{inst} CLK on {net_name}: {reason}")
                else:
                    depths[len(chain)] += 1
    if depths:
        lines.append("  clock cells from the port to the spare gates: "
                     + ", ".join(f"{depth} ({count} gates)" for depth, count in sorted(depths.items())))
    return (not problems, f"{level.name}: {gates} spare gates clocked from leaf nets of {level.clock}")


def check_level(level, reach, chained):
    lines = []
    results = []
    unclassified = level.problems
    for problem in unclassified[:5]:
        lines.append(f"  {problem}")
    results.append((not unclassified, f"{level.name}: {len(unclassified)} cells fit no class or differ from synthesis"))
    results.append(check_reach(level, reach, lines))
    for check in (check_ties, check_outputs, check_clusters, check_threshold):
        problems = []
        results.append(check(level, problems))
        lines += [f"  {problem}" for problem in problems[:10]]
    problems = []
    results.append(check_scan(level, chained, problems))
    lines += [f"  {problem}" for problem in problems[:10]]
    problems = []
    results.append(check_gates(level, problems, lines))
    lines += [f"  {problem}" for problem in problems[:10]]
    return lines, results


def flat_view(top, partition, master, reach):
    """Both levels in the die's coordinates, each cell against the clusters of its own layout."""
    lines = [f"flat: {top.name} with every {master} opened"]
    results = []
    size = top.macros[master]["size"]
    x0, y0, x1, y1 = partition.die
    if abs(x1 - x0 - size[0]) > 0.001 or abs(y1 - y0 - size[1]) > 0.001:
        fail(f"{partition.path}: die {x1 - x0} x {y1 - y0} um, the LEF of {master} is {size[0]} x {size[1]} um")
    copies = sorted(inst for inst, name in top.components.items() if name == master)
    if not copies:
        fail(f"{top.path} places no {master}")

    inner_cells, _ = partition.logic_cells()
    inner_centres = [partition.cluster_centre(number) for number in partition.clusters if partition.whole(number)]
    groups = [("", top.logic_cells()[0], [top.cluster_centre(n) for n in top.clusters if top.whole(n)])]
    for copy in copies:
        _, x, y, orient = top.places[copy]

        def moved(point):
            return transform((point[0] - x0, point[1] - y0), (x, y), size, orient)
        groups.append((copy + "/", {inst: moved(point) for inst, point in inner_cells.items()},
                       [moved(point) for point in inner_centres]))

    measured = 0
    beyond = []
    farthest = (0.0, "")
    for prefix, cells, centres in groups:
        for inst, (px, py) in cells.items():
            distance = min((abs(px - cx) + abs(py - cy) for cx, cy in centres), default=float("inf"))
            measured += 1
            farthest = max(farthest, (distance, prefix + inst))
            if distance > reach:
                beyond.append((distance, prefix + inst))
    clusters = sum(top.whole(n) for n in top.clusters) + len(copies) * len(inner_centres)
    spares = sum(len(cells) for cells in top.clusters.values()) \
        + len(copies) * sum(len(cells) for cells in partition.clusters.values())
    slvt = sum(top.components[i].endswith("_SL") for cells in top.clusters.values() for i in cells.values()) \
        + len(copies) * sum(partition.components[i].endswith("_SL")
                            for cells in partition.clusters.values() for i in cells.values())
    lines.append(f"  {clusters} whole clusters and {spares:,} spare cells flat, {slvt} SLVT")
    lines.append(f"  {measured:,} logic cells measured, farthest {farthest[0]:.1f} um ({farthest[1]})")
    for distance, inst in sorted(beyond, reverse=True)[:SHOWN_PER_CLASS]:
        lines.append(f"    {distance:7.1f} um  {inst}")
    results.append((not beyond and measured > 0,
                    f"flat: reach, {measured:,} logic cells within {reach:g} um of a whole cluster of their own "
                    f"level ({len(beyond):,} beyond)"))
    results.append((not slvt, f"flat: {spares:,} spare cells, {slvt} SLVT"))

    # a partition's spare gates reach the top's clock port through the partition's clock pin
    problems = []
    for copy in copies:
        net_name = top.pin_net.get((copy, partition.clock))
        if net_name is None:
            problems.append(f"{copy} {partition.clock} is open")
            continue
        chain, reason = top.trace_clock(net_name)
        if reason:
            problems.append(f"{copy} {partition.clock} on {net_name}: {reason}")
        else:
            lines.append(f"  {copy} {partition.clock} on {net_name}, {len(chain)} clock cells from the top's port")
    lines += [f"  {problem}" for problem in problems]
    gates = sum(spare_role(partition, kind) == "gate" for cells in partition.clusters.values() for kind in cells)
    results.append((not problems and gates > 0,
                    f"flat: {len(copies) * gates} spare gates of the {master} copies clocked from the top's "
                    f"{top.clock} port"))
    return lines, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the layout started from")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--spare-cluster", required=True)
    parser.add_argument("--scan-chains", help="scan chain record of the layout")
    parser.add_argument("--partition", nargs=3, metavar=("MASTER", "DEF", "NETLIST"),
                        help="layout of a partition that the level places, for the flat view")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--reach", type=float, default=25.0, help="um, Manhattan")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    results = []
    try:
        macros = read_lefs(arguments.lef)
        spares = read_spare_cluster(arguments.spare_cluster)
        chained = read_chain_flops(arguments.scan_chains) if arguments.scan_chains else None
        level = Level(arguments.level, arguments.def_file, arguments.netlist, macros, spares, arguments.clock)
        lines.append(f"{arguments.level}  {shown(arguments.def_file)}")
        text, found = check_level(level, arguments.reach, chained)
        lines += text
        results += found
        if arguments.partition:
            master, path, netlist = arguments.partition
            partition = Level(master, path, netlist, macros, spares, arguments.clock)
            text, found = flat_view(level, partition, master, arguments.reach)
            lines += text
            results += found
    except (InputError, ValueError, OSError) as error:
        results.append((False, f"{arguments.level}: cannot be checked: {error}"))

    lines += [("PASS " if passed else "FAIL ") + text for passed, text in results]
    failed = sum(1 for passed, _ in results if not passed)
    lines.append(f"{len(results) - failed} passed, {failed} failed")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

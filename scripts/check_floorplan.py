#!/usr/bin/env python3
"""Hold a layout and its flow settings to the floorplan and scan targets of the plan.

The partition is checked on its placed layout, where the chains of the first stitching stand, and on its final
layout, where the chains stitched again by clock leaf stand. The top is checked on its final layout. The scan items
trace every chain in the layout's own connections, from each scan output back through buffers, inverters and
scan flops to a scan input, and every chain flop's clock back through the tree and the clock gates to a clock
port. The partition's starting utilization is a placement target and is held on the placed layout only; the final
layout's is held by the utilization check of the layout checks.
"""

import argparse
import glob
import os
import re
import sys
import textwrap

from cell_classes import SPARE, InputError, family, read_def, read_lefs, read_spare_cluster

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

PARTITION_UTILIZATION = 54.0
UTILIZATION_WINDOW = 4.0
MACRO_HALO_UM = 2.0
FLOW_CONTROL_PINS = ("req_valid", "req_stall", "rsp_valid", "rsp_pop")
ARM_HEIGHT_UM = (80.0, 100.0)
CHANNEL_MAX_UM = 12.0
DIE_RATIO = (1.25, 1.35)
PARTITION_ORIENTATIONS = {"u_partition0": "N", "u_partition1": "FN", "u_partition2": "FS", "u_partition3": "S"}
ROUTING_LAYER = {"bank_partition": "M6", "operand_store": "M7"}

# plan, section Scan and clock gating: 40 chains with no chain mixing clocks, top chains 0 to 7 with chain 7 on
# cfg_clk and exempt from balance, partition p on chains 8 + 8p to 15 + 8p, every other chain within 10% of the mean
# length of its own level
PARTITION_CHAIN_CLOCKS = ["core_clk"] * 8
TOP_CHAIN_CLOCKS = ["core_clk"] * 7 + ["cfg_clk"]
BALANCE_EXEMPT = {"bank_partition": set(), "operand_store": {7}}
BALANCE_PCT = 10.0
PARTITIONS = 4


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            elif entry.strip():
                unplaced = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if unplaced:
                    self.components[unplaced.group(1)] = (unplaced.group(2), "UNPLACED", 0.0, 0.0, "N")
        self.pins = {}
        self.directions = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name or "+ SPECIAL" in entry:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
            self.directions[name.group(1)] = direction.group(1) if direction else None
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if layer and place:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            else:
                self.pins[name.group(1)] = (None, None, None)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_setting(config, name):
    match = re.search(rf"^export {name}\s*\??=\s*(.+)$", open(config).read(), re.M)
    return match.group(1).strip() if match else None


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failed += 1

    def detail(self, text):
        print(textwrap.fill(text, 116, initial_indent="  ", subsequent_indent="  "))


class Connections:
    """Drivers and pin nets of a layout, read from its DEF connections and the masters' pin directions."""

    def __init__(self, def_file, macros, inputs):
        self.components, nets = read_def(def_file)
        self.inputs = inputs
        self.net_of = {}
        self.ports = {}
        self.drivers = {}
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    self.ports.setdefault(name, []).append(pin)
                elif pin in macros.get(self.components.get(inst), {}).get("outputs", ()):
                    self.drivers.setdefault(name, []).append((inst, pin))
        self.roots = {}

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    def start(self, net):
        return next((port for port in self.ports.get(net, []) if port in self.inputs), None)

    def trace_chain(self, out_port):
        """Scan flops and partition chains from a scan output back to the input port that starts its chain."""
        net = self.net_of.get(("PIN", out_port))
        flops, partitions, seen = [], [], set()
        while True:
            if net is None:
                return None, f"{out_port}: the chain ends at an unconnected pin"
            if net in seen:
                return None, f"{out_port}: the chain runs in a loop at net {net}"
            seen.add(net)
            start = self.start(net)
            if start:
                return {"start": start, "flops": flops[::-1], "partitions": partitions[::-1]}, None
            found, error = self.driver(net)
            if error:
                return None, f"{out_port}: {error}"
            inst, pin = found
            master = self.components[inst]
            bus = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if master.startswith("SDF") and pin == "QN":
                flops.append(inst)
                net = self.net_of.get((inst, "SI"))
            elif family(master) in ("buffer", "inverter") and pin == "Y":
                net = self.net_of.get((inst, "A"))
            elif master == "bank_partition" and bus:
                partitions.append((inst, int(bus.group(1))))
                net = self.net_of.get((inst, f"scan_in[{bus.group(1)}]"))
            else:
                return None, f"{out_port}: a link passes {inst} ({master} {pin}), which is no buffer, inverter or " \
                             f"scan flop"

    def clock_root(self, flop):
        """Clock port and edge of a flop, through buffers, inverters and clock gates, or an error."""
        net = self.net_of.get((flop, "CLK"))
        path, inversions, tail = [], 0, 0
        while True:
            if net is None:
                port, error = None, f"{flop} has an unconnected clock"
                break
            if net in self.roots:
                port, tail, error = self.roots[net]
                break
            path.append((net, inversions))
            port = self.start(net)
            if port:
                error = None
                break
            found, error = self.driver(net)
            if error:
                port, error = None, f"clock tree: {error}"
                break
            inst, pin = found
            master = self.components[inst]
            if master.startswith("ICG") and pin == "GCLK":
                net = self.net_of.get((inst, "CLK"))
            elif family(master) in ("buffer", "inverter") and pin == "Y":
                inversions += family(master) == "inverter"
                net = self.net_of.get((inst, "A"))
            else:
                port, error = None, f"the clock passes {inst} ({master} {pin})"
                break
        # every net on the way keeps its root and its count of inversions to it
        for seen, before in path:
            self.roots[seen] = (port, (inversions - before + tail) % 2, error)
        if port is None:
            return None, error
        # SDFL flops take the falling edge of their clock pin
        falling = (inversions + tail + self.components[flop].startswith("SDFL")) % 2
        return (port, "falling" if falling else "rising"), None


def check_chains(design, connections, level, report):
    clocks = PARTITION_CHAIN_CLOCKS if level == "bank_partition" else TOP_CHAIN_CLOCKS
    expected = len(clocks) + (PARTITIONS * len(PARTITION_CHAIN_CLOCKS) if level == "operand_store" else 0)
    ports = {kind: sorted(int(match.group(1)) for name in design.pins
                          for match in [re.fullmatch(rf"{kind}\[(\d+)\]", name)] if match)
             for kind in ("scan_in", "scan_out")}
    report.item(all(ports[kind] == list(range(expected)) for kind in ports),
                f"scan_in and scan_out ports 0 to {expected - 1} ({len(ports['scan_in'])} and "
                f"{len(ports['scan_out'])} found)")

    chains, broken = {}, []
    for index in ports["scan_out"]:
        chain, error = connections.trace_chain(f"scan_out[{index}]")
        if error:
            broken.append(error)
        elif chain["start"] != f"scan_in[{index}]":
            broken.append(f"scan_out[{index}] is fed from {chain['start']}")
        else:
            chains[index] = chain
    report.item(not broken, f"every chain traced from its scan output back to its own scan input "
                            f"({len(broken)} not{': ' + '; '.join(broken[:3]) if broken else ''})")

    own = {index: chains[index] for index in range(len(clocks)) if index in chains}
    if level == "operand_store":
        through = [index for index, chain in own.items() if chain["partitions"]]
        report.item(not through, f"chains 0 to {len(clocks) - 1} hold the top's own flops and pass no partition "
                                 f"({len(through)} pass one)")
        wrong = []
        for index in range(len(clocks), expected):
            if index not in chains:
                continue
            part, chain = divmod(index - len(clocks), len(PARTITION_CHAIN_CLOCKS))
            if chains[index]["partitions"] != [(f"u_partition{part}", chain)] or chains[index]["flops"]:
                wrong.append(f"{index} passes {chains[index]['partitions']} and {len(chains[index]['flops'])} flops")
        report.item(not wrong, f"chains {len(clocks)} to {expected - 1} each run through chain j of partition p "
                               f"alone, for chain 8 + 8p + j, with no top flop ({len(wrong)} not"
                               f"{': ' + '; '.join(wrong[:3]) if wrong else ''})")

    for index, clock in enumerate(clocks):
        if index not in own:
            continue
        roots = {}
        for flop in own[index]["flops"]:
            root, error = connections.clock_root(flop)
            key = f"the {root[1]} edge of {root[0]}" if root else error
            roots[key] = roots.get(key, 0) + 1
        want = f"the rising edge of {clock}"
        seen = ", ".join(f"{count} on {key}" for key, count in sorted(roots.items(), key=lambda item: -item[1]))
        passed = list(roots) == [want]
        report.item(passed, f"chain {index}: {len(own[index]['flops'])} flops, all on {want}"
                            f"{'' if passed else ' (' + (seen or 'no flop') + ')'}")

    spares = lambda name: SPARE.fullmatch(name) is not None
    scan_flops = {name for name, master in connections.components.items() if master.startswith("SDF")}
    counts = {}
    for chain in own.values():
        for flop in chain["flops"]:
            counts[flop] = counts.get(flop, 0) + 1
    function_flops = {name for name in scan_flops if not spares(name)}
    none = function_flops - set(counts)
    twice = [name for name, count in counts.items() if count > 1]
    spare_on = [name for name in counts if spares(name)]
    report.item(not none and not twice and not spare_on,
                f"every scan flop of the function on one chain: {len(function_flops)} scan flops, {len(none)} on "
                f"none, {len(twice)} on two, {len(spare_on)} spare flops on a chain")
    if none:
        report.detail("on no chain: " + " ".join(sorted(none)[:6]))

    balanced = [index for index in own if index not in BALANCE_EXEMPT[level]]
    if balanced:
        lengths = {index: len(own[index]["flops"]) for index in balanced}
        mean = sum(lengths.values()) / len(lengths)
        worst = max(balanced, key=lambda index: abs(lengths[index] - mean))
        deviation = 100.0 * (lengths[worst] - mean) / mean if mean else float("inf")
        report.item(mean > 0 and abs(deviation) <= BALANCE_PCT,
                    f"chains {' '.join(str(index) for index in balanced)} of {min(lengths.values())} to "
                    f"{max(lengths.values())} flops, mean {mean:.1f}, worst chain {worst} at {deviation:+.1f}% "
                    f"(limit {BALANCE_PCT:.0f}%)")
    else:
        report.item(False, "no balanced chain traced")
    for index in sorted(BALANCE_EXEMPT[level]):
        if index in own:
            report.detail(f"chain {index} on {clocks[index]}: {len(own[index]['flops'])} flops, exempt from balance")


def pin_edge(design, x, y):
    x0, y0, x1, y1 = design.die
    gaps = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    return min(gaps, key=gaps.get)


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_common(design, sizes, config, level, spares, report):
    unplaced = [name for name, value in design.components.items() if value[1] == "UNPLACED"]
    report.item(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    unknown = sorted({value[0] for value in design.components.values() if value[0] not in sizes})
    report.item(not unknown, f"every master has a LEF size ({', '.join(unknown[:5]) or 'none missing'})")

    layer = read_setting(config, "MAX_ROUTING_LAYER")
    report.item(layer == ROUTING_LAYER[level], f"top routing layer {layer} (target {ROUTING_LAYER[level]})")
    high = [name for name, value in design.pins.items() if value[0] and int(value[0][1:]) > int(ROUTING_LAYER[level][1:])]
    report.item(not high, f"no pin above {ROUTING_LAYER[level]} ({len(high)} found)")

    # Spare flops and their gates hold no state of the function, so they stand outside the full-scan count.
    roles = {}
    for name in design.components:
        found = SPARE.fullmatch(name)
        role = family(spares.get(found.group(2), "")) if found else ""
        if role.startswith(("SDF", "ICG")):
            roles[name] = "flop" if role.startswith("SDF") else "gate"
    flops = [name for name, value in design.components.items() if value[0].startswith("DFF") and name not in roles]
    scan = [name for name, value in design.components.items() if value[0].startswith("SDF") and name not in roles]
    report.item(not flops and scan, f"every flop is a scan flop ({len(scan)} scan, {len(flops)} plain)")
    spare_flops = sorted(name for name, role in roles.items() if role == "flop")
    plain = [name for name in spare_flops if not design.components[name][0].startswith("SDF")]
    exceptions = f" ({len(plain)} not: {' '.join(plain[:4])})" if plain else ""
    report.item(not plain, f"{len(spare_flops)} spare flops and {len(roles) - len(spare_flops)} spare clock gates "
                           f"outside the full-scan count, as they hold no state of the function, every spare flop "
                           f"a scan flop{exceptions}")
    if roles:
        report.detail("outside full scan: " + " ".join(sorted(roles)))


def core_area(config):
    x0, y0, x1, y1 = (float(value) for value in read_setting(config, "CORE_AREA").split())
    return x0, y0, x1, y1


def utilization(design, sizes, core):
    x0, y0, x1, y1 = core
    area = 0.0
    for master, *_ in design.components.values():
        width, height, _ = sizes[master]
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            area += width * height
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def check_partition(design, sizes, config, stage, report):
    x0, y0, x1, y1 = design.die
    core = core_area(config)
    core_top = core[3]
    macros = {name: value for name, value in design.components.items() if sizes.get(value[0], ("", "", ""))[2] == "BLOCK"}
    report.item(len(macros) == 8, f"8 bank SRAMs placed ({len(macros)})")

    if stage == "placed":
        used = utilization(design, sizes, core)
        report.item(abs(used - PARTITION_UTILIZATION) <= UTILIZATION_WINDOW,
                    f"utilization {used:.1f}% within {UTILIZATION_WINDOW} points of the {PARTITION_UTILIZATION}% start")

    boxes = []
    for name, (master, status, mx, my, orient) in macros.items():
        width, height, _ = sizes[master]
        boxes.append((mx, my, mx + width, my + height, orient, name))
        report.item(status == "FIXED", f"{name} fixed")
        report.item(abs(my + height - core_top) < 0.5, f"{name} flush with the outer edge (top {my + height:.2f}, core {core_top:.2f})")
    boxes.sort()
    pairs = [boxes[index:index + 2] for index in range(0, len(boxes), 2)]
    for left, right in pairs:
        # the kit's SRAM has its pins on its west edge: N and FS keep them there, FN and S turn them east
        facing = left[4] in ("FN", "S") and right[4] in ("N", "FS")
        report.item(facing, f"pair {left[5]} {left[4]} / {right[5]} {right[4]} has its pins facing a shared channel")
        report.item(right[0] - left[2] >= 2 * MACRO_HALO_UM, f"channel of {right[0] - left[2]:.1f} um inside the pair")

    crowded = 0
    for master, status, cx, cy, orient in design.components.values():
        width, height, kind = sizes[master]
        if kind == "BLOCK" or master.startswith("TAPCELL"):
            continue
        for bx0, by0, bx1, by1, _, _ in boxes:
            if cx + width > bx0 - MACRO_HALO_UM + 0.01 and cx < bx1 + MACRO_HALO_UM - 0.01 \
                    and cy + height > by0 - MACRO_HALO_UM + 0.01 and cy < by1 + MACRO_HALO_UM - 0.01:
                crowded += 1
                break
    report.item(crowded == 0, f"no cell inside the {MACRO_HALO_UM} um keep-out of an SRAM ({crowded} found)")

    signal = {name: value for name, value in design.pins.items()}
    missing = [name for name, value in signal.items() if value[1] is None]
    report.item(not missing, f"every signal pin placed ({len(missing)} unplaced)")
    wrong = [name for name, value in signal.items() if value[1] is not None and pin_edge(design, value[1], value[2]) != "south"]
    report.item(not wrong, f"every signal pin on the south (arm) edge ({len(wrong)} elsewhere"
                           f"{': ' + ' '.join(wrong[:4]) if wrong else ''})")
    placed = sorted(value[1] for value in signal.values() if value[1] is not None)
    for pin in FLOW_CONTROL_PINS:
        x = signal.get(pin, (None, None, None))[1]
        rank = sum(1 for other in placed if other > x) if x is not None else None
        report.item(rank is not None and rank < 16, f"{pin} among the pins nearest the east end (rank {rank} from the east)")
    clock = signal.get("core_clk", (None, None, None))[1]
    report.item(clock is not None and abs(clock - (x0 + x1) / 2) < (x1 - x0) / 6, f"core_clk near the middle of the pin edge (x {clock})")


def check_top(design, sizes, report):
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    report.item(DIE_RATIO[0] <= ratio <= DIE_RATIO[1], f"die ratio {ratio:.3f} (target 1.3)")
    parts = {name: value for name, value in design.components.items() if value[0] == "bank_partition"}
    report.item(len(parts) == 4, f"four partitions placed ({len(parts)})")
    boxes = {}
    for name, orient in PARTITION_ORIENTATIONS.items():
        if name not in parts:
            report.item(False, f"{name} missing")
            continue
        master, status, px, py, placed_orient = parts[name]
        width, height, _ = sizes[master]
        boxes[name] = (px, py, px + width, py + height)
        report.item(placed_orient == orient, f"{name} orientation {placed_orient} (target {orient})")
    if len(boxes) == 4:
        channels = (boxes["u_partition1"][0] - boxes["u_partition0"][2],
                    boxes["u_partition3"][0] - boxes["u_partition2"][2])
        report.item(all(0.0 < channel <= CHANNEL_MAX_UM for channel in channels),
                    f"vertical channel {channels[0]:.2f} um north and {channels[1]:.2f} um south of the arm "
                    f"(at most {CHANNEL_MAX_UM})")
        arm = (boxes["u_partition0"][1], boxes["u_partition2"][3])
        height = arm[0] - arm[1]
        report.item(ARM_HEIGHT_UM[0] <= height <= ARM_HEIGHT_UM[1], f"arm height {height:.1f} um (plan about 90)")
        channel_span = (boxes["u_partition0"][2], boxes["u_partition1"][0])
        sides = {"req": "west", "rsp": "west", "pt_in": "south", "pt_out": "north", "cfg": "east",
                 "scan": "east", "core_clk": "east", "cfg_clk": "east", "core_rst_n": "east", "cfg_rst_n": "east"}
        wrong = []
        for name, (layer, px, py) in sorted(design.pins.items()):
            if px is None:
                wrong.append(f"{name} unplaced")
                continue
            key = next((prefix for prefix in sorted(sides, key=len, reverse=True) if name.startswith(prefix)), None)
            if key is None:
                wrong.append(f"{name} has no side in the plan")
                continue
            edge = pin_edge(design, px, py)
            if edge != sides[key]:
                wrong.append(f"{name} on the {edge} edge (target {sides[key]})")
            elif key in ("req", "rsp") and not (arm[1] <= py <= arm[0]):
                wrong.append(f"{name} outside the arm's span (y {py:.2f})")
            elif key in ("pt_in", "pt_out") and not (channel_span[0] <= px <= channel_span[1]):
                wrong.append(f"{name} outside the vertical channel (x {px:.2f})")
        report.item(not wrong, f"every pin on its side: {len(design.pins)} pins, {len(wrong)} not"
                               f"{': ' + '; '.join(wrong[:3]) if wrong else ''}")
    descriptors = [name for name, value in design.components.items() if value[0] == "fakeram7_64x28"]
    report.item(len(descriptors) == 2, f"two descriptor SRAMs ({len(descriptors)})")
    for name in descriptors:
        dx = design.components[name][2]
        report.item(dx < (x0 + x1) / 4, f"{name} at the west end of the arm (x {dx:.1f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(ROUTING_LAYER))
    parser.add_argument("stage", choices=["placed", "final"])
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spare-cluster", required=True)
    arguments = parser.parse_args()

    if arguments.level == "operand_store" and arguments.stage != "final":
        print("FAIL the top is checked on its final layout")
        return 1
    for path in [arguments.def_file, arguments.config, arguments.spare_cluster, *arguments.lef]:
        if not os.path.exists(path):
            print(f"FAIL missing input {path}")
            return 1
    lefs = sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_*.lef")) +
                  glob.glob(os.path.join(PLATFORM_LEF, "fakeram*.lef"))) + arguments.lef
    try:
        sizes = read_sizes(lefs)
        macros = read_lefs(lefs)
        design = Def(arguments.def_file)
        spares = read_spare_cluster(arguments.spare_cluster)
        inputs = {name for name, direction in design.directions.items() if direction == "INPUT"}
        connections = Connections(arguments.def_file, macros, inputs)
    except (AttributeError, ValueError, InputError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    print(f"{arguments.level}, {arguments.stage} layout {arguments.def_file}")
    report = Report()
    check_common(design, sizes, arguments.config, arguments.level, spares, report)
    if arguments.level == "bank_partition":
        check_partition(design, sizes, arguments.config, arguments.stage, report)
    else:
        check_top(design, sizes, report)
    check_chains(design, connections, arguments.level, report)
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

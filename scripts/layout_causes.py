#!/usr/bin/env python3
"""Layout buffers and workload power of a level, by cause."""

import argparse
import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict

from cell_classes import (CLOCK_TREE, FLOP, HOLD, PORT_BUFFER, REPAIR_DESIGN, REPAIR_TIMING, InputError, family,
                          read_def, read_lefs, shown)

# cells that the layout flow adds on a net, which the traces below look through
FLOW_REPEATER = re.compile(HOLD.pattern + "|" + REPAIR_TIMING.pattern + "|" + REPAIR_DESIGN.pattern + "|"
                           + PORT_BUFFER.pattern)
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
PORT_NAME = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PORT_PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

HOLD_CLASSES = [
    ("scan", "scan shift, flop or scan_in to SI"),
    ("scan_enable", "scan enable tree"),
    ("input", "input ports to registers"),
    ("sram", "SRAM pins"),
    ("partition_in", "top paths into partition pins"),
    ("partition_out", "partition pins to top registers"),
    ("register", "register to register"),
    ("logic", "logic to register"),
    ("output", "registers to output ports"),
]
SETUP_CLASSES = {
    "bank_partition": [
        ("input", "input pins to the queue"),
        ("to_sram", "queue to SRAM"),
        ("from_sram", "SRAM to the output FIFO"),
        ("to_output", "output FIFO to output pins"),
        ("other", "other, register to register"),
    ],
    "operand_store": [
        ("request", "request fan-out on the arm"),
        ("read_data", "read data return"),
        ("pass", "pass-through channel"),
        ("other", "other"),
    ],
}
POWER_GROUPS = [
    ("clock_tree", "clock buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("register", "registers"),
    ("logic", "logic"),
    ("hold", "hold buffers"),
    ("repair_timing", "setup repair buffers"),
    ("repair_design", "slew and load repair buffers"),
    ("port", "port buffers"),
    ("sram", "SRAMs, Liberty"),
]


def placement(path):
    """Location of every placed component and signal port in um; the DEF reader of cell_classes keeps neither."""
    places = {}
    units = None
    section = None
    port = None
    with open(path) as layout:
        for line in layout:
            found = DEF_UNITS.match(line)
            if found:
                units = int(found.group(1))
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith(("END PINS", "END COMPONENTS")):
                section = None
            elif line.startswith(("NETS", "SPECIALNETS")):
                break
            elif section == "COMPONENTS":
                found = PLACED.match(line)
                if found:
                    places[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
            elif section == "PINS":
                found = PORT_NAME.match(line)
                if found:
                    port = found.group(1).replace("\\", "")
                found = PORT_PLACED.search(line)
                if found and port:
                    places[("PIN", port)] = (int(found.group(1)), int(found.group(2)))
    if not units:
        raise InputError(f"{path}: no UNITS line")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


class Layout:
    def __init__(self, def_path, lef_paths):
        self.macros = read_lefs(lef_paths)
        self.components, self.nets = read_def(def_path)
        self.places = placement(def_path)
        unknown = sorted({master for master in self.components.values() if master not in self.macros})
        if unknown:
            raise InputError(f"no LEF for {len(unknown)} masters: {' '.join(unknown[:6])}")
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_nets = defaultdict(dict)
        for name, net in self.nets.items():
            ports = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    ports.append(pin)
                elif inst not in self.components:
                    raise InputError(f"net {name} connects {inst}, which is no component")
                elif pin in self.macros[self.components[inst]]["outputs"]:
                    if name in self.driver:
                        raise InputError(f"net {name} has two drivers")
                    self.driver[name] = (inst, pin)
                else:
                    self.input_nets[inst][pin] = name
                    self.loads[name].append((inst, pin))
            for port in ports:
                if name in self.driver:
                    self.loads[name].append(("PIN", port))
                else:
                    self.driver[name] = ("PIN", port)
        self.driven_net = {driver: net for net, driver in self.driver.items()}
        self.outputs = defaultdict(list)
        for net, (inst, _) in self.driver.items():
            self.outputs[inst].append(net)

    def master(self, inst):
        return self.components.get(inst, "")

    def flow_repeater(self, inst):
        return (inst != "PIN" and FLOW_REPEATER.fullmatch(inst) is not None
                and family(self.master(inst)) in ("buffer", "inverter"))

    def source(self, net, through):
        """The first driver behind a net that is not one of the repeaters that 'through' accepts."""
        seen = set()
        while net in self.driver:
            inst, pin = self.driver[net]
            if inst == "PIN" or not through(inst) or inst in seen:
                return inst, pin
            seen.add(inst)
            inputs = list(self.input_nets[inst].values())
            if len(inputs) != 1:
                raise InputError(f"repeater {inst} has {len(inputs)} inputs")
            net = inputs[0]
        raise InputError(f"net {net} has no driver")

    def sinks(self, net, through, cells=None):
        """Loads reached from a net, looking through the repeaters that 'through' accepts, which go into cells."""
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            for inst, pin in self.loads[net]:
                if inst != "PIN" and through(inst):
                    if inst in seen:
                        continue
                    seen.add(inst)
                    if cells is not None:
                        cells.append(inst)
                    nets += self.repeater_outputs(inst)
                else:
                    found.append((inst, pin))
        return found

    def repeater_outputs(self, inst):
        return self.outputs[inst]

    def kind(self, inst, pin, as_source):
        """What a driver or load is: a port, a register's pin, an SRAM, a partition, a clock gate or logic."""
        if inst == "PIN":
            return "port"
        master = self.master(inst)
        if master.startswith("fakeram"):
            return "sram"
        if master == "bank_partition":
            return "scan_in" if pin.startswith("scan_in") and not as_source else "partition"
        if master.startswith("ICG"):
            return "clock_gate"
        if FLOP.match(master):
            if as_source:
                return "register"
            return {"SI": "scan_in", "D": "data", "SE": "scan_enable"}.get(pin, "register_other")
        if master.startswith("TIE"):
            return "tie"
        return "logic"


def hold_class(starts, ends):
    """Class of a hold chain from what drives it and the loads at its end, in this order of precedence."""
    if "scan_enable" in starts:
        return "scan_enable"
    if "scan_in" in ends:
        return "scan"
    if "sram" in starts or "sram" in ends:
        return "sram"
    if "partition" in ends:
        return "partition_in"
    if "partition" in starts:
        return "partition_out"
    if "port" in starts:
        return "input"
    if "port" in ends:
        return "output"
    if ends <= {"data", "logic", "clock_gate", "scan_enable", "register_other"}:
        if "register" in starts:
            return "register"
        if starts <= {"logic", "tie", "clock_gate"}:
            return "logic"
    return None


def hold_chains(layout):
    """Hold cells grouped into chains, each from the net that feeds its first cell to its loads."""
    def is_hold(inst):
        return inst != "PIN" and HOLD.fullmatch(inst) is not None

    chains = []
    problems = []
    holds = sorted(inst for inst in layout.components if is_hold(inst))
    for inst in holds:
        if family(layout.master(inst)) not in ("buffer", "inverter"):
            raise InputError(f"hold cell {inst} is a {layout.master(inst)}, no buffer")
    for head in holds:
        inputs = list(layout.input_nets[head].items())
        if len(inputs) != 1:
            raise InputError(f"hold cell {head} has {len(inputs)} connected inputs")
        pin, net = inputs[0]
        if net in layout.driver and is_hold(layout.driver[net][0]):
            continue
        cells = [head]
        ends = layout.sinks(layout.repeater_outputs(head)[0], is_hold, cells)
        start = layout.source(net, layout.flow_repeater)
        finals = []
        for end in ends:
            if layout.flow_repeater(end[0]):
                finals += layout.sinks(layout.repeater_outputs(end[0])[0], layout.flow_repeater)
            else:
                finals.append(end)
        starts = {"scan_enable" if start == ("PIN", "scan_en") else layout.kind(*start, True)}
        end_kinds = {layout.kind(inst, end_pin, False) for inst, end_pin in finals}
        label = hold_class(starts, end_kinds)
        if label is None:
            problems.append(f"hold chain at {head} from {start[0]}/{start[1]} ({'/'.join(sorted(starts))}) to "
                            f"{'/'.join(sorted(end_kinds))} fits no class")
            continue
        scan_port = start[0] == "PIN" and start[1].startswith(("scan_in", "scan_en"))
        chains.append({"head": f"{head}/{pin}", "cells": cells, "class": label, "start": start,
                       "ends": sorted(set(finals)), "mode": "shift" if label == "scan" or scan_port else "func"})
    counted = sum(len(chain["cells"]) for chain in chains)
    if not problems and counted != len(holds):
        raise InputError(f"{len(holds)} hold cells, but the chains hold {counted} (a loop or a shared cell?)")
    return chains, problems, len(holds)


def setup_groups(layout):
    """Setup repair buffers grouped by the driver whose net they repair, with the span of that net's loads."""
    def is_setup(inst):
        return inst != "PIN" and REPAIR_TIMING.fullmatch(inst) is not None

    roots = defaultdict(list)
    for inst in layout.components:
        if not is_setup(inst):
            continue
        if family(layout.master(inst)) not in ("buffer", "inverter"):
            raise InputError(f"setup repair cell {inst} is a {layout.master(inst)}, no buffer or inverter")
        net = next(iter(layout.input_nets[inst].values()), None)
        if net is None:
            raise InputError(f"setup repair cell {inst} has no connected input")
        roots[layout.source(net, layout.flow_repeater)].append(inst)

    groups = []
    for (inst, pin), cells in sorted(roots.items()):
        finals = layout.sinks(layout.driven_net[(inst, pin)], layout.flow_repeater)
        ends = [(name, end_pin) if name == "PIN" else name for name, end_pin in finals + [(inst, pin)]]
        points = [layout.places[end] for end in ends if end in layout.places]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        span = (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0.0
        groups.append({"source": pin if inst == "PIN" else f"{inst}/{pin}", "cells": cells, "sinks": len(finals),
                       "span": span})
    return groups


def timer_name(name):
    """A name as a pattern of the timer, which reads brackets as a character class."""
    return name.replace("[", "\\[").replace("]", "\\]")


def point_kind(layout, name):
    if "/" not in name:
        return "port", name
    inst, pin = name.rsplit("/", 1)
    master = layout.master(inst)
    if not master:
        raise InputError(f"timing names {name}, whose instance is not in the layout")
    if master.startswith("fakeram"):
        return "sram", pin
    if master == "bank_partition":
        return "partition", pin
    if FLOP.match(master):
        return "register", inst
    return "logic", inst


def setup_class(layout, level, start, launch, end):
    """Where a repaired net sits, from the worst setup path through its driver."""
    start_kind, _ = point_kind(layout, start)
    launch_kind, launch_pin = point_kind(layout, launch)
    end_kind, end_pin = point_kind(layout, end)
    if level == "bank_partition":
        if start_kind == "port":
            return "input"
        if end_kind == "sram":
            return "to_sram"
        if start_kind == "sram":
            return "from_sram"
        if end_kind == "port":
            return "to_output"
        return "other"
    if end_kind == "partition" and end_pin.startswith("req_"):
        return "request"
    start_pin = point_kind(layout, start)[1]
    if (start_kind, start_pin.split("[")[0]) == ("partition", "rsp_rdata") or (
            launch_kind, launch_pin.split("[")[0]) == ("partition", "rsp_rdata"):
        return "read_data"
    if any(name.startswith(("u_pass_through", "pt_")) for name in (start, end)):
        return "pass"
    return "other"


def read_setup_timing(path):
    if not os.path.isfile(path):
        raise InputError(f"missing timing table {path}")
    rows = {}
    with open(path) as table:
        if table.readline().split("\t")[:2] != ["root", "slack_ps"]:
            raise InputError(f"{path}: not a table of repaired nets")
        for line in table:
            root, slack, start, launch, end = line.rstrip("\n").replace("\\", "").split("\t")
            rows[root] = None if slack == "-" else (float(slack), start, launch, end)
    return rows


def read_timing(path):
    if not os.path.isfile(path):
        raise InputError(f"missing timing table {path}")
    rows = {}
    with open(path) as table:
        heading = table.readline().split("\t")
        if heading[:2] != ["head", "mode"]:
            raise InputError(f"{path}: not a table of hold chains")
        for line in table:
            head, mode, slack, added, start, end = line.rstrip("\n").split("\t")
            rows[head] = (mode, None if slack == "-" else float(slack), float(added or 0), start, end)
    return rows


def hold_report(level, layout, def_path, timing_paths, out_chains, margin):
    chains, problems, total = hold_chains(layout)
    lines = [f"hold cells of {level} by the kind of path they sit on (written by scripts/layout_causes.py)",
             f"layout {shown(def_path)}: {total:,} hold cells in {len(chains):,} chains"]
    if problems:
        return lines + [f"  {problem}" for problem in problems[:20]], False

    if out_chains:
        with open(out_chains, "w") as table:
            table.write("head\tmode\tclass\tcells\n")
            for chain in chains:
                table.write(f"{chain['head']}\t{chain['mode']}\t{chain['class']}\t{' '.join(chain['cells'])}\n")

    timing = {}
    for path in timing_paths:
        timing.update(read_timing(path))
    missing = [chain["head"] for chain in chains if timing_paths and chain["head"] not in timing]
    if missing:
        lines.append(f"  {len(missing)} chains have no timing row, for example {missing[0]}")
        return lines, False

    masters = defaultdict(Counter)
    lines.append("")
    heading = f"{'class':<38}{'cells':>7}{'chains':>8}{'ends':>7}{'single':>8}"
    if timing_paths:
        heading += (f"{'worst':>8}{'median':>8}{'delay':>7}{'w/o worst':>10}{'w/o median':>11}{'w/o < 0':>9}"
                    f"{f'w/o < {margin:g}':>10}")
    lines.append(heading)
    failed = False
    untimed = []
    for key, title in HOLD_CLASSES:
        members = [chain for chain in chains if chain["class"] == key]
        if not members:
            continue
        cells = sum(len(chain["cells"]) for chain in members)
        ends = len({end for chain in members for end in chain["ends"]})
        single = sum(1 for chain in members if len(chain["cells"]) == 1)
        for chain in members:
            for cell in chain["cells"]:
                masters[key][layout.master(cell).replace("_ASAP7_75t", "")] += 1
        row = f"{title:<38}{cells:>7,}{len(members):>8,}{ends:>7,}{single:>8,}"
        if timing_paths:
            rows = [timing[chain["head"]] for chain in members]
            timed = [row_ for row_ in rows if row_[1] is not None]
            if len(timed) != len(rows):
                untimed.append(f"  {title}: {len(rows) - len(timed)} chains have no constrained hold path")
            if not timed:
                lines.append(row)
                continue
            slacks = [slack for _, slack, _, _, _ in timed]
            delays = [added for _, _, added, _, _ in timed]
            without = [slack - added for _, slack, added, _, _ in timed]
            row += (f"{min(slacks):>8.1f}{statistics.median(slacks):>8.1f}{statistics.mean(delays):>7.1f}"
                    f"{min(without):>10.1f}{statistics.median(without):>11.1f}"
                    f"{sum(1 for value in without if value < 0):>9,}{sum(1 for value in without if value < margin):>10,}")
        lines.append(row)
    lines.append(f"{'all':<38}{total:>7,}{len(chains):>8,}"
                 f"{len({end for chain in chains for end in chain['ends']}):>7,}"
                 f"{sum(1 for chain in chains if len(chain['cells']) == 1):>8,}")
    lines += untimed
    if timing_paths:
        lines += ["slacks at FF in ps, of the worst hold path through each chain (scan chains in shift, the others in",
                  "func); delay: the chain's own, from its first input to its last output, mean of the class; w/o:",
                  "slack less that delay; the last two columns count chains that would miss 0 and the repair margin"]
    lines.append("")
    lines.append("main masters by class")
    for key, title in HOLD_CLASSES:
        if masters[key]:
            lines.append(f"  {title}: " + ", ".join(f"{master} {count:,}"
                                                    for master, count in masters[key].most_common(4)))
    lines += scan_links(layout, chains)
    if timing_paths:
        lines.append("")
        lines.append("worst path of each chain at FF, start kinds by class")
        for key, title in HOLD_CLASSES:
            starts = Counter(start_kind(timing[chain["head"]][3]) for chain in chains
                             if chain["class"] == key and timing[chain["head"]][1] is not None)
            if starts:
                lines.append(f"  {title}: " + ", ".join(f"{kind} {count:,}" for kind, count in starts.most_common()))
    return lines, not failed


def scan_links(layout, chains):
    """Flop-to-flop scan links by whether both flops hang on one clock leaf, and how many of them have hold cells."""
    held = {end for chain in chains if chain["class"] == "scan" for end in chain["ends"]}
    links = Counter()
    for inst, pins in layout.input_nets.items():
        if "SI" not in pins or not FLOP.match(layout.master(inst)):
            continue
        source, _ = layout.source(pins["SI"], layout.flow_repeater)
        if source == "PIN" or not FLOP.match(layout.master(source)):
            continue
        leaves = [layout.driver.get(layout.input_nets[flop].get("CLK"), (None, None))[0] for flop in (source, inst)]
        if None in leaves:
            raise InputError(f"scan link {source} to {inst} has a flop without a clock driver")
        links[(leaves[0] == leaves[1], (inst, "SI") in held)] += 1
    lines = ["", "scan links from flop to flop (the partitions' chains at the top are inside them)",
             f"{'clock leaves':<38}{'links':>7}{'with hold cells':>17}"]
    for same, title in ((True, "both flops on one leaf"), (False, "flops on different leaves")):
        total = links[(same, True)] + links[(same, False)]
        lines.append(f"{title:<38}{total:>7,}{links[(same, True)]:>17,}")
    return lines


def start_kind(start):
    if "/" not in start:
        return "port " + re.sub(r"\[\d+\]$", "", start)
    if start.startswith("u_partition"):
        return "partition register"
    return "register"


def setup_report(level, layout, groups_path, timing_path):
    groups = setup_groups(layout)
    total = sum(len(group["cells"]) for group in groups)
    lines = ["", f"setup repair buffers of {level} by the net they repair: {total:,} cells on {len(groups):,} nets"]
    if groups_path:
        with open(groups_path, "w") as table:
            table.write("root\tcells\n")
            for group in groups:
                table.write(f"{timer_name(group['source'])}\t{len(group['cells'])}\n")
    if not timing_path:
        return lines, True

    timing = read_setup_timing(timing_path)
    untimed = [group for group in groups if timing.get(group["source"]) is None]
    if len(untimed) == len(groups):
        return lines + [f"  none of the nets has a timing row in {shown(timing_path)}"], False
    others = Counter()
    for group in groups:
        row = timing.get(group["source"])
        if group["source"] == "scan_en":
            group["class"] = "scan_enable"
            group["slack"] = None
            continue
        if row is None:
            group["class"] = None
            group["slack"] = None
            continue
        group["slack"], start, launch, end = row
        group["class"] = setup_class(layout, level, start, launch, end)
        if group["class"] == "other":
            kinds = [point_kind(layout, name)[0] for name in (start, end)]
            if kinds[0] == "register" and "." in start:
                kinds[0] = start.split(".")[0]
            if kinds[1] == "register" and "." in end:
                kinds[1] = end.split(".")[0]
            others[" to ".join(kinds)] += len(group["cells"])

    lines.append(f"{'net group, from the worst setup path at SS':<44}{'cells':>7}{'nets':>7}{'loads':>8}"
                 f"{'span median':>13}{'span max':>10}{'worst slack':>13}")
    extra = [("scan_enable", "scan enable tree"), (None, "no constrained setup path")]
    for key, title in SETUP_CLASSES[level] + extra:
        members = [group for group in groups if group["class"] == key]
        if not members:
            lines.append(f"{title:<44}{0:>7}{0:>7}")
            continue
        spans = [group["span"] for group in members]
        slacks = [group["slack"] for group in members if group["slack"] is not None]
        worst = min(slacks) if slacks else None
        lines.append(f"{title:<44}{sum(len(group['cells']) for group in members):>7,}{len(members):>7,}"
                     f"{sum(group['sinks'] for group in members):>8,}{statistics.median(spans):>13.1f}"
                     f"{max(spans):>10.1f}" + (f"{worst:>13.1f}" if worst is not None else ""))
    lines.append("span: half perimeter of the driver and its loads, um; slack in ps")
    if others:
        lines.append("other, by start and end of the path: " + ", ".join(
            f"{name} {count:,}" for name, count in others.most_common(8)))
    return lines, True


def power_group(name, master):
    """Group of an instance in the power table, by its master and the name that the flow gave it."""
    repeater = family(master) in ("buffer", "inverter")
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if master.startswith("fakeram"):
        return "sram"
    if master == "bank_partition":
        return "partition"
    if master.startswith("ICG"):
        return "clock_gate"
    if FLOP.match(master):
        return "register"
    for pattern, group in ((HOLD, "hold"), (PORT_BUFFER, "port"), (CLOCK_TREE, "clock_tree"),
                           (REPAIR_DESIGN, "repair_design"), (REPAIR_TIMING, "repair_timing")):
        if pattern.fullmatch(name):
            return group if repeater else None
    return "logic"


def power_report(level, instances_path, report_path, limits_path, components, partition_mw):
    for path in (instances_path, report_path, limits_path):
        if not os.path.isfile(path):
            raise InputError(f"missing {path}")
    with open(report_path) as file:
        figures = json.load(file)["figures"]
    with open(limits_path, "rb") as file:
        added_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = Counter()
    macros = Counter()
    units = defaultdict(Counter)
    problems = []
    with open(instances_path) as table:
        heading = table.readline().rstrip("\n").split("\t")
        if heading != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{instances_path}: unexpected columns {heading}")
        for line in table:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            group = power_group(name, master)
            if group is None:
                problems.append(f"{name} ({master}) fits no power group")
                continue
            if group not in ("physical", "partition") and name not in components:
                group = "eco_" + group
            values = [float(internal), float(switching), float(leakage)]
            if abs(sum(values) - float(total)) > 1e-9 + 1e-6 * abs(float(total)):
                problems.append(f"{name}: parts do not add up to its total")
            for index, value in enumerate(values):
                sums[group][index] += value * 1e3
            counts[group] += 1
            if group in ("register", "clock_gate", "clock_tree"):
                units[group][re.sub(r"[.\[].*|_?\d+$|_\d+_.*$", "", name)] += sum(values) * 1e3
            if group == "sram":
                macros[master] += 1
    if problems:
        raise InputError(f"{len(problems)} instances: {problems[0]}")

    lines = ["", f"workload power of {level} at TT by group, mW (from {shown(instances_path)})",
             f"{'group':<34}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"]
    def row(title, count, values):
        return (f"{title:<34}{count:>8,}{values[0]:>10.3f}{values[1]:>11.3f}{values[2]:>9.3f}"
                f"{sum(values):>9.3f}")

    standard = [0.0, 0.0, 0.0]
    keys = [key for key, _ in POWER_GROUPS if key != "sram"]
    for key, title in POWER_GROUPS[:-1]:
        lines.append(row(title, counts[key], sums[key]))
        standard = [a + b for a, b in zip(standard, sums[key])]
    eco = sorted(key for key in sums if key.startswith("eco_"))
    for key in eco:
        lines.append(row("ECO, " + dict(POWER_GROUPS).get(key[4:], key[4:]), counts[key], sums[key]))
        standard = [a + b for a, b in zip(standard, sums[key])]
    lines.append(row("standard cells", sum(counts[key] for key in keys + eco), standard))
    lines.append(row("SRAMs, Liberty", counts["sram"], sums["sram"]))
    added = sum(added_mw.get(master, 0.0) * count for master, count in macros.items())
    for master, count in sorted(macros.items()):
        lines.append(f"{'SRAMs, limits macro_mw ' + master:<34}{count:>8,}{'':>39}"
                     f"{added_mw.get(master, 0.0) * count:>9.3f}")
    lines.append(row("fillers, decaps and taps", counts["physical"], sums["physical"]))
    own = [sum(values[index] for values in sums.values()) for index in range(3)]
    lines.append(row("own instances (instances table)", sum(counts.values()) - counts["partition"], own))

    partitions = counts["partition"]
    if partitions and partition_mw is None:
        raise InputError(f"{level} places {partitions} partitions, but no partition power_mw was given")
    composed = sum(own) + added + partitions * (partition_mw or 0.0)
    lines.append("")
    lines.append(f"power_mw = own instances {sum(own):.3f} + added macro_mw {added:.3f}"
                 + (f" + {partitions} partitions x {partition_mw:.3f}" if partitions else "")
                 + f" = {composed:.3f}")

    macro_mw = sum(sums["sram"]) + added + partitions * (partition_mw or 0.0)
    checks = [("internal_power_mw", own[0]), ("switching_power_mw", own[1]), ("leakage_power_mw", own[2]),
              ("macro_power_mw", macro_mw), ("power_mw", composed)]
    failed = False
    for key, value in checks:
        if key not in figures:
            raise InputError(f"{report_path}: no figure {key}")
        matches = abs(figures[key] - value) < 0.001
        failed |= not matches
        lines.append(f"  {'PASS' if matches else 'FAIL'} {key}: table {value:.3f}, report {figures[key]:.3f}")
    for group in ("register", "clock_gate", "clock_tree"):
        lines.append(f"  {dict(POWER_GROUPS)[group]} by unit, mW: " + ", ".join(
            f"{unit} {value:.3f}" for unit, value in units[group].most_common(8)))
    lines.append("  the report's own groups, for reference: " + ", ".join(
        f"{key} {figures[key]:.3f}" for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
        if key in figures))
    return lines, not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(SETUP_CLASSES))
    parser.add_argument("--def", dest="def_file", required=True, help="final layout of the level")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--chains", help="write the hold chains here, for the timing session")
    parser.add_argument("--timing", action="append", default=[], help="hold timing of the chains, by mode")
    parser.add_argument("--groups", help="write the nets that setup repair buffered here, for the timing session")
    parser.add_argument("--setup-timing", help="setup timing of those nets")
    parser.add_argument("--margin", type=float, default=0.0, help="hold margin of the level's repair, ps")
    parser.add_argument("--instances", help="power of each instance from the sign-off run")
    parser.add_argument("--report", help="report.json of the same sign-off run")
    parser.add_argument("--limits", help="the level's locked limits, for the added macro power")
    parser.add_argument("--partition-mw", type=float, help="power_mw of the partition's own run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    passed = True
    try:
        layout = Layout(arguments.def_file, arguments.lef)
        text, passed = hold_report(arguments.level, layout, arguments.def_file, arguments.timing, arguments.chains,
                                   arguments.margin)
        lines += text
        if passed:
            text, setup_passed = setup_report(arguments.level, layout, arguments.groups, arguments.setup_timing)
            lines += text
            passed &= setup_passed
        if passed and arguments.instances:
            text, power_passed = power_report(arguments.level, arguments.instances, arguments.report,
                                              arguments.limits, layout.components, arguments.partition_mw)
            lines += text
            passed &= power_passed
    except (InputError, ValueError, KeyError, StopIteration) as error:
        lines.append(f"{arguments.level}: cannot be classified: {error}")
        passed = False

    lines.append(f"result: {'pass' if passed else 'FAIL'}")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

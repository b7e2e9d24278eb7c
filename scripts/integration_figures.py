#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re
import sys
import tkinter
import tomllib

LEVELS = ("operand_store", "bank_partition")
CORNERS = ("SS", "FF")
CONDITION_CORNERS = ("SS", "TT", "FF")
PARTITIONS = ("u_partition0", "u_partition1", "u_partition2", "u_partition3")
SIDES = ("west", "east", "south", "north")

# interfaces of each level, by port name; every port must fall in exactly one
INTERFACES = {
    "operand_store": [
        ("request", ["req_valid", "req_write", "req_shared", "req_warp", "req_tag", "req_mask", "req_addr",
                     "req_wdata", "req_ready"]),
        ("response", ["rsp_valid", "rsp_tag", "rsp_rdata"]),
        ("pass-through in", ["pt_in_valid", "pt_in_tag", "pt_in_data"]),
        ("pass-through out", ["pt_out_valid", "pt_out_tag", "pt_out_data"]),
        ("control", ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]),
        ("clocks", ["core_clk", "cfg_clk"]),
        ("resets", ["core_rst_n", "cfg_rst_n"]),
        ("scan", ["scan_en", "scan_in", "scan_out"]),
    ],
    "bank_partition": [
        ("request", ["req_valid", "req_write", "req_lane_mask", "req_bank", "req_row", "req_wdata"]),
        ("flow control", ["req_stall", "rsp_valid", "rsp_pop"]),
        ("read data", ["rsp_rdata"]),
        ("clock and reset", ["core_clk", "core_rst_n"]),
        ("scan", ["scan_en", "scan_in", "scan_out"]),
    ],
}

# DEF orientation of a pin: where its shape's corner (x, y) goes
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing {what}: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def base_name(port):
    return port.split("[")[0]


# layout
def read_def_pins(path):
    need_file(path, "layout DEF")
    design = None
    units = None
    die = None
    pins = {}
    pin = None
    in_pins = False
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            if not in_pins:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise InputError(f"{where}: unparsed DIEAREA line: {line.strip()}")
                    die = tuple(values)
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": [], "placed": None}
                pins[pin["name"]] = pin
                rest = words[2:]
            elif pin is None:
                raise InputError(f"{where}: unparsed line in PINS: {line.strip()}")
            else:
                rest = words
            index = 0
            while index < len(rest):
                word = rest[index]
                if word in ("+", ";"):
                    index += 1
                elif word == "NET":
                    index += 2
                elif word == "SPECIAL" or word == "PORT":
                    index += 1
                elif word == "DIRECTION":
                    pin["direction"] = rest[index + 1]
                    index += 2
                elif word == "USE":
                    pin["use"] = rest[index + 1]
                    index += 2
                elif word == "LAYER":
                    match = re.fullmatch(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         " ".join(rest[index:index + 10]))
                    if not match:
                        raise InputError(f"{where}: unparsed pin shape: {line.strip()}")
                    pin["shapes"].append((match.group(1), *[int(value) for value in match.groups()[1:]]))
                    index += 10
                elif word in ("PLACED", "FIXED", "COVER"):
                    match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\S+)", " ".join(rest[index + 1:index + 6]))
                    if not match or match.group(3) not in ORIENTATIONS:
                        raise InputError(f"{where}: unparsed pin placement: {line.strip()}")
                    pin["placed"] = (int(match.group(1)), int(match.group(2)), match.group(3))
                    index += 6
                else:
                    raise InputError(f"{where}: unparsed word {word!r} in PINS: {line.strip()}")
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if not in_pins or not pins:
        raise InputError(f"{path}: no PINS section")

    for pin in pins.values():
        if pin["placed"] is None or not pin["shapes"]:
            raise InputError(f"{path}: pin {pin['name']} is not placed")
        x, y, orientation = pin["placed"]
        boxes = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            corners = [ORIENTATIONS[orientation](*corner) for corner in ((x0, y0), (x1, y1))]
            boxes.append((layer, min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                          max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))
        pin["boxes"] = boxes
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins}


def pin_side(layout, box):
    x0, y0, x1, y1 = layout["die"]
    gaps = {"west": box[1] - x0, "east": x1 - box[3], "south": box[2] - y0, "north": y1 - box[4]}
    return min(gaps, key=gaps.get)


def signal_pin_rows(layout, level):
    units = layout["units"]
    groups = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        owners = [interface for interface, bases in INTERFACES[level] if base_name(name) in bases]
        if len(owners) != 1:
            raise InputError(f"{layout['path']}: port {name} belongs to no interface of {level}")
        groups.setdefault(owners[0], []).append(pin)
    rows = []
    for interface, bases in INTERFACES[level]:
        pins = groups.get(interface)
        if not pins:
            raise InputError(f"{layout['path']}: no pin of the {interface} interface")
        sides = {}
        layers = set()
        for pin in pins:
            for box in pin["boxes"]:
                side = pin_side(layout, box)
                span = (box[2] + box[4]) / 2 if side in ("west", "east") else (box[1] + box[3]) / 2
                sides.setdefault(side, []).append(span / units)
                layers.add(box[0])
        placement = []
        for side in SIDES:
            if side in sides:
                placement.append(f"{side}, {min(sides[side]):.1f} to {max(sides[side]):.1f}")
        rows.append([interface, ", ".join(f"``{base}``" for base in bases), f"{len(pins):,}", "; ".join(placement),
                     ", ".join(sorted(layers, key=lambda layer: int(layer[1:])))])
    return rows


def supply_rows(layout, level):
    units = layout["units"]
    rows = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["boxes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            widths = {min(x1 - x0, y1 - y0) for x0, y0, x1, y1 in boxes}
            horizontal = [x1 - x0 > y1 - y0 for x0, y0, x1, y1 in boxes]
            if len(set(horizontal)) != 1:
                raise InputError(f"{layout['path']}: supply pin {name} on {layer} runs both ways")
            centres = sorted((y0 + y1) / 2 if horizontal[0] else (x0 + x1) / 2 for x0, y0, x1, y1 in boxes)
            steps = {round(b - a) for a, b in zip(centres, centres[1:])}
            pitch = ", ".join(f"{step / units:g}" for step in sorted(steps)) if steps else "-"
            lengths = {max(x1 - x0, y1 - y0) for x0, y0, x1, y1 in boxes}
            rows.append([level, f"``{name}``", pin["use"].lower(), layer,
                         "east-west" if horizontal[0] else "north-south", str(len(boxes)),
                         ", ".join(f"{width / units:g}" for width in sorted(widths)), pitch,
                         ", ".join(f"{length / units:g}" for length in sorted(lengths))])
    if not rows:
        raise InputError(f"{layout['path']}: no supply pin")
    return rows


# sign-off runs
def read_signoff(folder, level, layout):
    report_path = need_file(os.path.join(folder, "report.json"), f"sign-off report of {level}")
    with open(report_path) as source:
        report = json.load(source)
    if report.get("name") != level:
        raise InputError(f"{report_path}: a report of {report.get('name')}, not of {level}")
    layout_digest = sha256(layout["path"])
    judged = [digest for path, digest in report["inputs"].items()
              if path.endswith(f"/{level}/base/6_final.def") or path.endswith(f"/{level}/base/6_final.odb.def")]
    if layout_digest not in judged:
        raise InputError(f"{report_path}: the run judged another layout than {layout['path']}")
    figures = report["figures"]
    for figure in ("power_mw", "leakage_power_mw", "ir_drop_pct", "clock_arrival_core_clk_func_SS_ns",
                   "clock_arrival_core_clk_func_FF_ns"):
        if figure not in figures:
            raise InputError(f"{report_path}: no figure {figure} (the run must include clocks, power and ir)")
    checks = report["checks"]
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            raise InputError(f"{report_path}: unparsed ir item {item['name']}")
        value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item["text"])
        if not value:
            raise InputError(f"{report_path}: unparsed ir item text: {item['text']}")
        drops[match.group(1)] = (float(value.group(1)), float(value.group(2)), float(value.group(3)))
    power_run = None
    for item in checks["power"]["items"]:
        if item["name"] == "total":
            power_run = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", item["text"])
            if not power_run:
                raise InputError(f"{report_path}: unparsed power item text: {item['text']}")
    if power_run is None or not drops:
        raise InputError(f"{report_path}: no power total or no ir drop items")
    run_checks = [name for name in checks if name not in report.get("not_run", [])]
    return {"folder": folder, "report": report, "figures": figures, "drops": drops,
            "power_run": power_run.group(2), "power_mode": power_run.group(3), "power_corner": power_run.group(4),
            "checks": run_checks, "verdict": report["verdict"], "layout_digest": layout_digest}


# constraints
# The SDC runs in a Tcl interpreter whose SDC commands only record what they set, so a command or an option that
# the file adds and this reader does not know stops the generator.
class ConstraintReader:
    def __init__(self, layout):
        self.ports = layout["pins"]
        self.clocks = {}
        self.delays = {}
        self.uncertainty = {}
        self.exceptions = []
        self.tcl = tkinter.Tcl()
        self.error = None
        for command in ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate",
                        "set_driving_cell", "set_load", "source", "at_mean_arrival", "get_ports", "get_clocks",
                        "all_clocks", "all_inputs", "all_outputs", "delete_from_list", "get_lib_cells",
                        "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path", "get_full_name"):
            self.tcl.createcommand(command, self.guarded(getattr(self, "command_" + command)))
        for command in ("unknown", "exec", "open", "file"):
            self.tcl.createcommand(command, self.guarded(self.refuse))

    # The interpreter drops a callback's message, so it is kept here for the report.
    def guarded(self, command):
        def run(*arguments):
            try:
                return command(*arguments)
            except (InputError, ValueError, IndexError, KeyError) as error:
                self.error = str(error) or type(error).__name__
                raise
        return run

    def refuse(self, *words):
        raise InputError(f"unsupported command {words[0]}")

    def words(self, arguments):
        result = []
        for argument in arguments:
            result.extend(self.tcl.splitlist(argument))
        return result

    def options(self, arguments, flags, valued):
        found = {}
        rest = []
        words = list(arguments)
        while words:
            word = words.pop(0)
            if word in flags:
                found[word] = True
            elif word in valued:
                found[word] = words.pop(0)
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                raise InputError(f"unknown option {word}")
            else:
                rest.append(word)
        return found, rest

    def match_ports(self, patterns):
        names = []
        for pattern in self.words(patterns):
            if pattern in self.ports:
                names.append(pattern)
                continue
            bits = [name for name in self.ports if base_name(name) == pattern and self.ports[name]["use"] == "SIGNAL"]
            if not bits:
                expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
                bits = [name for name in self.ports if re.fullmatch(expression, name)]
            if not bits:
                raise InputError(f"get_ports {pattern} matches nothing")
            names.extend(bits)
        return names

    def command_get_ports(self, *arguments):
        return tuple(self.match_ports(arguments))

    def command_get_clocks(self, *arguments):
        names = self.words(arguments)
        for name in names:
            if name not in self.clocks:
                raise InputError(f"get_clocks {name} matches nothing")
        return tuple(names)

    def command_all_clocks(self):
        return tuple(self.clocks)

    def clock_ports(self):
        return {port for clock in self.clocks.values() for port in clock["sources"]}

    def command_all_inputs(self, *arguments):
        options, _ = self.options(arguments, {"-no_clocks"}, set())
        skip = self.clock_ports() if options.get("-no_clocks") else set()
        return tuple(name for name, pin in self.ports.items()
                     if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL" and name not in skip)

    def command_all_outputs(self):
        return tuple(name for name, pin in self.ports.items() if pin["direction"] == "OUTPUT")

    def command_delete_from_list(self, first, second):
        removed = set(self.tcl.splitlist(second))
        return tuple(name for name in self.tcl.splitlist(first) if name not in removed)

    def command_get_full_name(self, name):
        if name not in self.ports and name not in self.clocks:
            raise InputError(f"get_full_name of {name}, which is no port or clock")
        return name

    def command_get_lib_cells(self, *arguments):
        return tuple(self.words(arguments))

    def command_source(self, path):
        if path != "/opt/signoff/sdc.tcl":
            raise InputError(f"source of {path}")
        return ""

    def command_at_mean_arrival(self, clock):
        if clock not in self.clocks:
            raise InputError(f"at_mean_arrival of unknown clock {clock}")
        return ("-clock", clock)

    def command_create_clock(self, *arguments):
        options, rest = self.options(arguments, set(), {"-name", "-period"})
        sources = self.match_ports(rest)
        self.clocks[options["-name"]] = {"period": float(options["-period"]), "sources": sources}
        return ""

    def command_set_clock_uncertainty(self, *arguments):
        options, rest = self.options(arguments, {"-setup", "-hold"}, set())
        if len(rest) != 2:
            raise InputError(f"set_clock_uncertainty {' '.join(arguments)}")
        for clock in self.tcl.splitlist(rest[1]):
            for side in ("-setup", "-hold"):
                if options.get(side):
                    self.uncertainty[(clock, side[1:])] = float(rest[0])
        return ""

    def command_set_case_analysis(self, value, ports):
        self.match_ports([ports])
        return ""

    def command_set_timing_derate(self, *arguments):
        return ""

    def command_set_driving_cell(self, *arguments):
        self.options(arguments, set(), {"-lib_cell", "-pin"})
        return ""

    def command_set_load(self, value, ports):
        return ""

    def port_delay(self, kind, arguments):
        options, rest = self.options(arguments, {"-max", "-min", "-add_delay"}, {"-clock", "-reference_pin"})
        if len(rest) < 2 or "-clock" not in options:
            raise InputError(f"{kind} delay without a clock, a value or ports")
        value = float(rest[0])
        sides = [side for side in ("max", "min") if options.get("-" + side)] or ["max", "min"]
        for port in self.words(rest[1:]):
            if port not in self.ports:
                raise InputError(f"{kind} delay on unknown port {port}")
            for side in sides:
                self.delays[(port, kind, side)] = (options["-clock"], value)
        return ""

    def command_set_input_delay(self, *arguments):
        return self.port_delay("input", arguments)

    def command_set_output_delay(self, *arguments):
        return self.port_delay("output", arguments)

    def command_set_max_delay(self, *arguments):
        options, rest = self.options(arguments, {"-ignore_clock_latency"}, {"-from", "-to"})
        self.exceptions.append(("max_delay", options.get("-from", ""), options.get("-to", ""), float(rest[-1])))
        return ""

    def command_set_false_path(self, *arguments):
        options, _ = self.options(arguments, {"-hold", "-setup"}, {"-from", "-to"})
        self.exceptions.append(("false_path", options.get("-from", ""), options.get("-to", ""), None))
        return ""

    def read(self, path):
        need_file(path, "constraints")
        with open(path) as source:
            text = source.read()
        self.path = path
        try:
            self.tcl.call("eval", text)
        except tkinter.TclError as error:
            # Each enclosing body counts its lines from the line that opens it, so the offsets add up.
            offsets = re.findall(r'\("[^"]*" body line (\d+)\)', self.tcl.eval("set ::errorInfo"))
            line = f":{1 + sum(int(offset) - 1 for offset in offsets)}" if offsets else ""
            raise InputError(f"{path}{line}: {self.error or error}")
        return self


# The budgets are taken only from constraints that the sign-off run judged, so that they never stand beside figures
# timed at another period.
def check_constraints(run, mode, reader):
    judged = {digest for path, digest in run["report"]["inputs"].items() if path.endswith(".sdc")}
    if sha256(reader.path) in judged:
        return
    text = f"{reader.path}: not the {mode} constraints that the sign-off run {run['folder']} judged"
    period = run["figures"].get("period_core_clk_ns")
    if mode == "func" and period is not None and reader.clocks["core_clk"]["period"] != round(period * 1000, 3):
        text += f" (core_clk at {reader.clocks['core_clk']['period']:g} ps here, {period * 1000:g} ps in the run)"
    raise InputError(text)


def read_limits(path):
    need_file(path, "locked limits")
    with open(path, "rb") as source:
        return tomllib.load(source)


def limit_of(limits, port, kind, mode, clock_period):
    for entry in limits.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if mode not in entry.get("modes", [mode]) or not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if f"{kind}_ns" in entry:
            return entry[f"{kind}_ns"][1]
        if f"{kind}_pct" in entry:
            return entry[f"{kind}_pct"][1] / 100 * clock_period
    return None


def budget_rows(level, layout, constraints, limits):
    func = constraints["func"]
    shift = constraints["shift"]
    rows = []
    for interface, bases in INTERFACES[level]:
        for kind in ("input", "output"):
            ports = [name for name, pin in layout["pins"].items()
                     if pin["use"] == "SIGNAL" and base_name(name) in bases and pin["direction"] == kind.upper()]
            if not ports:
                continue
            skipped = func.clock_ports() | reset_ports(func)
            groups = {}
            for port in ports:
                if port in skipped:
                    continue
                entry = []
                for mode, reader in (("func", func), ("shift", shift)):
                    high = reader.delays.get((port, kind, "max"))
                    low = reader.delays.get((port, kind, "min"))
                    if high is None or low is None:
                        raise InputError(f"{level} {mode}: port {port} has no {kind} delay")
                    period = reader.clocks[high[0]]["period"] / 1000
                    limit = limit_of(limits, port, kind, mode, period) if limits else None
                    entry.append((high[0], high[1], low[1], limit))
                groups.setdefault(tuple(entry), []).append(port)
            for entry, members in sorted(groups.items(), key=lambda item: min(bit_order(port) for port in item[1])):
                (clock, high, low, limit), (shift_clock, shift_high, shift_low, shift_limit) = entry
                period = func.clocks[clock]["period"]
                setup = func.uncertainty[(clock, "setup")]
                label = port_label(layout, members, bases)
                row = [interface, label, kind, f"``{clock}``", f"{high / 1000:g}",
                       f"{(period - high - setup) / 1000:g}", f"{low / 1000:g}", f"{shift_high / 1000:g}"]
                if limits is not None:
                    row.append("-" if limit is None else f"{limit:g}")
                rows.append(row)
    return rows


def bit_order(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (base_name(port), int(match.group(2))) if match else (port, -1)


def port_label(layout, members, bases):
    names = []
    for base in sorted({base_name(port) for port in members}, key=bases.index):
        bits = sorted(int(port[len(base) + 1:-1]) for port in members if base_name(port) == base and port != base)
        every = [port for port in layout["pins"] if base_name(port) == base and port != base]
        if not bits or len(bits) == len(every):
            names.append(f"``{base}``")
            continue
        ranges = []
        for bit in bits:
            if ranges and bit == ranges[-1][1] + 1:
                ranges[-1][1] = bit
            else:
                ranges.append([bit, bit])
        names += [f"``{base}[{high}:{low}]``" if high != low else f"``{base}[{low}]``" for low, high in ranges]
    return ", ".join(names)


def reset_ports(reader):
    found = set()
    for kind, origin, target, value in reader.exceptions:
        if kind == "max_delay" and not target:
            found.update(name for name in reader.tcl.splitlist(origin) if name in reader.ports)
    return found


def reset_rows(constraints):
    func = constraints["func"]
    rows = []
    for kind, origin, target, value in func.exceptions:
        if kind == "max_delay":
            rows.append((origin, target, value))
    return rows


def partition_insertion(config_path):
    need_file(config_path, "top layout settings")
    with open(config_path) as source:
        for line in source:
            match = re.match(r"export PARTITION_INSERTION \?= (.*)$", line.strip())
            if match:
                words = match.group(1).split()
                if len(words) % 2 or not all(re.fullmatch(r"\d+(\.\d+)?", word) for word in words[1::2]):
                    raise InputError(f"{config_path}: unparsed PARTITION_INSERTION {match.group(1)}")
                values = dict(zip(words[::2], (float(word) for word in words[1::2])))
                if set(values) != {"slow", "fast"}:
                    raise InputError(f"{config_path}: PARTITION_INSERTION names {sorted(values)}")
                return {"SS": values["slow"], "FF": values["fast"]}
    raise InputError(f"{config_path}: no PARTITION_INSERTION")


# clock report of scripts/clock_report.tcl
def read_clock_report(path, corner):
    need_file(path, f"clock report at {corner}")
    report = {"groups": {}, "pins": {}}
    section = None
    numbers = r"\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            where = f"{path}:{line_number}"
            if not line.strip():
                continue
            if match := re.fullmatch(r"clock report, corner (\w+), flat \(written by scripts/clock_report\.tcl\)",
                                     line):
                if match.group(1) != corner:
                    raise InputError(f"{where}: a report of corner {match.group(1)}, not {corner}")
            elif match := re.fullmatch(r"netlists (\S+) and (\S+)", line):
                report["netlists"] = {"operand_store": match.group(1), "bank_partition": match.group(2)}
            elif line == "core_clk arrival at each sink from the core_clk pin, ps":
                section = "core"
            elif line == "cfg_clk arrival, ps (informative)":
                section = "cfg"
            elif line == "core_clk arrival at each partition's clock pin, ps":
                section = "pins"
            elif re.fullmatch(r"group\s+sinks\s+min\s+mean\s+max\s+spread\s+late max", line):
                continue
            elif re.fullmatch(r"partition\s+early\s+late\s+mean", line):
                continue
            elif match := re.fullmatch(r"all core_clk sinks\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                       line):
                count, low, high, spread, late = match.groups()
                report["all"] = {"sinks": int(count), "min": float(low), "max": float(high),
                                 "spread": float(spread), "late": float(late)}
            elif match := re.fullmatch(r"(.+?)" + numbers, line):
                name = match.group(1).strip()
                values = [float(value) for value in match.groups()[2:]]
                group = {"sinks": int(match.group(2)), "min": values[0], "mean": values[1], "max": values[2],
                         "spread": values[3], "late": values[4]}
                if section == "core":
                    report["groups"][name] = group
                elif section == "cfg":
                    report["cfg"] = group
                else:
                    raise InputError(f"{where}: group line outside a section: {line}")
            elif section == "pins" and (match := re.fullmatch(r"(u_partition\d)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                                              line)):
                report["pins"][match.group(1)] = float(match.group(4))
            elif match := re.fullmatch(r"mean core_clk arrival at the flops: ([-\d.]+) ps flat, ([-\d.]+) ps at the "
                                       r"top flops alone", line):
                report["flat_mean"] = float(match.group(1))
                report["top_mean"] = float(match.group(2))
            elif match := re.fullmatch(r"core_clk insertion ([-\d.]+) ps \(limit (\d+)\), skew ([-\d.]+) ps \(limit "
                                       r"(\d+)\); cfg_clk skew ([-\d.]+) ps", line):
                report["insertion"] = float(match.group(1))
                report["skew"] = float(match.group(3))
            elif match := re.fullmatch(r"spare clock gates on the tree: (\d+), (\d+) with an arrival \(mean ([-\d.]+) "
                                       r"ps\); spare flops behind them, closed, left out of insertion and skew: (\d+)",
                                       line):
                report["spare_gates"] = int(match.group(1))
                report["spare_gates_clocked"] = int(match.group(2))
                report["spare_flops"] = int(match.group(4))
            elif match := re.fullmatch(r"result: (.*)", line):
                report["result"] = match.group(1)
            else:
                raise InputError(f"{where}: unparsed line: {line}")
    for key in ("netlists", "all", "cfg", "flat_mean", "insertion", "skew", "result"):
        if key not in report:
            raise InputError(f"{path}: no {key} line")
    if report["result"] != "pass":
        raise InputError(f"{path}: the clock report did not pass: {report['result']}")
    if set(report["pins"]) != set(PARTITIONS):
        raise InputError(f"{path}: clock pin arrivals of {sorted(report['pins'])}, not of every partition")
    return report


# scan
def read_scan_chains(path):
    need_file(path, "scan chain record")
    chains = {}
    current = None
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if match := re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+) (\d+)", line):
                current = int(match.group(1))
                chains[current] = {"in": match.group(2), "out": match.group(3), "length": int(match.group(4)),
                                   "inversions": int(match.group(5)), "flops": 0}
            elif current is not None and " " not in line:
                chains[current]["flops"] += 1
            else:
                raise InputError(f"{path}:{line_number}: unparsed line: {line}")
    if not chains:
        raise InputError(f"{path}: no chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"]:
            raise InputError(f"{path}: chain {index} lists {chain['flops']} flops for a length of {chain['length']}")
    return chains


def read_partition_scan_ports(rtl_path):
    need_file(rtl_path, "top RTL")
    with open(rtl_path) as source:
        text = source.read()
    ports = {}
    for instance, body in re.findall(r"bank_partition\s+(u_partition\d)\s*\((.*?)\);", text, re.S):
        match = re.search(r"\.scan_in\s*\(scan_in\[(\d+):(\d+)\]\)", body)
        out = re.search(r"\.scan_out\s*\(scan_out\[(\d+):(\d+)\]\)", body)
        if not match or not out or match.groups() != out.groups():
            raise InputError(f"{rtl_path}: unparsed scan connection of {instance}")
        ports[instance] = (int(match.group(2)), int(match.group(1)))
    if sorted(ports) != list(PARTITIONS):
        raise InputError(f"{rtl_path}: scan connections of {sorted(ports)}")
    return ports


# libraries
def library_conditions(list_path, corner):
    need_file(list_path, f"library list of {corner}")
    with open(list_path) as source:
        libraries = [line.strip() for line in source if line.strip()]
    found = {}
    for library in libraries:
        need_file(library, "library")
        opener = gzip.open if library.endswith(".gz") else open
        values = {}
        with opener(library, "rt") as source:
            for line in source:
                match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-\d.]+)\s*;", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
                if len(values) == 2:
                    break
        if len(values) != 2:
            raise InputError(f"{library}: no nominal voltage or temperature")
        name = os.path.basename(library)
        kind = "SRAM" if name.startswith("fakeram") else "cells"
        found.setdefault(kind, set()).add((values["voltage"], values["temperature"]))
    for kind, conditions in found.items():
        if len(conditions) != 1:
            raise InputError(f"{list_path}: the {kind} libraries are at {sorted(conditions)}")
    if set(found) != {"cells", "SRAM"}:
        raise InputError(f"{list_path}: no cell or no SRAM library")
    return {kind: conditions.pop() for kind, conditions in found.items()}


# output
def table(rows, header, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError(f"table row {row} does not fit the header {header}")
        for position, cell in enumerate(row):
            lines.append(("   * - " if position == 0 else "     - ") + str(cell))
    return lines + [""]


def part(name, lines):
    return [f".. part {name}", ""] + lines + [f".. end of part {name}", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=FOLDER")
    parser.add_argument("--sdc", action="append", required=True, help="LEVEL:MODE=FILE")
    parser.add_argument("--limits", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--clock-report", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--libraries", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--scan", action="append", required=True, help="LEVEL=FILE")
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def pairs(values, keys, what):
        found = dict(value.split("=", 1) for value in values)
        if set(found) != set(keys):
            raise InputError(f"{what} for {sorted(found)}, not for {sorted(keys)}")
        return found

    layouts = {level: read_def_pins(path) for level, path in pairs(arguments.defs, LEVELS, "--def").items()}
    for level, layout in layouts.items():
        if layout["design"] != level:
            raise InputError(f"{layout['path']}: a layout of {layout['design']}, not of {level}")
    runs = {level: read_signoff(folder, level, layouts[level])
            for level, folder in pairs(arguments.signoff, LEVELS, "--signoff").items()}
    sdc_files = pairs(arguments.sdc, [f"{level}:{mode}" for level in LEVELS for mode in ("func", "shift")], "--sdc")
    constraints = {level: {mode: ConstraintReader(layouts[level]).read(sdc_files[f"{level}:{mode}"])
                           for mode in ("func", "shift")} for level in LEVELS}
    for level in LEVELS:
        for mode in ("func", "shift"):
            check_constraints(runs[level], mode, constraints[level][mode])
    limits = {level: read_limits(path) for level, path in pairs(arguments.limits, LEVELS, "--limits").items()}
    clocks = {corner: read_clock_report(path, corner)
              for corner, path in pairs(arguments.clock_report, CORNERS, "--clock-report").items()}
    conditions = {corner: library_conditions(path, corner)
                  for corner, path in pairs(arguments.libraries, CONDITION_CORNERS, "--libraries").items()}
    for corner, report in clocks.items():
        for level, netlist in report["netlists"].items():
            if os.path.realpath(os.path.dirname(netlist)) != os.path.realpath(os.path.dirname(layouts[level]["path"])):
                raise InputError(f"the clock report at {corner} read {netlist}, which is not beside {layouts[level]['path']}")
    scans = {level: read_scan_chains(path) for level, path in pairs(arguments.scan, LEVELS, "--scan").items()}
    published = partition_insertion(arguments.top_config)
    partition_ports = read_partition_scan_ports(arguments.top_rtl)

    top = layouts["operand_store"]
    partition = layouts["bank_partition"]
    top_run = runs["operand_store"]
    partition_run = runs["bank_partition"]
    lines = [f".. Generated by make {arguments.target} (scripts/integration_figures.py). Do not edit: run the target "
             f"again.", ""]

    # sources
    rows = []
    for level in LEVELS:
        run = runs[level]
        scope = "whole run" if not run["report"].get("not_run") else "checks " + ", ".join(run["checks"])
        rows.append([f"``{level}``", f"``{shown(layouts[level]['path'])}``", f"``{run['layout_digest'][:12]}``",
                     f"``{shown(run['folder'])}``", f"{run['verdict']}, {scope}"])
    source_lines = table(rows, ["level", "layout", "SHA-256 of the layout", "sign-off run", "verdict"],
                         [14, 32, 14, 22, 18])
    folders = sorted({os.path.dirname(shown(path)) or "." for path in sdc_files.values()})
    source_lines += [f"The port budgets and crossing bounds come from the constraints in "
                     f"{' and '.join(f'``{folder}/``' for folder in folders)}, which both runs judged. The clock "
                     f"tables come from the flat clock report (``scripts/clock_report.tcl``) on both levels' final "
                     f"netlists and extracted parasitics, at SS and FF.", ""]
    lines += part("sources", source_lines)

    # outline and pins
    rows = []
    for level in LEVELS:
        x0, y0, x1, y1 = layouts[level]["die"]
        units = layouts[level]["units"]
        width, height = (x1 - x0) / units, (y1 - y0) / units
        rows.append([f"``{level}``", f"{width:g} x {height:g}", f"{width * height:,.2f}"])
    lines += part("outline", table(rows, ["level", "outline (um)", "area (um²)"], [30, 40, 30]))
    lines += part("top-pins", table(signal_pin_rows(top, "operand_store"),
                                    ["interface", "ports", "pins", "edge, from and to (um)", "layers"],
                                    [14, 40, 8, 26, 12]))
    lines += part("partition-pins", table(signal_pin_rows(partition, "bank_partition"),
                                          ["interface", "ports", "pins", "edge, from and to (um)", "layers"],
                                          [14, 40, 8, 26, 12]))

    # supply
    rows = supply_rows(top, "operand_store") + supply_rows(partition, "bank_partition")
    lines += part("supply-pins", table(rows, ["level", "pin", "use", "layer", "direction", "straps", "width (um)",
                                              "pitch (um)", "length (um)"], [16, 8, 8, 8, 12, 8, 12, 14, 14]))

    ss_volts = conditions["SS"]["cells"][0]
    rows = []
    for level, label in (("operand_store", "whole block (top with its four partitions)"),
                         ("bank_partition", "one partition")):
        figures = runs[level]["figures"]
        power = figures["power_mw"]
        rows.append([label, f"{power:.1f}", f"{figures['leakage_power_mw']:.2f}",
                     f"{power / ss_volts:.0f}"])
    lines += part("supply-current", table(rows, ["power of", f"workload power (mW, {top_run['power_corner']})",
                                                 f"leakage of the level's own cells (mW, {top_run['power_corner']})",
                                                 f"current per rail at {ss_volts:g} V (mA)"], [34, 22, 22, 22]) + [
        f"The workload power is that of the sign-off runs above (run ``{top_run['power_run']}``, mode "
        f"``{top_run['power_mode']}``, corner {top_run['power_corner']}), and the current is that power drawn "
        f"at the SS supply of {ss_volts:g} V. Both are estimates, since the SRAMs' power rests on their typical "
        f"views.", ""])

    rows = []
    total = {}
    for level, label in (("operand_store", "top grid, to the partitions' pins"),
                         ("bank_partition", "partition grid")):
        limit = limits[level]["limits"]["ir_drop_pct"]
        for net, (drop, bar, millivolts) in sorted(runs[level]["drops"].items()):
            total[net] = total.get(net, 0.0) + drop
            rows.append([label, f"``{net}``", f"{limit:.1f}", f"{drop:.2f} ({millivolts:.1f} mV)",
                         f"{limit - drop:.2f}"])
    share = sum(limits[level]["limits"]["ir_drop_pct"] for level in LEVELS)
    for net in sorted(total):
        rows.append(["whole block", f"``{net}``", f"{share:.1f}", f"{total[net]:.2f}", f"{share - total[net]:.2f}"])
    ir_lines = table(rows, ["level", "rail", "share (%)", "static drop (%)", "left (%)"], [34, 10, 14, 24, 18])
    if any(share - drop < 0 for drop in total.values()):
        ir_lines += ["A negative figure is a drop over the share, so on these layouts the block does not meet the "
                     "specification's limit of 2.5% per rail.", ""]
    lines += part("ir-drop", ir_lines)

    # conditions
    rows = []
    for corner in CONDITION_CORNERS:
        cells = conditions[corner]["cells"]
        sram = conditions[corner]["SRAM"]
        rows.append([corner, f"{cells[0]:g} V, {cells[1]:g} C", f"{sram[0]:g} V, {sram[1]:g} C"])
    lines += part("conditions", table(rows, ["corner", "cells", "SRAMs (typical view)"], [20, 40, 40]))

    # insertion
    rows = []
    for corner in CORNERS:
        report = clocks[corner]
        arrival = top_run["figures"][f"clock_arrival_core_clk_func_{corner}_ns"] * 1000
        rows.append([corner, f"{arrival:.1f}", f"{report['flat_mean']:.1f}", f"{report['all']['min']:.1f}",
                     f"{report['all']['max']:.1f}", f"{report['skew']:.1f}", f"{report['insertion']:.1f}"])
    lines += part("insertion", table(rows, ["corner", "published: mean at the top's own flops (ps)",
                                            "mean at every flop, flat (ps)", "earliest sink (ps)",
                                            "latest sink (ps)", "skew (ps)", "latest late arrival (ps)"],
                                     [8, 20, 16, 14, 14, 12, 16]))

    # clock report
    order = []
    for name in PARTITIONS:
        order += [f"{name} flops", f"{name} bank SRAMs"]
    order += ["descriptor SRAMs", "top flops", "stations"]
    labels = {"descriptor SRAMs": "descriptor SRAMs", "top flops": "top flops", "stations": "pass-through stations"}
    rows = []
    for name in order:
        row = [labels.get(name, re.sub(r"^(u_partition\d)", r"``\1``", name)), None]
        for corner in CORNERS:
            groups = clocks[corner]["groups"]
            if name not in groups:
                raise InputError(f"clock report at {corner}: no group {name}")
            group = groups[name]
            if row[1] is None:
                row[1] = f"{group['sinks']:,}"
            row += [f"{group['mean']:.1f}", f"{group['min']:.1f} to {group['max']:.1f}"]
        if "SRAM" in name:
            row[0] += " (estimate)"
        rows.append(row)
    lines += part("clock-report", table(rows, ["group", "sinks", "SS mean (ps)", "SS range (ps)", "FF mean (ps)",
                                               "FF range (ps)"], [28, 10, 14, 16, 14, 18]))

    # partition insertion as the top uses it
    rows = []
    for corner in CORNERS:
        own = partition_run["figures"][f"clock_arrival_core_clk_func_{corner}_ns"] * 1000
        pins = [clocks[corner]["pins"][name] for name in PARTITIONS]
        in_place = [clocks[corner]["groups"][f"{name} flops"]["mean"] - clocks[corner]["pins"][name]
                    for name in PARTITIONS]
        rows.append([corner, f"{published[corner]:g}", f"{own:.1f}",
                     f"{min(pins):.1f} to {max(pins):.1f}", f"{min(in_place):.1f} to {max(in_place):.1f}"])
    lines += part("partition-insertion", table(rows, ["corner", "published, which the top's tree uses (ps)",
                                                      "mean at the partition's flops, its own run (ps)",
                                                      "arrival at the four clock pins, flat (ps)",
                                                      "mean at the flops behind the pin, flat (ps)"],
                                               [8, 23, 23, 23, 23]))

    # port budgets
    header = ["interface", "ports", "direction", "clock", "outside (ns)", "inside (ns)", "min (ns)",
              "shift (ns)", "locked limit (ns)"]
    lines += part("top-budgets", table(budget_rows("operand_store", top, constraints["operand_store"],
                                                   limits["operand_store"]), header, [12, 30, 8, 10, 8, 8, 8, 8, 8]))
    lines += part("partition-budgets", table(budget_rows("bank_partition", partition, constraints["bank_partition"],
                                                         None), header[:-1], [14, 34, 8, 10, 9, 9, 8, 8]))
    rows = []
    for origin, target, value in reset_rows(constraints["operand_store"]):
        origin_text = ", ".join(f"``{name}``" for name in origin.split()) if origin else "-"
        target_text = ", ".join(f"``{name}``" for name in target.split()) if target else "any register"
        rows.append([origin_text, target_text, f"{value / 1000:g}"])
    lines += part("crossing-bounds", table(rows, ["from", "to", "bound (ns)"], [40, 40, 20]))

    # scan
    rows = []
    top_chains = scans["operand_store"]
    for index in sorted(top_chains):
        chain = top_chains[index]
        clock = constraints["operand_store"]["func"].delays.get((chain["in"], "input", "max"))
        if clock is None:
            raise InputError(f"{chain['in']} has no input delay, so the clock of chain {index} is unknown")
        clock = f"``{clock[0]}``"
        rows.append([str(index), f"``{chain['in']}``, ``{chain['out']}``", clock, f"{chain['length']:,}"])
    lines += part("top-chains", table(rows, ["chain", "ports", "clock", "flops"], [12, 40, 20, 28]))

    rows = []
    partition_chains = scans["bank_partition"]
    for index in sorted(partition_chains):
        chain = partition_chains[index]
        chips = [f"{partition_ports[name][0] + index}" for name in PARTITIONS]
        for name in PARTITIONS:
            low, high = partition_ports[name]
            if high - low + 1 != len(partition_chains):
                raise InputError(f"{name} takes scan_in[{high}:{low}] for {len(partition_chains)} chains")
        rows.append([str(index), f"{chain['length']:,}"] + chips)
    lines += part("partition-chains", table(rows, ["partition chain", "flops"] +
                                            [f"top chain, {name}" for name in PARTITIONS], [16, 12, 18, 18, 18, 18]))
    total_flops = sum(chain["length"] for chain in top_chains.values()) + \
        len(PARTITIONS) * sum(chain["length"] for chain in partition_chains.values())
    lines += part("scan-total", [f"The 40 chains hold {total_flops:,} flops.", ""])

    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(arguments.out + ".new", "w") as output:
        output.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, KeyError, ValueError) as error:
        print(f"integration figures: {error}", file=sys.stderr)
        sys.exit(1)

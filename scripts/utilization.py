#!/usr/bin/env python3
"""Starting utilization of a level's core from its synthesized netlist, against the plan, and the final one."""

import argparse
import os
import re
import sys

from cell_shares import PHYSICAL_CLASSES, InputError, read_def, read_lef_sizes, shown

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign"}
SCAN_TWIN = re.compile(r"DFFHQN(x\d+_ASAP7_75t_\w+)")


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    instances = []
    modules = 0
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            modules += 1
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement[0] == "module" or statement[0] in DECLARATIONS:
            pass
        elif len(statement) >= 3 and IDENTIFIER.fullmatch(statement[0]) and IDENTIFIER.fullmatch(statement[1]) \
                and statement[2] == "(":
            instances.append((statement[1], statement[0]))
        else:
            raise InputError(f"{path}: unparsed statement: {' '.join(statement)[:120]}")
        statement = []
    if statement or modules == 0:
        raise InputError(f"{path}: ends inside a module (truncated?)")
    if modules > 1:
        raise InputError(f"{path}: {modules} modules, but only a flat netlist is counted")
    return instances


def read_setting(config, name):
    if not os.path.isfile(config):
        raise InputError(f"missing flow settings {config}")
    match = re.search(rf"^export {name}\s*\??=\s*(.+)$", open(config).read(), re.M)
    if not match:
        raise InputError(f"{config}: no {name}")
    values = [float(value) for value in match.group(1).split()]
    if len(values) != 4:
        raise InputError(f"{config}: {name} is not four numbers")
    return values


def instance_area(masters, sizes, source):
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        raise InputError(f"{source}: no LEF for {len(unknown)} of its masters: {' '.join(unknown[:6])}")
    cells = macros = 0.0
    for master in masters:
        width, height, kind = sizes[master]
        if kind.startswith("BLOCK"):
            macros += width * height
        elif kind not in PHYSICAL_CLASSES:
            cells += width * height
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True, help="the netlist that the layout started from")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--start", type=float, default=54.0, help="planned starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="points either side of the start")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    results = []
    try:
        sizes = read_lef_sizes(arguments.lef)
        die = read_setting(arguments.config, "DIE_AREA")
        x0, y0, x1, y1 = read_setting(arguments.config, "CORE_AREA")
        core = (x1 - x0) * (y1 - y0)
        lines.append(f"{arguments.level}  core {x1 - x0:.3f} x {y1 - y0:.3f} um = {core:,.1f} um2 ({arguments.config})")

        # every plain flop is counted as the scan flop that replaces it right after the floorplan
        instances = read_netlist(arguments.netlist)
        masters = []
        swapped = 0
        for _, master in instances:
            twin = SCAN_TWIN.fullmatch(master)
            if twin:
                master = "SDFH" + twin.group(1)
                swapped += 1
            masters.append(master)
        cells, macros = instance_area(masters, sizes, arguments.netlist)
        start = 100.0 * (cells + macros) / core
        lines.append(f"  start  {len(instances):,} instances of {shown(arguments.netlist)}, {swapped:,} flops as scan flops")
        lines.append(f"         cells {cells:,.1f} + macros {macros:,.1f} = {cells + macros:,.1f} um2, {start:.2f}%")

        design = read_def(arguments.def_file)
        placed_die = [value / design["units"] for value in design["die"]]
        if any(abs(a - b) > 0.001 for a, b in zip(placed_die, die)):
            raise InputError(f"{arguments.def_file}: die {placed_die} differs from DIE_AREA {die}")
        final_cells, final_macros = instance_area([master for _, master in design["components"]], sizes,
                                                  arguments.def_file)
        spares = [master for name, master in design["components"] if name.startswith("spare_c")]
        spare_cells, _ = instance_area(spares, sizes, arguments.def_file)
        with_spares = 100.0 * (cells + macros + spare_cells) / core
        lines.append(f"  spares {len(spares):,} cells {spare_cells:,.1f} um2, start with them {with_spares:.2f}%")
        final = 100.0 * (final_cells + final_macros) / core
        lines.append(f"  final  {len(design['components']):,} components of {shown(arguments.def_file)}")
        lines.append(f"         cells {final_cells:,.1f} + macros {final_macros:,.1f} = "
                     f"{final_cells + final_macros:,.1f} um2, {final:.2f}% (taps and fill not counted)")

        results.append((abs(start - arguments.start) <= arguments.tolerance,
                        f"{arguments.level}: starting utilization {start:.2f}% (plan {arguments.start:g}% "
                        f"+/- {arguments.tolerance:g} points)"))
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

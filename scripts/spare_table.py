#!/usr/bin/env python3
"""Table of a level's spare clusters and revision bit cells, with their places and nets, for a metal ECO."""

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

from cell_classes import SPARE, InputError, read_def, read_lefs, read_spare_cluster
from spare_check import box, read_places

BIT_CELL = re.compile(r"(.*[./])?u_revision[./]g_bit\[(\d+)\][./]u_bit[./]u_(high|low)")
TIE_OUTPUT = {"high": "H", "low": "L"}


def table(columns, rows):
    """A simple reStructuredText table whose cells hold no spaces, so that it splits on white space."""
    rows = [[str(value) for value in row] for row in rows]
    widths = [max([len(title)] + [len(row[index]) for row in rows]) for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def heading(text, mark):
    return [text, mark * len(text)]


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def um(value):
    return f"{value:.3f}"


class Layout:
    def __init__(self, def_path, macros):
        self.components, self.nets = read_def(def_path)
        layout = read_places(def_path)
        self.places = layout["places"]
        self.die = layout["die"]
        self.macros = macros
        self.pin_net = {}
        for name, net in self.nets.items():
            for inst, pin in net["pins"]:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = name

    def box(self, inst):
        master = self.components[inst]
        if master not in self.macros:
            raise InputError(f"{inst}: no LEF gives the size of {master}")
        place = self.places.get(inst)
        if place is None or place[0] == "UNPLACED":
            raise InputError(f"{inst} is not placed")
        return box(place, self.macros[master]["size"])

    def loads(self, net_name, driver):
        return [f"{inst}/{pin}" for inst, pin in self.nets[net_name]["pins"] if (inst, pin) != driver]


def cluster_rows(layout, spares, problems):
    clusters = defaultdict(dict)
    for inst in layout.components:
        found = SPARE.fullmatch(inst)
        if found:
            clusters[found.group(1)][found.group(2)] = inst
    if not clusters:
        problems.append("no spare cluster in the layout")

    summary = []
    cells = []
    for number, members in sorted(clusters.items()):
        missing = sorted(set(spares) - set(members))
        extra = sorted(set(members) - set(spares))
        if missing or extra:
            problems.append(f"spare_c{number}: missing {' '.join(missing) or 'none'}, not listed "
                            f"{' '.join(extra) or 'none'}")
            continue
        boxes = {kind: layout.box(inst) for kind, inst in members.items()}
        x0 = min(b[0] for b in boxes.values())
        y0 = min(b[1] for b in boxes.values())
        x1 = max(b[2] for b in boxes.values())
        y1 = max(b[3] for b in boxes.values())

        nets = []
        for suffix, driver in (("high", (members["tiehi"], "H")), ("low", (members["tielo"], "L")),
                               ("gclk", (members["gate"], "GCLK"))):
            name = f"spare_c{number}_{suffix}"
            if layout.pin_net.get(driver) != name:
                problems.append(f"{driver[0]} {driver[1]} is on {layout.pin_net.get(driver) or 'no net'}, not {name}")
            nets.append(name)
        clock = layout.pin_net.get((members["gate"], "CLK"))
        if clock is None:
            problems.append(f"{members['gate']} CLK is open")
        summary.append([int(number), um(x0), um(y0), um(x1), um(y1), um((x0 + x1) / 2), um((y0 + y1) / 2)]
                       + nets + [clock or "-"])

        for kind in spares:
            inst = members[kind]
            status, x, y, orient = layout.places[inst]
            if layout.components[inst] != spares[kind]:
                problems.append(f"{inst} is {layout.components[inst]}, the cluster list gives {spares[kind]}")
            cells.append([int(number), kind, inst, layout.components[inst], um(x), um(y), orient, status])
    return summary, cells


def revision_rows(layout, expected, problems):
    pairs = defaultdict(dict)
    for inst in layout.components:
        found = BIT_CELL.fullmatch(inst)
        if found:
            pairs[int(found.group(2))][found.group(3)] = inst
    if sorted(pairs) != list(range(expected)):
        problems.append(f"revision bit cells of bits {sorted(pairs)}, expected bits 0 to {expected - 1}")

    # A bit cell drives its bit when its output net has a load; the other cell of the pair is left open.
    bits = []
    cells = []
    value = 0
    for bit, pair in sorted(pairs.items()):
        if set(pair) != {"high", "low"}:
            problems.append(f"revision bit {bit} has only its {' '.join(pair)} cell")
            continue
        driving = []
        for side in ("high", "low"):
            inst = pair[side]
            driver = (inst, TIE_OUTPUT[side])
            net_name = layout.pin_net.get(driver)
            loads = layout.loads(net_name, driver) if net_name else []
            if loads:
                driving.append((side, net_name, loads))
            status, x, y, orient = layout.places[inst]
            cells.append([bit, side, inst, layout.components[inst], um(x), um(y), orient, status,
                          "yes" if loads else "no"])
        if len(driving) != 1:
            problems.append(f"revision bit {bit}: {len(driving)} cells of its pair drive a load, not one")
            continue
        side, net_name, loads = driving[0]
        value |= (side == "high") << bit
        bits.append([bit, int(side == "high"), pair[side], net_name, ",".join(loads)])
    return bits, cells, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--spare-cluster", required=True)
    parser.add_argument("--revision-bits", type=int, default=0, help="bit cell pairs that the level must hold")
    parser.add_argument("--block", action="append", default=[], help="master of a placed block to list")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    try:
        macros = read_lefs(arguments.lef)
        spares = read_spare_cluster(arguments.spare_cluster)
        layout = Layout(arguments.def_file, macros)
        clusters, cells = cluster_rows(layout, spares, problems)
        bits, bit_cells, value = revision_rows(layout, arguments.revision_bits, problems) \
            if arguments.revision_bits else ([], [], 0)
    except (InputError, ValueError, OSError, KeyError) as error:
        print(f"{arguments.level}: no table: {error}")
        return 1
    if problems:
        for problem in problems[:20]:
            print(f"{arguments.level}: {problem}")
        print(f"{arguments.level}: no table, {len(problems)} problems")
        return 1

    title = f"Spare cells of {arguments.level}"
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    lines = heading(title, "=") + [""]
    lines += paragraph(f"Written by scripts/spare_table.py (make spare-tables) from the final layout of "
                       f"{arguments.level} ({os.path.basename(arguments.def_file)}). Positions are in um in the "
                       f"level's own coordinates (die {um(width)} x {um(height)} um), and a cell is given by its "
                       f"lower-left corner and orientation.")

    lines += heading("Clusters", "-") + [""]
    lines += paragraph(f"{len(clusters)} clusters of {len(spares)} cells. The tie nets hold every spare input, "
                       "the gated clock net clocks the cluster's two spare flops, and the gate clock net is the "
                       "core_clk leaf at the spare gate's CLK. A cluster's box is x0 y0 to x1 y1.")
    lines += table(["cluster", "x0", "y0", "x1", "y1", "centre_x", "centre_y", "tie_high_net", "tie_low_net",
                    "gated_clock_net", "gate_clock_net"], clusters) + [""]

    lines += heading("Cluster cells", "-") + [""]
    lines += table(["cluster", "kind", "instance", "master", "x", "y", "orient", "status"], cells) + [""]

    blocks = sorted((inst, master) for inst, master in layout.components.items() if master in arguments.block)
    if blocks:
        lines += heading("Placed blocks", "-") + [""]
        lines += paragraph("A block's spares are listed in its own table. In this level they lie at those "
                           "positions moved to the block's lower-left corner and turned by its orientation, and "
                           "in the flat view they are named INSTANCE/spare_cNNN_KIND.")
        lines += table(["instance", "master", "x", "y", "orient"],
                       [[inst, master, um(layout.places[inst][1]), um(layout.places[inst][2]),
                         layout.places[inst][3]] for inst, master in blocks]) + [""]

    lines += heading("Revision field", "-") + [""]
    if bits:
        lines += paragraph("Each bit has a tie-high and a tie-low cell, and the one whose net has a load drives "
                           f"the bit. The field reads 0x{value:02X}.")
        lines += table(["bit", "value", "driving_cell", "net", "loads"], bits) + [""]
        lines += table(["bit", "cell", "instance", "master", "x", "y", "orient", "status", "drives"],
                       bit_cells) + [""]
    else:
        lines += paragraph("The level has no revision field.")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    reading = f", revision field 0x{value:02X}" if bits else ""
    print(f"{arguments.out}: {len(clusters)} clusters, {len(cells)} spare cells, {len(bit_cells)} revision bit "
          f"cells{reading}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

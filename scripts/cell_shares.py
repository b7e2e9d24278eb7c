#!/usr/bin/env python3
"""Hold-buffer area and SLVT count as shares of the standard cells of a layout, by level and flat."""

import argparse
import os
import re
import sys
from collections import Counter


def shown(path):
    """A path as the project names it: relative to the folder the report is made in, where it lies below it."""
    full = os.path.abspath(path)
    here = os.getcwd()
    return os.path.relpath(full, here) if full.startswith(here + os.sep) else path


# hold repair names every buffer that it inserts holdN, as the flow's stage report expects
HOLD_BUFFER = re.compile(r"hold\d+")
PHYSICAL_CLASSES = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "tap", "CORE ANTENNACELL": "antenna",
                    "ENDCAP": "tap"}
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        found = 0
        macro = None
        in_properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif macro is None and words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": None, "size": None, "line": number}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and macro["size"] is None:
                    if len(words) != 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", macro["name"]]:
                    if macro["class"] is None or macro["size"] is None:
                        raise InputError(f"{path}:{macro['line']}: macro {macro['name']} has no CLASS or SIZE")
                    sizes[macro["name"]] = (macro["size"][0], macro["size"][1], macro["class"])
                    found += 1
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: macro {macro['name']} has no END line")
        if not found:
            raise InputError(f"{path}: no macro found")
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    design = {"path": path, "units": None, "die": None, "components": []}
    declared = None
    section = "header"
    statement = []
    start = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if section == "header":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [word for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}:{number}: unparsed DIEAREA line: {line.strip()}")
                    design["die"] = tuple(int(value) for value in numbers)
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise InputError(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()}")
                    declared = int(words[1])
                    section = "components"
            elif section == "components":
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise InputError(f"{path}:{start}: component without its closing ';'")
                    section = "rest"
                    continue
                for word in words:
                    if not statement:
                        start = number
                    statement.append(word)
                    if word == ";":
                        design["components"].append(parse_component(path, start, statement))
                        statement = []
            elif words[:2] == ["END", "DESIGN"]:
                section = "end"
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line before the components")
    if section in ("header", "components"):
        raise InputError(f"{path}: ends inside the {section} (truncated?)")
    if section != "end":
        raise InputError(f"{path}: no END DESIGN line (truncated?)")
    if len(design["components"]) != declared:
        raise InputError(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def parse_component(path, number, words):
    if len(words) < 4 or words[0] != "-" or (len(words) > 4 and words[3] != "+"):
        raise InputError(f"{path}:{number}: unparsed component: {' '.join(words)[:120]}")
    return words[1].replace("\\", ""), words[2]


def classify(design, sizes):
    unknown = sorted({master for _, master in design["components"] if master not in sizes})
    if unknown:
        raise InputError(f"{design['path']}: no LEF for {len(unknown)} of its masters: {' '.join(unknown[:6])}")

    tally = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "vt": Counter(), "vt_area": Counter(),
             "hold_masters": Counter(), "macros": Counter(), "macro_area": 0.0, "physical": Counter(),
             "physical_area": 0.0}
    for name, master in design["components"]:
        width, height, kind = sizes[master]
        area = width * height
        if kind.startswith("BLOCK"):
            tally["macros"][master] += 1
            tally["macro_area"] += area
            continue
        if kind in PHYSICAL_CLASSES:
            tally["physical"][PHYSICAL_CLASSES[kind]] += 1
            tally["physical_area"] += area
            continue
        if not kind.startswith("CORE"):
            raise InputError(f"{design['path']}: {name} ({master}) is of class {kind}, which is not counted")

        tally["cells"] += 1
        tally["area"] += area
        vt = next((value for suffix, value in VT_SUFFIX.items() if master.endswith(suffix)), None)
        if vt is None:
            raise InputError(f"{design['path']}: {master} has no threshold suffix")
        tally["vt"][vt] += 1
        tally["vt_area"][vt] += area
        if HOLD_BUFFER.fullmatch(name):
            tally["hold"] += 1
            tally["hold_area"] += area
            tally["hold_masters"][master] += 1
    if not tally["cells"]:
        raise InputError(f"{design['path']}: no standard cells")
    return tally


def add_tallies(parts):
    total = {}
    for tally, count in parts:
        for key, value in tally.items():
            scaled = Counter({item: number * count for item, number in value.items()}) \
                if isinstance(value, Counter) else value * count
            total[key] = total[key] + scaled if key in total else scaled
    return total


def describe(title, tally):
    lines = [title]
    macros = ", ".join(f"{count} {master}" for master, count in sorted(tally["macros"].items()))
    physical = ", ".join(f"{kind} {count:,}" for kind, count in sorted(tally["physical"].items()))
    lines.append(f"  standard cells  {tally['cells']:>8,}  {tally['area']:>10,.1f} um2")
    lines.append(f"  macros          {sum(tally['macros'].values()):>8,}  {tally['macro_area']:>10,.1f} um2"
                 f"  ({macros or 'none'}), not counted")
    lines.append(f"  physical only   {sum(tally['physical'].values()):>8,}  {tally['physical_area']:>10,.1f} um2"
                 f"  ({physical or 'none'}), not counted")
    hold_masters = ", ".join(f"{master} {count:,}" for master, count in tally["hold_masters"].most_common(4))
    lines.append(f"  hold buffers    {tally['hold']:>8,}  {tally['hold_area']:>10,.1f} um2"
                 f"  {100.0 * tally['hold_area'] / tally['area']:6.2f}% of cell area  ({hold_masters or 'none'})")
    for vt in ("SLVT", "LVT", "RVT"):
        lines.append(f"  {vt:<15} {tally['vt'][vt]:>8,}  {tally['vt_area'][vt]:>10,.1f} um2"
                     f"  {100.0 * tally['vt'][vt] / tally['cells']:6.2f}% of cells, "
                     f"{100.0 * tally['vt_area'][vt] / tally['area']:.2f}% of cell area")
    return lines


def judge(title, tally, hold_limit, slvt_limit):
    hold = 100.0 * tally["hold_area"] / tally["area"]
    slvt = 100.0 * tally["vt"]["SLVT"] / tally["cells"]
    return [(hold <= hold_limit, f"{title}: hold buffers {hold:.2f}% of cell area (limit {hold_limit:g}%)"),
            (slvt <= slvt_limit, f"{title}: SLVT {slvt:.2f}% of cells (limit {slvt_limit:g}%)")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                        help="layout of a partition that the level places, for the flat figures")
    parser.add_argument("--hold-limit", type=float, default=10.0, help="percent of cell area")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    results = []
    try:
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        tally = classify(design, sizes)
        lines += describe(f"{arguments.level}  {shown(arguments.def_file)}", tally)
        results += judge(arguments.level, tally, arguments.hold_limit, arguments.slvt_limit)

        parts = [(tally, 1)]
        opened = {}
        for item in arguments.partition:
            master, _, path = item.partition("=")
            count = tally["macros"][master]
            if not count:
                raise InputError(f"{arguments.def_file} places no {master}")

            # the partition's die must match the abstract that the level placed, or the figures mix two layouts
            partition = read_def(path)
            x0, y0, x1, y1 = (value / partition["units"] for value in partition["die"])
            die = (x1 - x0, y1 - y0)
            if any(abs(a - b) > 0.001 for a, b in zip(die, sizes[master][:2])):
                raise InputError(f"{path}: die {die[0]} x {die[1]} um, but the LEF of {master} is "
                                 f"{sizes[master][0]} x {sizes[master][1]} um")
            part_tally = classify(partition, sizes)
            lines += describe(f"{master}  {shown(path)}", part_tally)
            results += judge(master, part_tally, arguments.hold_limit, arguments.slvt_limit)
            parts.append((part_tally, count))
            opened[master] = count

        if opened:
            flat = add_tallies(parts)
            for master in opened:
                del flat["macros"][master]
            flat["macro_area"] = sum(count * sizes[master][0] * sizes[master][1]
                                     for master, count in flat["macros"].items())
            title = " and ".join(f"{count} x {master}" for master, count in opened.items())
            lines += describe(f"flat: {arguments.level} with {title}", flat)
            results += judge("flat", flat, arguments.hold_limit, arguments.slvt_limit)
    except (InputError, ValueError) as error:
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

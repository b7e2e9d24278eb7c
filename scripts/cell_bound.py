#!/usr/bin/env python3
"""Placed cells of the flat block by class, from both levels' class summaries, held to the bound on their sum."""

import argparse
import re
import sys


def fail(message):
    print(f"cell_bound: {message}")
    sys.exit(1)


def read_classes(path):
    try:
        text = open(path).read()
    except OSError:
        fail(f"missing class summary {path}: make cell-classes writes it")
    rows = {}
    for line in text.splitlines():
        match = re.match(r"  (\S.*?)\s{2,}([\d,]+)\s+([\d,.]+)(\s|$)", line)
        if match:
            rows[match.group(1)] = (int(match.group(2).replace(",", "")), float(match.group(3).replace(",", "")))
    for needed in ("placed cells without taps", "tap and row-end cells", "hold buffers"):
        if needed not in rows:
            fail(f"{path} has no row '{needed}'")
    if not re.search(r"^\d+ passed, 0 failed$", text, re.M):
        fail(f"{path} is the summary of a failed class check")
    return rows


def count_copies(def_path, master):
    copies = 0
    try:
        with open(def_path) as layout:
            for line in layout:
                if re.match(rf"\s*-\s+\S+\s+{re.escape(master)}\s", line):
                    copies += 1
    except OSError:
        fail(f"missing layout {def_path}")
    if copies == 0:
        fail(f"{def_path} places no {master}")
    return copies


def pending_reason(path, key):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="class summary of the partition")
    parser.add_argument("--top", required=True, help="class summary of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--master", default="bank_partition")
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", default="placed_cells_flat")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    partition = read_classes(arguments.partition)
    top = read_classes(arguments.top)
    copies = count_copies(arguments.top_def, arguments.master)

    skipped = {"placed cells", "tap and row-end cells", "fillers, not counted", "decaps, not counted",
               "macros, not counted"}
    # counted within their class already, so listed below the sum
    subsets = ["spare cells, SLVT"]
    lines = [f"flat placed cells: {copies} x {arguments.master} and the top, tap and row-end cells left out",
             f"  {'class':36s} {'partition':>10s} {'top':>10s} {'flat':>10s}"]
    for name in partition:
        if name in skipped or name in subsets or name == "placed cells without taps":
            continue
        inner = partition[name][0]
        outer = top.get(name, (0, 0.0))[0]
        lines.append(f"  {name:36s} {inner:10,d} {outer:10,d} {copies * inner + outer:10,d}")
    total_partition = partition["placed cells without taps"][0]
    total_top = top["placed cells without taps"][0]
    flat = copies * total_partition + total_top
    lines.append(f"  {'placed cells without taps':36s} {total_partition:10,d} {total_top:10,d} {flat:10,d}")
    for name in subsets:
        inner = partition.get(name, (0, 0.0))[0]
        outer = top.get(name, (0, 0.0))[0]
        lines.append(f"  {name:36s} {inner:10,d} {outer:10,d} {copies * inner + outer:10,d}")

    reason = pending_reason(arguments.pending, arguments.key)
    met = flat <= arguments.max
    if met and reason is None:
        verdict = f"PASS placed cells flat {flat:,} (at most {arguments.max:,})"
    elif met:
        verdict = f"FAIL placed cells flat {flat:,} meets its bound, so the pending row {arguments.key} must go"
    elif reason is None:
        verdict = f"FAIL placed cells flat {flat:,}, over the bound of {arguments.max:,} by {flat - arguments.max:,}"
    else:
        verdict = (f"OPEN placed cells flat {flat:,}, over the bound of {arguments.max:,} by "
                   f"{flat - arguments.max:,}; pending: {reason}")
    lines.append(verdict)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if verdict.startswith("FAIL") else 0)


if __name__ == "__main__":
    main()

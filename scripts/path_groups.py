#!/usr/bin/env python3
"""Failing setup ends of the flat design by path group, from the table that scripts/flat_paths.tcl writes."""
import argparse
import re
import sys

# first match wins; a start or end pattern of None matches anything
GROUPS = [
    ("arm crossing into the service register and queue", r"^u_address\.", r"^u_partition\d/"),
    ("queue head into the conflict compare", r"^u_partition\d/u_queue\.",
     r"stored_(same_word|conflict|wdata)"),
    ("replay loop", r"^u_partition\d/service_pending", None),
    ("grant into the bank SRAMs and their gates", r"^u_partition\d/g_service_lane\[\d+\]\.stored_bank", None),
    ("read return into the response register", r"^u_partition\d/", r"^u_merge\."),
    ("rsp_pop round trip", r"^u_partition\d/u_fifo\.head_valid", r"^u_partition\d/"),
    ("req_stall to req_ready", r"^u_partition\d/u_queue\.full", r"^req_ready$"),
    ("control port to req_ready", r"^u_control_", r"^req_ready$"),
    ("descriptor SRAM into the address stage", r"^u_descriptor\.", r"^u_address\."),
    ("descriptor SRAM into the error status", r"^u_descriptor\.", r"^u_control_core\."),
    ("response outputs", None, r"^rsp_"),
    ("scan outputs", None, r"^scan_out"),
    ("pass-through", r"^(pt_in|u_pass_through)", None),
    ("request inputs", r"^req_", None),
    ("control port crossing", r"^u_control_cfg\.", None),
    ("control port core side", r"^u_control_core\.", None),
    ("inside a partition", r"^u_partition(\d)/", r"^u_partition\d/"),
]


def group_of(start, end):
    for name, start_pattern, end_pattern in GROUPS:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="tab-separated ends: slack, start, end, points")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    groups = {}
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{args.table}:{number}: expected 4 fields, found {len(fields)}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{args.table}:{number}: slack is not a number: {fields[0]}")
            if slack >= 0:
                continue
            name = group_of(fields[1], fields[2])
            count, worst, path = groups.get(name, (0, None, None))
            if worst is None or slack < worst:
                worst, path = slack, (fields[1], fields[2])
            groups[name] = (count + 1, worst, path)

    if args.title:
        print(args.title)
    print(f"{'group':48} {'ends':>6} {'worst ps':>9}  worst path")
    order = [name for name, _, _ in GROUPS] + ["other"]
    for name in sorted(groups, key=lambda name: groups[name][1]):
        count, worst, (start, end) = groups[name]
        print(f"{name:48} {count:6d} {worst:9.1f}  {start} -> {end}")
    print(f"{'all':48} {sum(value[0] for value in groups.values()):6d}")
    unknown = set(groups) - set(order)
    if unknown:
        sys.exit(f"groups without an order: {sorted(unknown)}")


if __name__ == "__main__":
    main()

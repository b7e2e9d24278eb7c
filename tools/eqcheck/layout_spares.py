#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def read_instances(path):
    instances = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                current = [match.group(1), match.group(2).lstrip("\\"), match.group(3)]
            else:
                current[2] += line
            if current[2].rstrip().endswith(");"):
                pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)", current[2]))
                instances.append((current[0], current[1], pins))
                current = None
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cluster", required=True, help="spare cluster list, lines of kind and master")
    args = parser.parse_args()

    kinds = {}
    with open(args.cluster) as cluster:
        for line in cluster:
            fields = line.split()
            if len(fields) == 2 and not line.startswith("#"):
                kinds[fields[0]] = fields[1]
    spare_name = re.compile(r"^spare_c(\d{3})_(%s)$" % "|".join(sorted(kinds, key=len, reverse=True)))

    with open(args.report) as report_file:
        report = json.load(report_file)
    counted = report.get("counted")
    if not counted:
        print(f"spares: no register counts in {args.report} (verdict {report.get('verdict')})")
        return 1

    # spares and bit cells of this level
    clusters = set()
    spare_registers = []
    spare_cells = []
    bit_cells = []
    net_uses = Counter()
    for master, name, pins in read_instances(args.netlist):
        net_uses.update(pins.values())
        match = spare_name.match(name)
        if match:
            clusters.add(match.group(1))
            if REGISTER_MASTER.match(master):
                spare_registers.append((name, master, pins))
            else:
                spare_cells.append((name, master, pins))
        elif "u_revision" in name and master.startswith(("TIEHI", "TIELO")):
            bit_cells.append((name, master, pins))

    # outputs of spares that leave their own cluster, as after an ECO
    def outputs_in_use(pins):
        return sorted(net for pin, net in pins.items() if pin in OUTPUT_PINS and not net.startswith("spare_c"))

    in_use = [name for name, _, pins in spare_registers + spare_cells if outputs_in_use(pins)]
    idle_registers = [name for name, _, pins in spare_registers if not outputs_in_use(pins)]

    golden_stores, netlist_stores = counted["stores"]
    unpaired = netlist_stores - golden_stores
    dropped = counted["instances_dropped"][1]
    let_off = counted["sinks_let_off"]
    logic_kinds = Counter(master for _, master, _ in spare_cells)
    print(f"spares: {len(clusters)} clusters, {len(spare_registers) + len(spare_cells)} cells")
    if report.get("exit_code") != 0:
        print(f"spares left out of the proof: all, because the check gave no proof (verdict {report.get('verdict')})")
        return 1
    idle_cells = sum(1 for _, _, pins in spare_cells if not outputs_in_use(pins))
    print(f"spare flops and clock gates: {len(spare_registers)} read and kept, {len(idle_registers)} idle ones as "
          f"registers without a partner in the RTL, in the proof whatever they hold (registers: RTL {golden_stores}, "
          f"netlist {netlist_stores})")
    print(f"spare logic and tie cells: {len(spare_cells)} read and kept, {idle_cells} with outputs open or inside "
          f"their cluster, on which no compared point depends")
    if logic_kinds:
        print(f"spare logic and tie cells by master: "
              f"{', '.join(f'{count} {master}' for master, count in sorted(logic_kinds.items()))}")
    for name in in_use:
        print(f"spare in use, its output leaves the cluster: {name}")
    if bit_cells:
        driving = [name for name, _, pins in bit_cells
                   if any(net_uses[net] > 1 for pin, net in pins.items() if pin in OUTPUT_PINS)]
        print(f"revision bit cells: {len(bit_cells)} read and kept, {len(driving)} driving a bit, "
              f"{len(bit_cells) - len(driving)} with an open output")

    # what the checker left out, by its own counts
    status = 0
    if dropped or let_off:
        print(f"left out of the proof: {dropped} instances dropped, {let_off} cells that only load a net let off, "
              f"which the report does not name")
        status = 1
    else:
        print("spares left out of the proof: none")
    if unpaired != len(idle_registers):
        print(f"registers without a partner: {unpaired}, of which idle spares: {len(idle_registers)}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

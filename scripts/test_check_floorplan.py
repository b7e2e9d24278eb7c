#!/usr/bin/env python3
"""The floorplan check's own test: it must pass a good layout and fail each bad copy on the item that was broken.

The partition's cases are copies of its placed DEF. The top's cases are copies of a small top written here, with the
top's die, the four partitions and the two descriptor SRAMs where the floorplan puts them, one pin of each port
group on its side, and chains of a few flops each, since CI builds the partition's layout only. Each case runs the
check as make runs it and looks for its verdict.
"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_classes import read_lefs  # noqa: E402
from check_floorplan import PLATFORM_LEF, Connections, Def  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
SPARE_CLUSTER = os.path.join(ROOT, "flow", "common", "spare_cluster.txt")
CONFIG = {level: os.path.join(ROOT, "flow", level, "config.mk") for level in ("bank_partition", "operand_store")}
KIT_LEFS = [os.path.join(PLATFORM_LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def setting(config, name):
    return re.search(rf"^export {name}\s*\??=\s*(.+)$", open(config).read(), re.M).group(1).split()


class Layout:
    """A DEF as text, with the edits that the bad copies need."""

    def __init__(self, text):
        self.text = text

    def nets(self):
        start = self.text.index("\nNETS ")
        return start, self.text.index("\nEND NETS", start)

    def move(self, inst, pin, net):
        """Take one instance pin off its net and put it on another."""
        token = f" ( {escaped(inst)} {pin} )"
        start, end = self.nets()
        where = self.text.find(token, start, end)
        if where < 0 or self.text.find(token, where + 1, end) >= 0:
            raise RuntimeError(f"{inst} {pin} is not on exactly one net")
        self.text = self.text[:where] + self.text[where + len(token):]
        start, end = self.nets()
        head = re.compile(rf"^    - {re.escape(escaped(net))}(?= )", re.M).search(self.text, start, end)
        if not head:
            raise RuntimeError(f"no net {net}")
        self.text = self.text[:head.end()] + token + self.text[head.end():]

    def move_pin(self, port, x=None, y=None):
        """Place a port at new coordinates in um."""
        entry = re.compile(rf"^    - {re.escape(port)} \+ NET .*?;", re.M | re.S).search(self.text)
        if not entry:
            raise RuntimeError(f"no pin {port}")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group(0))
        new_x = place.group(2) if x is None else str(round(x * 1000))
        new_y = place.group(3) if y is None else str(round(y * 1000))
        changed = entry.group(0).replace(place.group(0), f"+ {place.group(1)} ( {new_x} {new_y} )")
        self.text = self.text[:entry.start()] + changed + self.text[entry.end():]

    def shift(self, inst, dx):
        """Move a component east by dx um."""
        entry = re.compile(rf"^    - {re.escape(escaped(inst))} \S+ \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                           re.M).search(self.text)
        if not entry:
            raise RuntimeError(f"no component {inst}")
        x = int(entry.group(2)) + round(dx * 1000)
        changed = entry.group(0).replace(f"( {entry.group(2)} {entry.group(3)} )", f"( {x} {entry.group(3)} )")
        self.text = self.text[:entry.start()] + changed + self.text[entry.end():]

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.text)


class Chains:
    """Chains of a layout as the check traces them, to pick the flops that a bad copy moves."""

    def __init__(self, path, lefs):
        design = Def(path)
        inputs = {name for name, direction in design.directions.items() if direction == "INPUT"}
        self.connections = Connections(path, read_lefs(KIT_LEFS + lefs), inputs)
        self.flops = {}
        for name in design.pins:
            found = re.fullmatch(r"scan_out\[(\d+)\]", name)
            if found:
                chain, error = self.connections.trace_chain(name)
                if error:
                    raise RuntimeError(error)
                self.flops[int(found.group(1))] = chain["flops"]

    def net(self, inst, pin):
        return self.connections.net_of[(inst, pin)]

    def port_net(self, port):
        return self.connections.net_of[("PIN", port)]


def lengthen(layout, chains, into, source, count, start):
    """Move a run of count flops from position start of chain source to the same position of chain into."""
    run = chains.flops[source][start:start + count]
    after = chains.flops[source][start + count]
    target = chains.flops[into][start]
    before_run = chains.net(run[0], "SI")
    after_run = chains.net(after, "SI")
    before_target = chains.net(target, "SI")
    layout.move(after, "SI", before_run)
    layout.move(run[0], "SI", before_target)
    layout.move(target, "SI", after_run)


def drop(layout, chains, chain, position):
    """Leave one flop out of a chain: the next flop takes its scan input."""
    flop, following = chains.flops[chain][position:position + 2]
    layout.move(following, "SI", chains.net(flop, "SI"))


def partition_cases(path):
    chains = Chains(path, [])
    good = open(path).read()
    design = Def(path)
    top = design.die[3]
    cases = [("the placed partition as built", None, lambda layout: None)]

    def clock(layout):
        layout.move(chains.flops[3][5], "CLK", chains.port_net("scan_en"))
    cases.append(("one flop of chain 3 clocked from scan_en", r"FAIL chain 3: ", clock))
    count = len(chains.flops[1]) * 12 // 100
    cases.append((f"{count} flops of chain 1 moved into chain 0", r"FAIL chains 0 1 2 3 4 5 6 7 of .* worst chain",
                  lambda layout: lengthen(layout, chains, 0, 1, count, 10)))
    cases.append(("one flop of chain 5 left off its chain", r"FAIL every scan flop of the function on one chain",
                  lambda layout: drop(layout, chains, 5, 100)))

    def crossed(layout):
        layout.move(chains.flops[2][0], "SI", chains.net(chains.flops[3][0], "SI"))
    cases.append(("chain 2 fed from scan_in[3]", r"FAIL every chain traced", crossed))
    cases.append(("req_valid on the north edge", r"FAIL every signal pin on the south",
                  lambda layout: layout.move_pin("req_valid", y=top)))
    return [(name, "bank_partition", "placed", good, [], expected, edit) for name, expected, edit in cases]


def top_layout(folder):
    """A small top with the floorplan of the plan and 40 chains, and a LEF of the partition's outline."""
    die = [float(value) for value in setting(CONFIG["operand_store"], "DIE_AREA")]
    width, height = (float(value) for value in setting(CONFIG["bank_partition"], "DIE_AREA")[2:])
    lef = os.path.join(folder, "bank_partition.lef")
    with open(lef, "w") as out:
        out.write(f"VERSION 5.8 ;\nMACRO bank_partition\n  CLASS BLOCK ;\n  SIZE {width} BY {height} ;\n")
        pins = [(f"scan_in[{index}]", "INPUT") for index in range(8)] + \
            [(f"scan_out[{index}]", "OUTPUT") for index in range(8)] + [("core_clk", "INPUT")]
        for pin, direction in pins:
            out.write(f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n")
        out.write("END bank_partition\nEND LIBRARY\n")

    um = lambda value: round(value * 1000)
    components, pins, nets = [], [], {}
    channel_x = 1.08 + width + 11.97 / 2
    arm_y = 1.08 + height + 90.18 / 2
    sides = {"west": (0.0, arm_y), "east": (die[2], arm_y), "south": (channel_x, 0.0), "north": (channel_x, die[3])}

    def pin(name, direction, side, offset=0.0):
        x, y = sides[side]
        x, y = (x, y + offset) if side in ("west", "east") else (x + offset, y)
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( {um(x)} {um(y)} ) N ;")
        nets.setdefault(name, []).append(f"( PIN {name} )")

    def place(name, master, x, y, orient="N", status="PLACED"):
        components.append(f"    - {escaped(name)} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")

    def connect(net, inst, pin_name):
        nets.setdefault(net, []).append(f"( {escaped(inst)} {pin_name} )")

    for name, direction, side in [("req_valid", "INPUT", "west"), ("req_ready", "OUTPUT", "west"),
                                  ("req_wdata[0]", "INPUT", "west"), ("rsp_valid", "OUTPUT", "west"),
                                  ("rsp_rdata[0]", "OUTPUT", "west"), ("pt_in_valid", "INPUT", "south"),
                                  ("pt_in_data[0]", "INPUT", "south"), ("pt_out_valid", "OUTPUT", "north"),
                                  ("pt_out_data[0]", "OUTPUT", "north"), ("cfg_req", "INPUT", "east"),
                                  ("cfg_ack", "OUTPUT", "east"), ("core_rst_n", "INPUT", "east"),
                                  ("cfg_rst_n", "INPUT", "east"), ("scan_en", "INPUT", "east")]:
        pin(name, direction, side)
    pin("core_clk", "INPUT", "east", 2.0)
    pin("cfg_clk", "INPUT", "east", 4.0)
    for index in range(40):
        pin(f"scan_in[{index}]", "INPUT", "east", 6.0 + index * 0.5)
        pin(f"scan_out[{index}]", "OUTPUT", "east", -6.0 - index * 0.5)

    for index, (orient, x, y) in enumerate([("N", 1.08, 1.08 + height + 90.18), ("FN", 1.08 + width + 11.97, 1.08 +
                                            height + 90.18), ("FS", 1.08, 1.08), ("S", 1.08 + width + 11.97, 1.08)]):
        name = f"u_partition{index}"
        place(name, "bank_partition", x, y, orient, "FIXED")
        connect("core_clk", name, "core_clk")
        for chain in range(8):
            top_chain = 8 + 8 * index + chain
            connect(f"scan_in[{top_chain}]", name, f"scan_in[{chain}]")
            connect(f"scan_out[{top_chain}]", name, f"scan_out[{chain}]")
    for index in range(2):
        place(f"u_descriptor.g_sram[{index}].u_sram.u_macro", "fakeram7_64x28", 25.08, 151.92 - 7.968 * index, "FN",
              "FIXED")

    place("clkbuf_core", "BUFx4_ASAP7_75t_L", 300.0, 150.0)
    connect("core_clk", "clkbuf_core", "A")
    connect("core_clk_leaf", "clkbuf_core", "Y")
    place("u_gate.u_icg", "ICGx2_ASAP7_75t_L", 300.0, 152.0)
    connect("core_clk_leaf", "u_gate.u_icg", "CLK")
    connect("gated_clk", "u_gate.u_icg", "GCLK")
    # an inverted copy of the clock with no load, for the case of a flop on the falling edge
    place("clkinv_falling", "INVx2_ASAP7_75t_L", 300.0, 154.0)
    connect("core_clk_leaf", "clkinv_falling", "A")
    connect("core_clk_falling", "clkinv_falling", "Y")
    for chain in range(8):
        count = 3 if chain == 7 else 12
        clock = "cfg_clk" if chain == 7 else ("gated_clk" if chain % 2 else "core_clk_leaf")
        place(f"scan_input_buffer_{chain}", "BUFx2_ASAP7_75t_L", 380.0, 120.0 + chain)
        place(f"scan_output_buffer_{chain}", "BUFx2_ASAP7_75t_L", 380.0, 180.0 + chain)
        connect(f"scan_in[{chain}]", f"scan_input_buffer_{chain}", "A")
        link = f"scan_in_buffered_{chain}"
        connect(link, f"scan_input_buffer_{chain}", "Y")
        for flop in range(count):
            name = f"u_chain{chain}.stage[{flop}]$_DFF_P_"
            place(name, "SDFHx1_ASAP7_75t_L", 210.0 + 4.0 * flop, 110.0 + 1.0 * chain)
            connect(link, name, "SI")
            connect(clock, name, "CLK")
            link = f"u_chain{chain}.stage[{flop}]_scan"
            connect(link, name, "QN")
        connect(link, f"scan_output_buffer_{chain}", "A")
        connect(f"scan_out[{chain}]", f"scan_output_buffer_{chain}", "Y")

    path = os.path.join(folder, "top.def")
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN operand_store ;\n"
                  f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {um(die[2])} {um(die[3])} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net, members in nets.items():
            out.write(f"    - {escaped(net)} " + " ".join(members) + " + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")
    return path, lef


def top_cases(folder):
    path, lef = top_layout(folder)
    chains = Chains(path, [lef])
    good = open(path).read()
    top = Def(path).die[3]
    cases = [("the small top as written", None, lambda layout: None)]

    def channel(layout):
        for name in ("u_partition1", "u_partition3"):
            layout.shift(name, 0.53)
    cases.append(("a vertical channel of 12.5 um", r"FAIL vertical channel 12\.50 um north and 12\.50 um south",
                  channel))
    cases.append(("a vertical channel of 12.5 um south of the arm only", r"FAIL vertical channel 11\.97 um north and "
                  r"12\.50 um south", lambda layout: layout.shift("u_partition3", 0.53)))
    cases.append(("req_valid on the north edge", r"FAIL every pin on its side: .* req_valid on the north edge",
                  lambda layout: layout.move_pin("req_valid", x=100.0, y=top)))

    def other_clock(layout):
        for flop in chains.flops[2]:
            layout.move(flop, "CLK", chains.port_net("cfg_clk"))
    cases.append(("chain 2 moved to cfg_clk", r"FAIL chain 2: 12 flops, all on the rising edge of core_clk \(12 on "
                                              r"the rising edge of cfg_clk\)", other_clock))
    cases.append(("one flop of chain 7 on core_clk", r"FAIL chain 7: 3 flops, all on the rising edge of cfg_clk",
                  lambda layout: layout.move(chains.flops[7][1], "CLK", "core_clk_leaf")))
    cases.append(("one flop of chain 4 on the falling edge of core_clk", r"FAIL chain 4: 12 flops, all on the "
                  r"rising edge of core_clk \(11 on the rising edge of core_clk, 1 on the falling edge of core_clk\)",
                  lambda layout: layout.move(chains.flops[4][6], "CLK", "core_clk_falling")))
    cases.append(("two flops of chain 1 moved into chain 0, 14 against a mean of 12",
                  r"FAIL chains 0 1 2 3 4 5 6 of 10 to 14 flops", lambda layout: lengthen(layout, chains, 0, 1, 2, 2)))

    def through(layout):
        layout.move(chains.flops[3][4], "SI", chains.port_net("scan_in[9]"))
        layout.move("u_partition0", "scan_in[1]", chains.net(chains.flops[3][5], "SI"))
        layout.move(chains.flops[3][5], "SI", chains.net(chains.flops[3][3], "QN"))
    cases.append(("a top flop on the way to partition 0's chain 1", r"FAIL chains 8 to 39 each run through", through))
    return [(name, "operand_store", "final", good, ["--lef", lef], expected, edit) for name, expected, edit in cases]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True, help="the partition's placed DEF")
    parser.add_argument("--out", required=True, help="folder for the copies and the check's output")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.partition_def):
        print(f"FAIL missing {arguments.partition_def}")
        return 1

    cases = partition_cases(arguments.partition_def) + top_cases(arguments.out)
    missed = 0
    for number, (name, level, stage, good, options, expected, edit) in enumerate(cases):
        layout = Layout(good)
        edit(layout)
        copy = os.path.join(arguments.out, f"case{number:02d}.def")
        layout.write(copy)
        run = subprocess.run([sys.executable, CHECK, level, stage, copy, CONFIG[level], "--spare-cluster",
                              SPARE_CLUSTER, *options], capture_output=True, text=True)
        with open(os.path.join(arguments.out, f"case{number:02d}.txt"), "w") as log:
            log.write(run.stdout + run.stderr)
        failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if expected is None:
            passed = run.returncode == 0 and not failures and run.stdout.rstrip().endswith("0 failed")
            verdict = "passes" if passed else f"does not pass: {failures[:2] or run.stderr.strip()[-200:]}"
        else:
            hit = [line for line in failures if re.match(expected, line)]
            passed = run.returncode == 1 and bool(hit)
            verdict = f"fails on: {hit[0]}" if passed else \
                f"was not failed on /{expected}/ (exit {run.returncode}, {failures[:2]})"
        if expected is not None:
            os.remove(copy)
        print(("ok    " if passed else "MISS  ") + f"{level}: {name}: {verdict}")
        missed += not passed
    print(f"{len(cases)} cases, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placed cells of a level by class and area, checked against the synthesized netlist."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict


def shown(path):
    """A path as the project names it: relative to the folder the report is made in, where it lies below it."""
    full = os.path.abspath(path)
    here = os.getcwd()
    return os.path.relpath(full, here) if full.startswith(here + os.sep) else path


CLASSES = [
    ("logic", "logic from synthesis"),
    ("logic_flow", "logic made by the flow"),
    ("flop_scan", "scan flops"),
    ("flop_plain", "plain flops"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("repair_design", "repair_design buffers"),
    ("repair_timing", "setup repair buffers"),
    ("planned", "planned arm repeaters"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("spare", "spare cells"),
    ("revision_bit", "revision bit cells"),
    ("tap", "tap and row-end cells"),
]
PHYSICAL = [("filler", "fillers"), ("decap", "decaps")]

# instance names that the resizer, the tree builder and the flow's own scripts give
REPAIR_DESIGN = re.compile(r"(load_slew|max_cap|max_length|wire|fanout)\d+")
REPAIR_TIMING = re.compile(r"(rebuffer|split)\d+")
HOLD = re.compile(r"hold\d+")
PORT_BUFFER = re.compile(r"(input|output)\d+|scan_(input|output)_buffer_\d+|(counters_)?port_buffer(\d*|_\d+)")
CLOCK_TREE = re.compile(r"clkbuf_.+|clkinv_.+|sram_clock_buffer_\d+|counters_clock_buffer_\d+")
REMAP = re.compile(r"remap\d+")
ARM_REPEATER = re.compile(r"arm_repeater_\d+")
SPLIT_MERGE = re.compile(r"(.+)_east")
SPARE = re.compile(r"spare_c(\d{3})_(\w+)")
REVISION_BIT = re.compile(r"(.*[./])?u_revision[./].+")

REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
FLOP = re.compile(r"(S?DFF|SDF|DHL|DLL)")
DRIVE = re.compile(r"x\d+(p\d+)?f?$|xp\d+$")


class InputError(Exception):
    pass


def family(master):
    """Function of a kit cell, without its drive and threshold: NAND2x1p5_ASAP7_75t_SL is NAND2."""
    base = master.split("_ASAP7")[0]
    if REPEATER.match(base):
        return "inverter" if "INV" in base else "buffer"
    return DRIVE.sub("", base)


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        found = 0
        macro = None
        pin = None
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
                    macro = {"name": words[1], "class": None, "size": None, "outputs": set(), "inputs": set(),
                             "line": number}
                elif macro is None:
                    continue
                elif pin is None and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif pin is not None:
                    if words[0] == "DIRECTION" and words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                    elif words[0] == "DIRECTION" and words[1] == "INPUT":
                        macro["inputs"].add(pin)
                    elif words == ["END", pin]:
                        pin = None
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and macro["size"] is None:
                    if len(words) != 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", macro["name"]]:
                    if macro["class"] is None or macro["size"] is None:
                        raise InputError(f"{path}:{macro['line']}: macro {macro['name']} has no CLASS or SIZE")
                    macros[macro["name"]] = macro
                    found += 1
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: macro {macro['name']} has no END line")
        if not found:
            raise InputError(f"{path}: no macro found")
    return macros


def read_spare_cluster(path):
    """Kind and master of each cell of one spare cluster, in the order of the list."""
    if not os.path.isfile(path):
        raise InputError(f"missing spare cluster list {path}")
    cluster = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or not re.fullmatch(r"[a-z][a-z0-9]*", words[0]) or words[0] in cluster:
                raise InputError(f"{path}:{number}: expected a new kind and its master: {line.strip()}")
            cluster[words[0]] = words[1]
    if not cluster:
        raise InputError(f"{path}: no cells listed")
    return cluster


def read_def(path):
    """Components, and every net's connections and use."""
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    components = {}
    nets = {}
    declared = {}
    section = "header"
    statement = []
    start = 0
    skipping = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if section in ("header", "between"):
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0].lower()
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    section = "end"
                continue
            if words[0] == "END" and words[1:2] == [section.upper()]:
                if statement:
                    raise InputError(f"{path}:{start}: statement without its closing ';'")
                section = "between"
                continue
            for word in words:
                if not statement:
                    start = number
                    skipping = False
                    if word != "-":
                        raise InputError(f"{path}:{number}: unparsed {section} line: {line.strip()[:120]}")
                if word == ";":
                    statement.append(word)
                    if section == "components":
                        if len(statement) < 4:
                            raise InputError(f"{path}:{start}: unparsed component: {' '.join(statement)[:120]}")
                        components[unescape(statement[1])] = statement[2]
                    else:
                        name, net = parse_net(statement)
                        nets[name] = net
                    statement = []
                elif not skipping:
                    # only the head of a net is read, not its wires
                    skipping = section == "nets" and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                    statement.append(word)
    if section != "end":
        raise InputError(f"{path}: no END DESIGN line (truncated?)")
    for section, items in (("components", components), ("nets", nets)):
        if section not in declared:
            raise InputError(f"{path}: no {section.upper()} section")
        if len(items) != declared[section]:
            raise InputError(f"{path}: {len(items)} {section} read, {declared[section]} declared")
    return components, nets


def parse_net(statement):
    name = unescape(statement[1])
    pins = []
    use = "SIGNAL"
    position = 2
    while position < len(statement) and statement[position] == "(":
        pins.append((unescape(statement[position + 1]), statement[position + 2]))
        position += 4
    while position < len(statement) - 1:
        if statement[position] == "+" and statement[position + 1] == "USE":
            use = statement[position + 2]
        position += 1
    return name, {"pins": pins, "use": use}


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    cells = {}
    modules = 0
    ended = False
    instance = re.compile(r"\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            elif line.startswith("endmodule"):
                ended = True
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                cells[unescape(found.group(2))] = found.group(1)
    if modules != 1 or not ended:
        raise InputError(f"{path}: expected one whole flat module, found {modules} (truncated?)")
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def classify(components, nets, macros, synthesized, spares):
    unknown = sorted({master for master in components.values() if master not in macros})
    if unknown:
        raise InputError(f"no LEF for {len(unknown)} masters: {' '.join(unknown[:6])}")

    # the net that each cell drives, the nets that feed it, and what each net connects
    driven = {}
    inputs = defaultdict(list)
    net_driver = {}
    net_loads = defaultdict(list)
    port_nets = set()
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                port_nets.add(name)
            elif inst not in components:
                raise InputError(f"net {name} connects {inst}, which is no component")
            elif pin in macros[components[inst]]["outputs"]:
                driven[inst] = name
                net_driver[name] = inst
            else:
                inputs[inst].append(name)
                net_loads[name].append(inst)
    def reaches_port(name, forward):
        """A port buffer may sit behind repair buffers that came later, so the search goes on through repeaters."""
        seen = set()
        cells = [name]
        while cells:
            cell = cells.pop()
            if cell in seen or len(seen) > 64:
                continue
            seen.add(cell)
            names = ([driven[cell]] if cell in driven else []) if forward else inputs[cell]
            for net in names:
                if net in port_nets:
                    return True
                neighbours = net_loads[net] if forward else [net_driver.get(net)]
                cells += [other for other in neighbours
                          if other is not None and family(components[other]) in ("buffer", "inverter")]
        return False

    classes = {}
    problems = []
    for name, master in components.items():
        kind = macros[master]["class"]
        function = family(master)
        repeater = function in ("buffer", "inverter")
        on_clock = name in driven and nets[driven[name]]["use"] == "CLOCK"
        merge = SPLIT_MERGE.fullmatch(name)

        if kind.startswith("BLOCK"):
            label = "macro"
        elif kind == "CORE SPACER":
            label = "decap" if master.startswith("DECAP") else "filler"
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            label = "tap"
        elif not kind.startswith("CORE"):
            label = None
        elif SPARE.fullmatch(name):
            # a spare may be resized or given another threshold, never another function
            listed = spares.get(SPARE.fullmatch(name).group(2))
            label = "spare" if listed and function == family(listed) else None
        elif master.startswith(("TIEHI", "TIELO")) and REVISION_BIT.fullmatch(name):
            label = "revision_bit"
            if not synthesized.get(name, "").startswith(("TIEHI", "TIELO")):
                problems.append(f"{name} ({master}) is a revision bit cell that synthesis did not make")
        elif master.startswith("TIE"):
            label = "tie"
        elif master.startswith("ICG"):
            label = "clock_gate"
        elif FLOP.match(master):
            label = "flop_scan" if master.startswith("SDF") else "flop_plain"
            if not FLOP.match(synthesized.get(name, "")):
                problems.append(f"{name} ({master}) is a flop that synthesis did not make")
        elif HOLD.fullmatch(name):
            label = "hold" if repeater else None
        elif PORT_BUFFER.fullmatch(name):
            # Setup repair can hand a port to a new buffer and leave the old one on a branch inside.
            touches_port = reaches_port(name, name.startswith(("output", "scan_output")))
            label = ("port" if touches_port else "repair_timing") if repeater else None
        elif CLOCK_TREE.fullmatch(name):
            label = "clock_tree" if repeater and on_clock else None
        elif REPAIR_DESIGN.fullmatch(name):
            label = "repair_design" if repeater else None
        elif REPAIR_TIMING.fullmatch(name):
            label = "repair_timing" if repeater else None
        elif ARM_REPEATER.fullmatch(name):
            label = "planned" if repeater else None
        elif name in synthesized:
            label = "logic"
            source = family(synthesized[name])
            # The east OR2 of a split merge may itself be rebuilt by setup repair, which then drives the OR3's
            # last input through cells of its own.
            east_driver = next((net_driver.get(net) for net in inputs[name]
                                if (name, "C") in nets[net]["pins"]), None)
            made_by_flow = east_driver is not None and (
                east_driver == f"{name}_east"
                or any(rule.fullmatch(east_driver)
                       for rule in (REPAIR_TIMING, REPAIR_DESIGN, REMAP, HOLD, ARM_REPEATER)))
            split = source == "OR4" and function == "OR3" and (f"{name}_east" in components or made_by_flow)
            if FLOP.match(synthesized[name]) or synthesized[name].startswith(("ICG", "TIE")):
                problems.append(f"{name} ({master}) was a {synthesized[name]} in synthesis")
            elif source != function and not split:
                problems.append(f"{name} is a {master}, but synthesis made it a {synthesized[name]}")
        elif REMAP.fullmatch(name):
            label = "logic_flow"
        elif merge and synthesized.get(merge.group(1), "").startswith("OR4"):
            label = "logic_flow" if function == "OR2" else None
        else:
            label = None
        if label is None:
            problems.append(f"{name} ({master}, {kind}) fits no class")
            continue
        classes[name] = label
    return classes, problems


def compare(classes, components, synthesized):
    """What the flow kept, removed and added against the synthesized netlist."""
    report = {}
    kept = Counter()
    removed = Counter()
    for name, master in synthesized.items():
        if FLOP.match(master):
            group = "flop"
        elif master.startswith("ICG"):
            group = "clock_gate"
        elif master.startswith("TIE") and REVISION_BIT.fullmatch(name):
            group = "revision_bit"
        elif master.startswith("TIE"):
            group = "tie"
        elif master in ("bank_partition",) or master.startswith("fakeram"):
            group = "macro"
        elif family(master) in ("buffer", "inverter"):
            group = "logic_repeater"
        else:
            group = "logic_other"
        if name in components:
            kept[group] += 1
        else:
            removed[group] += 1
    report["synthesized"] = kept + removed
    report["kept"] = kept
    report["removed"] = removed
    return report


def describe(level, def_path, netlist_path, classes, components, macros, report):
    counts = Counter(classes.values())
    area = Counter()
    masters = defaultdict(Counter)
    for name, label in classes.items():
        width, height = macros[components[name]]["size"]
        area[label] += width * height
        masters[label][components[name]] += 1

    placed = sum(counts[key] for key, _ in CLASSES)
    placed_area = sum(area[key] for key, _ in CLASSES)
    spare_slvt = [name for name, label in classes.items()
                  if label == "spare" and components[name].endswith("_SL")]
    counts["spare_slvt"] = len(spare_slvt)
    lines = [f"{level}  {def_path}", f"  {'class':<36}{'cells':>9}{'area um2':>12}{'share':>8}  main masters"]
    for key, title in CLASSES:
        common = ", ".join(f"{master} {count:,}" for master, count in masters[key].most_common(3))
        lines.append(f"  {title:<36}{counts[key]:>9,}{area[key]:>12,.1f}"
                     f"{100.0 * counts[key] / placed:>7.1f}%  {common}")
    lines.append(f"  {'placed cells':<36}{placed:>9,}{placed_area:>12,.1f}")
    lines.append(f"  {'placed cells without taps':<36}{placed - counts['tap']:>9,}"
                 f"{placed_area - area['tap']:>12,.1f}")
    slvt_area = sum(macros[components[name]]["size"][0] * macros[components[name]]["size"][1] for name in spare_slvt)
    lines.append(f"  {'spare cells, SLVT':<36}{len(spare_slvt):>9,}{slvt_area:>12,.1f}")
    for key, title in PHYSICAL + [("macro", "macros")]:
        lines.append(f"  {title + ', not counted':<36}{counts[key]:>9,}{area[key]:>12,.1f}")

    synthesized = report["synthesized"]
    kept = report["kept"]
    removed = report["removed"]
    flops = counts["flop_scan"] + counts["flop_plain"]
    synthesized_cells = sum(synthesized.values()) - synthesized["macro"]
    lines.append(f"against synthesis  {netlist_path}")
    lines.append(f"  synthesized cells {synthesized_cells:,}: flops {synthesized['flop']:,}, clock gates "
                 f"{synthesized['clock_gate']:,}, tie cells {synthesized['tie']:,}, buffers and inverters "
                 f"{synthesized['logic_repeater']:,}, other logic {synthesized['logic_other']:,}, revision bit cells "
                 f"{synthesized['revision_bit']:,}")
    lines.append(f"  flops placed {flops:,} ({counts['flop_scan']:,} scan), clock gates placed "
                 f"{counts['clock_gate']:,}")
    lines.append(f"  logic kept {kept['logic_repeater'] + kept['logic_other']:,}, of which buffers and inverters "
                 f"{kept['logic_repeater']:,}; removed {removed['logic_repeater']:,} buffers and inverters and "
                 f"{removed['logic_other']:,} other cells; made by the flow {counts['logic_flow']:,}")
    lines.append(f"  tie cells: {synthesized['tie']:,} synthesized, {counts['tie']:,} placed")
    return lines, counts


def judge(level, counts, report):
    synthesized = report["synthesized"]
    removed = report["removed"]
    flops = counts["flop_scan"] + counts["flop_plain"]
    results = [
        (flops == synthesized["flop"] and not removed["flop"],
         f"{level}: {flops:,} flops placed, {synthesized['flop']:,} synthesized, {removed['flop']} missing"),
        (counts["clock_gate"] == synthesized["clock_gate"] and not removed["clock_gate"],
         f"{level}: {counts['clock_gate']:,} clock gates placed, {synthesized['clock_gate']:,} synthesized"),
        # Setup repair may rebuild a cone of logic (remapN cells), which replaces synthesized gates. Without
        # such cells only synthesized buffers and inverters may be gone.
        (not removed["logic_other"] or counts["logic_flow"],
         f"{level}: {removed['logic_other']:,} synthesized logic cells removed, "
         f"{counts['logic_flow']:,} made by the flow"),
        (counts["revision_bit"] == synthesized["revision_bit"] and not removed["revision_bit"],
         f"{level}: {counts['revision_bit']} revision bit cells placed, {synthesized['revision_bit']} synthesized"),
        (not counts["spare_slvt"], f"{level}: {counts['spare']:,} spare cells, {counts['spare_slvt']} SLVT"),
    ]
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the layout started from")
    parser.add_argument("--patch", help="netlist of an ECO's new logic, whose gates the ECO named PREFIX and number",
                        nargs=2, metavar=("NETLIST", "PREFIX"))
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--spare-cluster", required=True, help="kind and master of each cell of a spare cluster")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    results = []
    try:
        macros = read_lefs(arguments.lef)
        spares = read_spare_cluster(arguments.spare_cluster)
        synthesized = read_netlist(arguments.netlist)
        if arguments.patch:
            patch, prefix = arguments.patch
            for name, master in read_netlist(patch).items():
                if not re.search(r"\$_\w+$", name):
                    name = prefix + name.strip("_")
                synthesized[name] = master
        components, nets = read_def(arguments.def_file)
        classes, problems = classify(components, nets, macros, synthesized, spares)
        for problem in problems[:20]:
            lines.append(f"  {problem}")
        results.append((not problems, f"{arguments.level}: {len(problems):,} cells fit no class or differ "
                                      "from synthesis"))
        report = compare(classes, components, synthesized)
        text, counts = describe(arguments.level, shown(arguments.def_file), shown(arguments.netlist), classes, components,
                                macros, report)
        lines = text + lines
        results += judge(arguments.level, counts, report)
    except (InputError, ValueError) as error:
        results.append((False, f"{arguments.level}: cannot be classified: {error}"))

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

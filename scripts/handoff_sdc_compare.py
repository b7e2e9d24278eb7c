#!/usr/bin/env python3
"""Compare the timing of a hand-off SDC, read alone, with that of the source constraints."""

import argparse
import re
import sys


def read_figures(path):
    figures = {"ports": {}, "clocks": {}, "references": {}, "credits": {}}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("setup", "hold"):
                figures[words[0]] = (float(words[1]), float(words[2]), int(words[3]))
            elif words[0] in ("port", "clock"):
                figures[words[0] + "s"][words[1]] = (words[2], words[3])
            elif words[0] == "reference":
                figures["references"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "credit":
                figures["credits"][(words[1], words[2])] = (float(words[3]), float(words[4]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="figures with the project's constraints")
    parser.add_argument("--standalone", required=True, help="figures with the hand-off SDC alone")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--warnings", help="log of the session that read the SDC alone")
    parser.add_argument("--expected-warnings", default="", help="comma-separated message codes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--row", help="one-line summary")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    arguments = parser.parse_args()

    source = read_figures(arguments.source)
    standalone = read_figures(arguments.standalone)
    tolerance = arguments.tolerance
    faults = []

    # the file must need nothing but a timer
    with open(arguments.sdc) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            found = re.search(r"-reference_pin|\bsource\b|at_mean_arrival|mean_clock_arrival|/opt/", line)
            if found:
                faults.append(f"line {number} is not standalone: {found.group(0)}")

    # a reader's warning means that part of the file was dropped
    if arguments.warnings:
        expected = [code for code in arguments.expected_warnings.split(",") if code]
        with open(arguments.warnings) as log:
            for line in log:
                found = re.match(r"\[(WARNING|ERROR) ([\w-]+)\]", line)
                if found and found.group(2) not in expected:
                    faults.append("reader: " + line.strip())

    # Each port's number carries the reconvergence credit that keeps the port's worst slack, so every port keeps its
    # slack. A path of the port with a smaller credit may gain, by as much as the writer records.
    if source["references"] and not source["credits"]:
        faults.append("reference pins resolved without the ports' credits")
    largest_credit = max((abs(credit) for credit, gain in source["credits"].values()), default=0.0)
    largest_gain = max(((gain, port) for (port, side), (credit, gain) in source["credits"].items()), default=(0.0, ""))

    lines = [f"hand-off SDC check, {arguments.name} (written by scripts/handoff_sdc_compare.py)", ""]
    lines.append(f"reference pins resolved {len(source['references'])}, port delays {len(source['credits'])}, "
                 f"largest credit {largest_credit:.2f} ps")
    lines.append(f"largest gain of a port's path over its own slack {largest_gain[0]:.2f} ps"
                 + (f" at {largest_gain[1]}" if largest_gain[0] > 0 else ""))
    lines.append("")
    lines.append(f"{'check':6} {'source ps':>11} {'alone ps':>11} {'source TNS':>11} {'alone TNS':>11} "
                 f"{'source ends':>12} {'alone ends':>11}")
    for check in ("setup", "hold"):
        if check not in source or check not in standalone:
            faults.append(f"{check} figures missing")
            continue
        worst, total, ends = source[check]
        alone_worst, alone_total, alone_ends = standalone[check]
        lines.append(f"{check:6} {worst:11.2f} {alone_worst:11.2f} {total:11.2f} {alone_total:11.2f} "
                     f"{ends:12d} {alone_ends:11d}")
        if abs(worst - alone_worst) > tolerance:
            faults.append(f"worst {check} slack {alone_worst:.2f} ps against {worst:.2f} ps")
        if alone_total > total + tolerance or alone_ends < ends:
            faults.append(f"{check} violations fewer than the source's")

    missing = sorted(set(source["ports"]) ^ set(standalone["ports"]))
    if missing:
        faults.append(f"{len(missing)} ports in one session only, {missing[0]} first")
    largest = {0: (0.0, ""), 1: (0.0, "")}
    for port in sorted(set(source["ports"]) & set(standalone["ports"])):
        for side in (0, 1):
            before, after = source["ports"][port][side], standalone["ports"][port][side]
            if "INF" in (before, after):
                if before != after:
                    faults.append(f"{port} is timed in one session only")
                continue
            loss = float(before) - float(after)
            if abs(loss) > tolerance:
                faults.append(f"{port} {('setup', 'hold')[side]} slack {after} ps against {before} ps")
            if abs(loss) > abs(largest[side][0]):
                largest[side] = (loss, port)
    lines.append("")
    for side, check in ((0, "setup"), (1, "hold")):
        loss, port = largest[side]
        lines.append(f"largest port {check} loss {loss:.2f} ps" + (f" at {port}" if port else ""))
    lines.append(f"ports compared {len(source['ports'])}, clock ports left out: {', '.join(sorted(source['clocks']))}")

    lines.append("")
    if faults:
        lines.append(f"faults {len(faults)}")
        lines.extend("  " + fault for fault in faults[:20])
        lines.append("result: FAIL")
    else:
        lines.append("result: pass")
    if arguments.row:
        cells = [arguments.name.replace(" ", "_")]
        for check in ("setup", "hold"):
            cells += [f"{figures[check][0]:.2f}" if check in figures else "-"
                      for figures in (source, standalone)]
        cells += [f"{largest[0][0]:.2f}", f"{largest[1][0]:.2f}", "FAIL" if faults else "pass"]
        with open(arguments.row, "w") as row:
            row.write(" ".join(cells) + "\n")
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

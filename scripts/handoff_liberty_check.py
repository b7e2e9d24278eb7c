#!/usr/bin/env python3
"""Check that a level's timing views are each of their own corner."""

import argparse
import re
import sys

# nominal supply of each corner's cell libraries
VOLTAGES = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


def read_view(path):
    """Library name, nominal voltage, and the first clock-to-output value of each output pin."""
    with open(path) as text:
        content = text.read()
    library = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", content, re.MULTILINE)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", content, re.MULTILINE)
    delays = {}
    for pin in re.finditer(r"pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{(.*?)\n    \}", content, re.DOTALL):
        body = pin.group(2)
        if not re.search(r"direction\s*:\s*output", body):
            continue
        arc = re.search(r"timing_type\s*:\s*rising_edge;.*?cell_rise\([^)]*\)\s*\{\s*values\(\s*\"([\d.eE+-]+)",
                        body, re.DOTALL)
        if arc:
            delays[pin.group(1)] = float(arc.group(1))
    return (library.group(1) if library else None, float(voltage.group(1)) if voltage else None, delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--view", action="append", required=True, help="CORNER=FILE, slowest first")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    views = []
    lines = [f"timing views of {arguments.level} (written by scripts/handoff_liberty_check.py)", ""]
    for entry in arguments.view:
        corner, path = entry.split("=", 1)
        library, voltage, delays = read_view(path)
        views.append((corner, delays))
        slowest = max(delays.values()) if delays else 0.0
        lines.append(f"{corner}: library {library}, nominal {voltage} V, {len(delays)} clocked outputs, "
                     f"slowest clock-to-output {slowest:.1f} ps at the smallest load")
        if library != f"{arguments.level}_{corner}":
            faults.append(f"{path} holds library {library}")
        if voltage != VOLTAGES.get(corner):
            faults.append(f"{path} is at {voltage} V, not {VOLTAGES.get(corner)} V")
        if not delays:
            faults.append(f"{path} has no clocked output")

    # A view written with another corner's libraries also loaded gets the slow clock-to-output, so every output
    # must be faster at each corner than at the one before.
    for (slower, slow_delays), (faster, fast_delays) in zip(views, views[1:]):
        same = [pin for pin in slow_delays if pin in fast_delays and fast_delays[pin] >= slow_delays[pin]]
        if same or set(slow_delays) != set(fast_delays):
            faults.append(f"{len(same)} outputs no faster at {faster} than at {slower}, or other outputs")
        else:
            ratio = sum(fast_delays.values()) / sum(slow_delays.values())
            lines.append(f"{faster} against {slower}: every output faster, {ratio:.2f} times the delay on average")

    lines.append("")
    lines.extend(["faults " + str(len(faults))] + ["  " + fault for fault in faults] + ["result: FAIL"]
                 if faults else ["result: pass"])
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

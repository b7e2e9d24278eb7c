#!/usr/bin/env python3
"""List the cells that an ECO added: instances of the final DEF that the start DEF has not, fill aside."""
import argparse
import re
import sys

FILL = re.compile(r"FILLER|DECAP|TAPCELL")


def components(path):
    cells = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    cells[found.group(1)] = found.group(2)
    if not inside:
        sys.exit(f"{path}: no COMPONENTS section")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = components(arguments.start)
    final = components(arguments.final)
    added = sorted(name for name, master in final.items() if name not in start and not FILL.search(master))
    if not added:
        sys.exit("the final layout adds no cell to the start")
    with open(arguments.out, "w") as listing:
        listing.write("\n".join(added) + "\n")
    print(f"{len(added)} cells added")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""List the cell hierarchy and layers of a hand-off GDS, and check that the blocks and SRAMs it must hold are there."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        with open(path) as text:
            for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text.read()):
                names[(int(layer), int(datatype))] = name
    return names


class Hierarchy:
    """Shape and instance counts of each cell with everything below it, as if flattened."""

    def __init__(self, layout):
        self.layout = layout
        self.shapes = {}
        self.instances = {}

    def shape_counts(self, index):
        if index not in self.shapes:
            cell = self.layout.cell(index)
            counts = {}
            for layer in self.layout.layer_indexes():
                own = cell.shapes(layer).size()
                if own:
                    counts[layer] = own
            for instance in cell.each_inst():
                for layer, number in self.shape_counts(instance.cell_index).items():
                    counts[layer] = counts.get(layer, 0) + number * instance.size()
            self.shapes[index] = counts
        return self.shapes[index]

    def instance_counts(self, index):
        if index not in self.instances:
            counts = {}
            for instance in self.layout.cell(index).each_inst():
                child = instance.cell_index
                counts[child] = counts.get(child, 0) + instance.size()
                for below, number in self.instance_counts(child).items():
                    counts[below] = counts.get(below, 0) + number * instance.size()
            self.instances[index] = counts
        return self.instances[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    fault = commands.add_parser("fault", help="write a copy with one instance of a cell removed, as a bad input")
    fault.add_argument("gds")
    fault.add_argument("--remove", required=True, help="cell")
    fault.add_argument("--out", required=True)
    merge = commands.add_parser("merge", help="take each block's layout into a top exactly once")
    merge.add_argument("gds")
    merge.add_argument("--block", action="append", required=True, help="CELL=GDS")
    merge.add_argument("--out", required=True)
    listing = commands.add_parser("list", help="list and check")
    listing.add_argument("gds")
    listing.add_argument("--top", required=True)
    listing.add_argument("--expect", action="append", default=[],
                         help="CELL=N below the top, or PARENT/CELL=N below one PARENT")
    listing.add_argument("--block", action="append", default=[],
                         help="CELL=GDS: the cell must equal the top cell of that file, layer by layer")
    listing.add_argument("--empty", action="append", default=[],
                         help="pattern of cells that may have no shapes")
    listing.add_argument("--layer-names", help="KLayout layer properties file")
    listing.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.command == "fault":
        return remove_one(layout, arguments.remove, arguments.out)
    if arguments.command == "merge":
        return merge_blocks(layout, arguments.block, arguments.out)
    names = layer_names(arguments.layer_names)
    hierarchy = Hierarchy(layout)
    faults = []
    lines = [f"{arguments.gds} (written by scripts/handoff_gds.py)", ""]

    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(arguments.top)
    if tops != [arguments.top] or top is None:
        faults.append(f"top cells {', '.join(tops)}, not {arguments.top} alone")
    if top is None:
        return finish(arguments.out, lines, faults)

    box = top.dbbox()
    lines.append(f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, database unit {layout.dbu} um")
    lines.append("")

    # blocks: every cell below the top that holds cells of its own, and every cell the checks name
    named = set()
    for entry in arguments.expect:
        named.update(entry.rsplit("=", 1)[0].split("/"))
    below = hierarchy.instance_counts(top.cell_index())
    lines.append("hierarchy (instances in all; standard cells and vias summed below)")
    blocks = {index for index in below if layout.cell(index).child_cells() or layout.cell(index).name in named}

    def describe(index, depth, count):
        cell = layout.cell(index)
        shapes = sum(hierarchy.shape_counts(index).values())
        text = f"{'  ' * depth}{cell.name} x{count}, {shapes} shapes"
        if shapes == 0:
            text += ", empty"
        lines.append(text)
        for child in sorted(set(instance.cell_index for instance in cell.each_inst())):
            if child in blocks:
                number = sum(instance.size() for instance in cell.each_inst() if instance.cell_index == child)
                describe(child, depth + 1, number)

    describe(top.cell_index(), 0, 1)
    leaves = sum(number for index, number in below.items() if index not in blocks)
    lines.append(f"other cells: {len(below) - len(blocks)} kinds, {leaves} instances")
    lines.append("")

    # cells without shapes
    for index in below:
        cell = layout.cell(index)
        if not hierarchy.shape_counts(index):
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
                lines.append(f"{cell.name} has no shapes: the kit gives it an abstract only")
            else:
                faults.append(f"{cell.name} has no shapes")

    # expected counts
    for entry in arguments.expect:
        path, number = entry.rsplit("=", 1)
        parent_name, _, cell_name = path.rpartition("/")
        parent = layout.cell(parent_name) if parent_name else top
        cell = layout.cell(cell_name)
        if parent is None or cell is None:
            found = 0
        elif parent.cell_index() == top.cell_index():
            found = below.get(cell.cell_index(), 0)
        else:
            found = hierarchy.instance_counts(parent.cell_index()).get(cell.cell_index(), 0)
        where = f" in each {parent_name}" if parent_name else ""
        verdict = "pass" if found == int(number) else "FAIL"
        lines.append(f"{cell_name}{where}: {found} instances, expected {number}, {verdict}")
        if verdict != "pass":
            faults.append(f"{cell_name}{where}: {found} instances, not {number}")

    # a merged block against its own layout
    for entry in arguments.block:
        cell_name, path = entry.split("=", 1)
        cell = layout.cell(cell_name)
        own = db.Layout()
        own.read(path)
        own_top = own.top_cells()
        if cell is None or len(own_top) != 1 or own_top[0].name != cell_name:
            faults.append(f"{cell_name} is missing here or is not the top of {path}")
            continue
        merged = {layout.get_info(layer).to_s(): number for layer, number in
                  hierarchy.shape_counts(cell.cell_index()).items()}
        original = {own.get_info(layer).to_s(): number for layer, number in
                    Hierarchy(own).shape_counts(own_top[0].cell_index()).items()}
        same = merged == original and cell.dbbox() == own_top[0].dbbox()
        lines.append(f"{cell_name} against {path}: {sum(merged.values())} shapes against "
                     f"{sum(original.values())}, {'same on every layer' if same else 'DIFFERENT'}")
        if not same:
            faults.append(f"{cell_name} differs from {path}")
    lines.append("")

    # layers
    lines.append(f"{'layer':>10}  {'shapes':>10}  name")
    counts = hierarchy.shape_counts(top.cell_index())
    for layer in sorted(counts, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(layer)
        name = names.get((info.layer, info.datatype), "")
        lines.append(f"{info.layer:>6}/{info.datatype:<3}  {counts[layer]:>10}  {name}")
    return finish(arguments.out, lines, faults)


def shape_texts(layout, cell):
    texts = {}
    for layer in layout.layer_indexes():
        found = [shape.to_s() for shape in cell.shapes(layer).each()]
        if found:
            texts[layout.get_info(layer).to_s()] = sorted(found)
    return texts


def merge_blocks(layout, blocks, path):
    """Keep one copy of every cell that a block shares with the top.

    A merge that adds a block's GDS to a top that already holds the kit's cells and vias puts each shared cell's
    shapes in twice. Each such cell here must hold exactly two copies of the block's own, or one, and keeps one.
    """
    faults = []
    for entry in blocks:
        name, block_path = entry.split("=", 1)
        block = db.Layout()
        block.read(block_path)
        block_top = block.top_cells()
        if layout.cell(name) is None or len(block_top) != 1 or block_top[0].name != name:
            faults.append(f"{name} is missing in the top or is not the top of {block_path}")
            continue
        if not layout.cell(name).child_cells():
            faults.append(f"{name} holds no layout in the top")
        repaired = 0
        for block_cell in block.each_cell():
            cell = layout.cell(block_cell.name)
            if block_cell.name == name or cell is None:
                continue
            own = shape_texts(block, block_cell)
            merged = shape_texts(layout, cell)
            if merged == own:
                continue
            if merged != {layer: sorted(texts * 2) for layer, texts in own.items()}:
                faults.append(f"{cell.name} differs from its copy in {block_path}")
                continue
            cell.clear_shapes()
            for layer in block.layer_indexes():
                target = layout.layer(block.get_info(layer))
                for shape in block_cell.shapes(layer).each():
                    cell.shapes(target).insert(shape)
            repaired += 1
        print(f"{name}: {repaired} shared cells held twice, now once")
    for fault in faults:
        print(fault)
    if faults:
        return 1
    layout.write(path)
    return 0


def remove_one(layout, name, path):
    cell = layout.cell(name)
    found = None
    for parent in layout.each_cell():
        for instance in parent.each_inst():
            if cell is not None and instance.cell_index == cell.cell_index() and instance.size() == 1:
                found = (parent, instance)
                break
        if found:
            break
    if not found:
        print(f"no single instance of {name}")
        return 1
    parent, instance = found
    print(f"removed {name} at {instance.dcplx_trans} from {parent.name}")
    instance.delete()
    layout.write(path)
    return 0


def finish(path, lines, faults):
    lines.append("")
    if faults:
        lines.append(f"faults {len(faults)}")
        lines.extend("  " + fault for fault in faults)
        lines.append("result: FAIL")
    else:
        lines.append("result: pass")
    with open(path, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(faults) - 3:] if faults else lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

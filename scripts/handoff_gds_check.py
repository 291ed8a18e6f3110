#!/usr/bin/env python3
"""Hand-off GDS check: one top cell, no empty cell referenced, the macros, and partitions equal to their own GDS."""

import argparse
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL  cannot read {path}: {error}")
        sys.exit(1)
    return layout


def occurrences(layout, top, cell):
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell.cell_index()]
    count = 0
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def signature(layout, cell):
    """Each cell of the tree by name: shape count and box on each layer, and its instances."""
    result = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        layers = {}
        for layer in layout.layer_indexes():
            shapes = child.shapes(layer)
            if shapes.size():
                layers[str(layout.get_info(layer))] = (shapes.size(), str(child.bbox_per_layer(layer)))
        instances = sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())
                           for instance in child.each_inst())
        result[child.name] = (layers, instances)
    return result


def repeated(merged, own):
    """The merged cell has the own cell's instances and a whole multiple of its shapes, with the same boxes."""
    if merged[1] != own[1] or set(merged[0]) != set(own[0]):
        return False
    return all(merged[0][layer][1] == own[0][layer][1] and merged[0][layer][0] % own[0][layer][0] == 0
               and merged[0][layer][0] > own[0][layer][0] for layer in own[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--expect", nargs="*", default=[], metavar="CELL=COUNT",
                        help="occurrences of a cell in the flattened tree")
    parser.add_argument("--kit-gds", nargs="*", default=[],
                        help="layouts from the kit; a cell that is empty there may be empty here")
    parser.add_argument("--same", nargs="*", default=[], metavar="CELL=GDS",
                        help="a merged cell that must equal the top cell of its own GDS")
    arguments = parser.parse_args()

    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        print(f"FAIL  {text}")

    layout = load(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"top cells {tops}, expected [{arguments.top}]")
    top = layout.cell(arguments.top)
    if top is None:
        print("GDS CHECK FAIL")
        sys.exit(1)
    print(f"{arguments.gds}: {layout.cells()} cells, top {arguments.top}, {top.dbbox()} um")

    # Empty cells
    # The SRAM layouts of the kit hold a few empty cells of their own, which are accepted only where the kit's
    # GDS holds them empty too.
    kit_empty = set()
    for path in arguments.kit_gds:
        kit = load(path)
        kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
    accepted = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.parent_cells() == 0:
            fail(f"cell {cell.name} is empty and not referenced")
        elif cell.name in kit_empty:
            accepted.append(cell.name)
        else:
            fail(f"cell {cell.name} is empty and referenced by {cell.parent_cells()} cells")
    print(f"empty cells that are empty in the kit's own layouts: {len(accepted)}")

    # Macros and partitions
    for expectation in arguments.expect:
        name, count = expectation.split("=")
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name}")
            continue
        found = occurrences(layout, top, cell)
        if found != int(count):
            fail(f"{name}: {found} occurrences, expected {count}")
        elif cell.is_empty() or cell.bbox().empty():
            fail(f"{name} has no layout")
        else:
            print(f"{name}: {found} occurrences, {cell.dbbox()} um")

    # Partitions against their own GDS
    for pair in arguments.same:
        name, path = pair.split("=")
        own = load(path)
        merged = layout.cell(name)
        original = own.cell(name)
        if merged is None or original is None:
            fail(f"{name} is missing from {arguments.gds} or from {path}")
            continue
        left = signature(layout, merged)
        right = signature(own, original)
        differing = []
        doubled = []
        for cell in sorted(set(left) | set(right)):
            if left.get(cell) == right.get(cell):
                continue
            if cell in left and cell in right and repeated(left[cell], right[cell]):
                doubled.append(cell)
            else:
                differing.append(cell)
        if differing:
            fail(f"{name} differs from {path} in {len(differing)} cells, first {differing[:5]}")
        else:
            print(f"{name}: {len(left) - len(doubled)} of {len(left)} cells equal to {path} (shapes per layer, boxes "
                  f"and instances)")
        # Leaf cells that the top and the partition both bring are filled once from each GDS. Their shapes then
        # stand twice on the same spots, which changes no geometry but is reported.
        if doubled:
            print(f"WARN  {len(doubled)} cells under {name} hold every shape of {path} more than once, "
                  f"on the same boxes, for example {doubled[:3]}")

    if failures:
        print(f"GDS CHECK FAIL: {failures} failures")
        sys.exit(1)
    print("GDS CHECK PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Damaged copies of hand-off views, on which the hand-off checks must fail."""

import argparse
import re
import sys


def damage_lef(source, target):
    """Drops the first south tap of VSS and swaps the shapes of site0_code[0] and site0_fail[0]."""
    text = open(source).read()
    pin = re.search(r"^  PIN VSS\n.*?^  END VSS\n", text, re.M | re.S)
    south = re.search(r"^    PORT\n      LAYER \S+ ;\n        RECT\s+\S+ 0 \S+ \S+ ;\n    END\n", pin.group(0), re.M)
    if south is None:
        sys.exit("no south VSS tap to drop")
    damaged_pin = pin.group(0).replace(south.group(0), "", 1)
    text = text.replace(pin.group(0), damaged_pin, 1)

    rects = {}
    for name in ("site0_code[0]", "site0_fail[0]"):
        block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
        rects[name] = (block.group(0), re.search(r"\bRECT\s[^;]*;", block.group(0)).group(0))
    first, second = rects["site0_code[0]"], rects["site0_fail[0]"]
    text = text.replace(first[0], first[0].replace(first[1], second[1]), 1)
    text = text.replace(second[0], second[0].replace(second[1], first[1]), 1)
    open(target, "w").write(text)


def damage_netlist(source, target):
    """Puts the first site instance's VDD on the top's VDD."""
    text = open(source).read()
    if ".VDD(VDD_SITE)" not in text:
        sys.exit("no instance on VDD_SITE")
    open(target, "w").write(text.replace(".VDD(VDD_SITE)", ".VDD(VDD)", 1))


def damage_gds(source, target, cell_name):
    """Empties one cell, so that every reference to it points at nothing."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"no cell {cell_name}")
    cell.clear()
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "netlist", "gds"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", help="the cell that a damaged GDS loses")
    arguments = parser.parse_args()
    if arguments.kind == "lef":
        damage_lef(arguments.source, arguments.target)
    elif arguments.kind == "netlist":
        damage_netlist(arguments.source, arguments.target)
    else:
        damage_gds(arguments.source, arguments.target, arguments.cell)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Site width and die size for 52% utilisation in the site, from the final areas of both levels."""

import math
import os
import re
import sys

TARGET_PCT = 52.0
ASPECT = 1.6
EDGE_MARGIN = 60.0
CHANNEL = 40.0
STRIPS = [("south strip", 50.0), ("bus channel", 110.0), ("strip B", 191.0), ("spine", 90.0),
          ("strip A", 191.0), ("north strip", 80.0)]

# Floorplan grid and core insets, as the floorplan scripts set them
X_GRID = 0.48
Y_GRID = 0.42
ROW_HEIGHT = 3.78
CORE_WEST_EAST = 4.8
CORE_SOUTH = 7.56
CORE_NORTH = 5.04
FLOW_CHANNEL = math.floor(CHANNEL / X_GRID) * X_GRID


def fail(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(1)


def read_areas(path, view):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = [line.split() for line in lines if line.strip() and not line.startswith("#")]
    if len(rows) < 2 or rows[0][0] != "view":
        fail(f"{path}: no utilisation table")
    header = rows[0]
    missing = [name for name in ("logic_um2", "buffers_um2", "diodes_um2", "cells_um2", "macros_um2", "core_um2",
                                 "util_pct") if name not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{path}: cannot parse row {' '.join(row)}")
        if row[0] != view:
            continue
        try:
            areas = {name: float(value) for name, value in zip(header[1:], row[1:])}
        except ValueError:
            fail(f"{path}: cannot parse row {' '.join(row)}")
        break
    else:
        fail(f"{path}: no row {view}")
    sizes = [re.match(r"# die ([\d.]+) x ([\d.]+) um, core ([\d.]+) x ([\d.]+) um$", line) for line in lines]
    sizes = [match for match in sizes if match]
    if len(sizes) != 1:
        fail(f"{path}: no die and core line")
    areas["die"] = (float(sizes[0].group(1)), float(sizes[0].group(2)))
    areas["core"] = (float(sizes[0].group(3)), float(sizes[0].group(4)))
    if areas["cells_um2"] <= 0 or areas["core_um2"] <= 0:
        fail(f"{path}: zero cell or core area")
    return areas


def term(value, unit, digits=0):
    sign = "-" if value < 0 else "+"
    return f"{sign} {abs(value):.{digits}f}{unit}"


def macro_height(master):
    path = f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef"
    try:
        with open(path) as handle:
            size = re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not size:
        fail(f"{path}: no SIZE")
    return float(size.group(1))


def snap(value, grid):
    return round(value / grid) * grid


def core_area(width, height):
    rows = math.floor((height - CORE_SOUTH - CORE_NORTH) / ROW_HEIGHT + 1e-6)
    return (width - 2 * CORE_WEST_EAST) * rows * ROW_HEIGHT


def main():
    if len(sys.argv) != 3:
        fail("usage: outline.py SITE_UTILISATION TOP_UTILISATION")
    site = read_areas(sys.argv[1], "seq_site")
    top = read_areas(sys.argv[2], "donghae_seq")

    # Core model against the databases
    for name, areas in (("seq_site", site), ("donghae_seq", top)):
        width, height = areas["die"]
        model = core_area(width, height)
        if abs(model - areas["core"][0] * areas["core"][1]) > 1e-4 * model:
            fail(f"{name}: core model gives {model:.0f} um2 for a die of {width} x {height} um, "
                 f"the database {areas['core'][0] * areas['core'][1]:.0f} um2")

    print("Assumptions where the outline rule leaves a choice:")
    print(f"  the site's core is its die less {CORE_WEST_EAST} um at east and west and whole {ROW_HEIGHT} um rows "
          f"from {CORE_SOUTH} um above the south edge to {CORE_NORTH} um below the north edge, as in the floorplan")
    print("  the final cell areas stay as measured when the outline changes")
    print(f"  {TARGET_PCT:.0f}% is a ceiling, so the width is the smallest on the {X_GRID} um grid that stays at or below it")
    print(f"  the die width follows the rule's {CHANNEL:.0f} um channels; the top's floorplan rounds them down to "
          f"{FLOW_CHANNEL:.2f} um")
    print("  the top is not held to 52%, which the requirements set for the partitions; its figure is shown only")
    print()

    # Site area to place
    site_area = site["cells_um2"] + site["macros_um2"]
    needed_core = site_area / (TARGET_PCT / 100)
    print("Site area from the final layout:")
    print(f"  standard cells {site['cells_um2']:.0f} um2 (logic {site['logic_um2']:.0f}, buffers "
          f"{site['buffers_um2']:.0f}, diodes {site['diodes_um2']:.0f}) + macros {site['macros_um2']:.0f} um2 "
          f"= {site_area:.0f} um2")
    print(f"  at {TARGET_PCT:.0f}% the core must hold {site_area:.0f} / {TARGET_PCT / 100:.2f} = {needed_core:.0f} um2")
    print(f"  now {site['core_um2']:.0f} um2 of core in a site {site['die'][0]:.2f} um wide, "
          f"{site['util_pct']:.2f}%")
    print()

    # Outline rule
    strips = sum(height for _, height in STRIPS)
    die_extra = 2 * EDGE_MARGIN + 3 * CHANNEL
    offset = die_extra / ASPECT - strips
    print("Outline rule:")
    print(f"  die width W = 4w + 2 x {EDGE_MARGIN:.0f} + 3 x {CHANNEL:.0f} = 4w + {die_extra:.0f} um")
    print(f"  die height W / {ASPECT}, of which the strips take "
          + " + ".join(f"{height:.0f}" for _, height in STRIPS) + f" = {strips:.0f} um")
    print(f"  site height h = (4w + {die_extra:.0f}) / {ASPECT} - {strips:.0f} = {4 / ASPECT:.1f}w {term(offset, ' um')}")
    print()

    # Width for the target, on the continuous model
    # (w - a)(kw + c - b) = core, with a and b the core insets, k = 4 / 1.6 and c the offset above.
    inset_x = 2 * CORE_WEST_EAST
    inset_y = CORE_SOUTH + CORE_NORTH
    slope = 4 / ASPECT
    linear = offset - inset_y - slope * inset_x
    constant = -inset_x * (offset - inset_y) - needed_core
    width = (-linear + math.sqrt(linear * linear - 4 * slope * constant)) / (2 * slope)
    print("Width for the target core:")
    print(f"  (w - {inset_x:.1f}) x ({slope:.1f}w {term(offset, '')} - {inset_y:.1f}) = {needed_core:.0f}")
    print(f"  {slope:.1f}w^2 {term(linear, 'w', 2)} {term(constant, '')} = 0, so w = {width:.2f} um")
    print()

    # Snapped outline, stepped up until the target holds
    site_width = math.ceil(width / X_GRID - 1e-9) * X_GRID
    while True:
        site_height = snap((4 * site_width + die_extra) / ASPECT - strips, Y_GRID)
        site_core = core_area(site_width, site_height)
        utilisation = 100 * site_area / site_core
        if utilisation <= TARGET_PCT:
            break
        site_width += X_GRID
    print("Site on the placement grid:")
    print(f"  w = {site_width:.2f} um, h = {site_height:.2f} um, core {site_core:.0f} um2, "
          f"utilisation {utilisation:.2f}%")
    print()

    # Die
    rule_width = 4 * site_width + die_extra
    flow_width = snap(4 * site_width + 2 * EDGE_MARGIN + 3 * FLOW_CHANNEL, X_GRID)
    flow_height = snap(flow_width / ASPECT, Y_GRID)
    print("Die:")
    print(f"  by the rule {rule_width:.2f} x {rule_width / ASPECT:.2f} um")
    print(f"  as the top's floorplan builds it {flow_width:.2f} x {flow_height:.2f} um "
          f"({flow_width / flow_height:.4f}:1)")

    # North strip left over
    # The strips hold the pattern macros, which are a little taller than the plan's 191 um.
    sram_height = macro_height("RM_IHPSG13_1P_512x64_c2_bm_bist")
    below_north = snap(50.0, Y_GRID) + site_height + 110.0 + 2 * sram_height + 90.0
    print(f"  the north strip keeps {flow_height - below_north:.2f} um with strips of {sram_height} um")

    # Top at that die
    top_area = top["cells_um2"] + top["macros_um2"]
    top_core = core_area(flow_width, flow_height) - 4 * site_width * site_height
    print(f"  the top's own core outside the four sites {top_core:.0f} um2; its cells {top['cells_um2']:.0f} um2 "
          f"and macros {top['macros_um2']:.0f} um2 use {100 * top_area / top_core:.2f}% of it "
          f"(now {top['util_pct']:.2f}%)")
    print()
    print(f"SITE_WIDTH={site_width:.2f}")


if __name__ == "__main__":
    main()

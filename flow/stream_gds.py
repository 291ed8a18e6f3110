# GDS from the final DEF, with the kit's cell and macro layouts merged in
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd top=... -rd lef_files="..." -rd gds_files="..."
#         -rd map_file=... -rd out_file=...
import re
import sys

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The DEF reader makes a cell from each LEF abstract. They are emptied and marked as ghost cells so that the real
# layouts fill them. A cell that one GDS has already filled is skipped in the next: the site's GDS carries the
# kit's cells too, and adding them again would draw every shape of those cells twice.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM layouts hold a few empty bit-cell kit cells of their own.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"wrote {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

# GDS stream-out

# Run as: klayout -zz -r flow/scripts/gds.py -rd design=NAME -rd def=FILE
#   -rd out=FILE -rd lefs="..." -rd gds="..." -rd tech=FILE.lyt -rd map=FILE.map
# Every cell that the DEF places must find its layout in one of the GDS
# files, except the SRAMs' empty placeholder cells.

import re
import sys

import pya

design = globals()["design"]
lefs = globals()["lefs"].split()
gds_files = globals()["gds"].split()
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                          r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Read the DEF with absolute LEF paths
# The technology file's own LEF paths would count from the DEF's folder.
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = globals()["map"]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {globals()['def']}")
layout.read(globals()["def"], options)

# Replace the LEF shells by the cells' layouts
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files:
    print(f"gds: merging {name}")
    layout.read(name)

# Copy the design's tree alone
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"gds: {errors} errors, nothing written")
    sys.exit(1)

result.write(globals()["out"])
print(f"gds: wrote {globals()['out']} with {result.cells()} cells")

"""Streams the routed DEF to GDS with the kit's layer map and merges the cells' and SRAMs' layouts."""
import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths would count from the DEF's folder, so they are given in full instead.
tech = kdb.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = True

layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# cell abstracts from the LEFs are emptied and filled again from the GDS files
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != args.top:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"{result.cells()} cells, {vias} via cells")
if vias == 0:
    print("ERROR no via cells: the LEFs were not read")
    errors += 1
if errors:
    sys.exit(1)
result.write(args.out)

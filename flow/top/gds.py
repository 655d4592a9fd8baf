#!/usr/bin/env python3
"""GDS of the routed top, with the kit's cell layouts and the partition's own GDS merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
parser.add_argument("--partition", nargs=2, action="append", required=True, metavar=("CELL", "GDS"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Routed DEF over the LEF views
# LEF paths are made absolute, because the reader would take them from the DEF's folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefs = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.lef_files = lefs
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = set()
for path in lefs:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# Standard cells from the kit
for path in args.cells:
    layout.read(path)

# Partitions
# Each partition's GDS takes the place of its abstract. Cells of the same name in it (its own top
# cell, the standard cells and the vias) overwrite those already loaded, which are the same layouts
# apart from the abstract.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, path in args.partition:
    if layout.cell(name) is None:
        sys.exit(f"error: the DEF places no {name}")
    layout.read(path, merge)
    cell = layout.cell(name)
    print(f"merged {name} from {path}: {cell.child_instances()} instances in it")

# Every master of the top must have a layout
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).name in masters and layout.cell(index).is_empty()})
if empty:
    sys.exit("error: cells without a layout: " + " ".join(empty))

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
# No time stamps, so that the same layout gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(args.out, options)
print(f"wrote {args.out}")

# GDS of a routed DEF with the cells' own layouts merged in

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells and SRAMs
# Their LEF views make way for the kit's layouts. The vias that the reader built stay.
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in cells.split():
    layout.read(path)

# The kit has no layout for the SRAMs, which stay empty cells and are judged as black boxes.
empty = sorted({layout.cell(index).name for index in top.called_cells()
                if layout.cell(index).name in masters and layout.cell(index).is_empty()})
for name in empty:
    print(f"empty cell: {name}")
unexpected = [name for name in empty if not re.fullmatch(allow_empty, name)]
if unexpected:
    print("error: cells without a layout: " + " ".join(unexpected))
    sys.exit(1)

# Only the design's own tree goes out
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
# No time stamps, so that the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(out, options)
print(f"wrote {out}")

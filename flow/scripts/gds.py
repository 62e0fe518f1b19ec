#!/usr/bin/env python3
"""Streams 6_final.def to 6_final.gds with the platform's KLayout technology and the cell layouts."""
import os
import re
import sys

import klayout.db as kdb

from def_paths import lef_paths

flow_dir = os.path.abspath(sys.argv[1])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "tge"
# read from the folder's real path, from which the LEF paths count (def_paths.py)
definition = os.path.join(os.path.realpath(flow_dir), "6_final.def")
output = os.path.join(flow_dir, "6_final.gds")

# The macros of the memory release have a LEF abstract and no layout.
no_layout = re.compile(r"^(fakeram|fakeregfile)")

# Threshold-voltage flavours that the DEF places, each with its own cell library
used = set(re.findall(r"_ASAP7_75t_(SL|L|R)\b", open(definition).read()))
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in sorted(used)]
print(f"gds: cell libraries {', '.join(os.path.basename(path) for path in libraries)}")

# LEF files as the flow read them; KLayout takes their paths relative to the DEF's real folder.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += sorted(os.path.join(flow_dir, "macros", name) for name in os.listdir(os.path.join(flow_dir, "macros")) if name.endswith(".lef"))

technology = kdb.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
try:
    options.lefdef_config.lef_files = lef_paths(flow_dir, lefs)
except ValueError as error:
    sys.exit(f"gds: error: {error}")
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(definition, options)
top = layout.cell(design)

# Cells from the DEF are abstracts: empty them and read their layouts in.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in libraries:
    layout.read(path)

# Pin shapes on the drawn metal too, so that the deck reads the pins as wires
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        region = kdb.Region(top.shapes(index))
        top.shapes(drawn).insert(region)
        copied += region.count()
print(f"gds: {copied} pin shapes copied to their drawn layers")

# Only the design's tree goes out
result = kdb.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if no_layout.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

result.write(output)
print(f"gds: wrote {output}")
sys.exit(1 if errors else 0)

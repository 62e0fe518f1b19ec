#!/usr/bin/env python3
"""Draws the placed design from the shapes that flow/scripts/image.tcl writes."""
import math
import sys

import klayout.db as kdb
import klayout.lay as lay

shapes_file, image = sys.argv[1], sys.argv[2]

# drawing order and colour of each kind
kinds = {
    "reserved": 0xd0e4ff, "other": 0xb0b0b0, "u_ring_node": 0x8e44ad, "u_reg_bridge": 0x8e44ad,
    "u_gather": 0x27ae60, "u_write_path": 0xe67e22, "u_bank_array": 0x16a085, "u_read_front": 0x2e86de,
    "macro": 0x34495e, "pin_edge": 0xf1c40f, "pin": 0xe74c3c, "spare": 0xff00ff, "reach": 0xc000c0,
    "die": 0x000000,
}
# a spare group's reach, drawn as a circle round its centre (um)
SPARE_REACH = 25.0

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tge")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
groups = {}
for line in open(shapes_file):
    kind, *fields = line.split()
    x0, y0, x1, y1 = map(int, fields[:4])
    box = kdb.Box(x0, y0, x1, y1)
    if kind == "die":
        top.shapes(layers[kind]).insert(kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y0), kdb.Point(x1, y1),
                                                   kdb.Point(x0, y1), kdb.Point(x0, y0)], 400))
        continue
    top.shapes(layers[kind]).insert(box)
    if kind == "spare":
        groups[fields[4]] = groups.get(fields[4], kdb.Box()) + box
    if kind == "macro":
        # The pins lie on the west edge in R0 and MX and on the east edge in R180 and MY.
        edge = x0 if fields[4] in ("R0", "MX") else x1 - 600
        top.shapes(layers["pin_edge"]).insert(kdb.Box(edge, y0, edge + 600, y1))

for box in groups.values():
    centre = box.center()
    radius = SPARE_REACH / layout.dbu
    circle = [kdb.Point(round(centre.x + radius * math.cos(step * math.pi / 36)),
                        round(centre.y + radius * math.sin(step * math.pi / 36))) for step in range(73)]
    top.shapes(layers["reach"]).insert(kdb.Path(circle, 150))

# legend east of the die: a swatch and a label for each unit
legend = {
    "u_read_front": "read front", "u_bank_array": "bank array logic", "u_write_path": "write path",
    "u_gather": "gather", "u_ring_node": "ring node and bridge", "other": "other cells",
    "macro": "SRAM macros", "pin_edge": "macro pin edge", "pin": "block pins", "reserved": "reserved M7",
}
if groups:
    legend["spare"] = "spare cells"
    legend["reach"] = f"{SPARE_REACH:.0f} um round a group"
die = top.bbox()
text_layer = layout.layer(len(kinds) + 1, 0)
step = die.height() // 14
for row, (kind, label) in enumerate(legend.items()):
    x = die.right + step // 2
    y = die.top - (row + 1) * step
    top.shapes(layers[kind]).insert(kdb.Box(x, y, x + step // 2, y + step // 2))
    top.shapes(text_layer).insert(kdb.Text(label, kdb.Trans(x + step * 3 // 4, y + step // 4)))

view = lay.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().cell("tge").cell_index(), index)
for number, kind in enumerate(kinds, 1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = kinds[kind]
    props.frame_color = kinds[kind]
    props.dither_pattern = 0
    props.transparent = kind == "reserved"
    view.insert_layer(view.end_layers(), props)
text_props = lay.LayerPropertiesNode()
text_props.source = f"{len(kinds) + 1}/0@1"
text_props.frame_color = 0x000000
view.insert_layer(view.end_layers(), text_props)
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("default-text-size", str(step * layout.dbu * 0.6))
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(kdb.Box(die.left, die.bottom, int(die.right + die.width() * 0.34), die.top).to_dtype(layout.dbu).enlarged(2, 2))
view.save_image(image, 1700, 1000)
print(f"image: {image}")

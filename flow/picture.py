# ---------------------------------------------------------------------------
# picture.py    Layout picture of the placed block by unit
# ---------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

box_file = sys.argv[1]
png_file = sys.argv[2]

# Unit colours
UNITS = [
    ("u_ingress",         "#1f77b4"),
    ("g_lane",            "#aec7e8"),
    ("u_result_table",    "#17becf"),
    ("u_order_checker",   "#9edae5"),
    ("u_delay_line",      "#000000"),
    ("u_egress_window",   "#ff7f0e"),
    ("u_gather",          "#d62728"),
    ("u_rewriter",        "#8c564b"),
    ("u_ring_node",       "#2ca02c"),
    ("u_core_regs",       "#98df8a"),
    ("u_tap",             "#9467bd"),
    ("u_mbist",           "#c5b0d5"),
    ("other",             "#7f7f7f"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vireo_ehn")
layers = {}
for index, (unit, _colour) in enumerate(UNITS):
    layers[unit] = layout.layer(index + 1, 0)
die_layer = layout.layer(100, 0)

count = 0
with open(box_file) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"picture: unparsed line {line.strip()}")
        name = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        box = db.DBox(x0, y0, x1, y1)
        if name == "die":
            top.shapes(die_layer).insert(box)
            continue
        unit = next((key for key, _ in UNITS if name.startswith(key)), "other")
        top.shapes(layers[unit]).insert(box)
        count += 1
if count == 0:
    sys.exit("picture: no instances")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "vireo_ehn"
view.add_missing_layers()
for properties in view.each_layer():
    source = properties.source_layer
    colour = "#404040"
    if 1 <= source <= len(UNITS):
        colour = UNITS[source - 1][1]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if source != 100 else 1
    properties.width = 0 if source != 100 else 2
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 780)
print(f"picture: {count} instances, wrote {png_file}")

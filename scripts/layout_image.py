# -----------------------------------------------------------------------------
# layout_image.py : PNG picture of an outline view
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_image.py -rd view=FILE -rd png=FILE
import pya

# Layers drawn, bottom first: kind, frame color, fill color, dither pattern
styles = [
    ("die", 0x000000, 0xffffff, 1),
    ("core", 0x7f7f7f, 0xf2f2f2, 0),
    ("pad", 0x7f6000, 0xffd966, 0),
    ("cell", 0x2e75b6, 0x2e75b6, 0),
    ("macro", 0x385723, 0xa9d18e, 0),
    ("pin_edge", 0xc00000, 0xc00000, 0),
    ("keep_out", 0xc00000, 0xc00000, 5),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("view")
layers = {}
for number, (kind, frame, fill, dither) in enumerate(styles):
    layers[kind] = layout.layer(number, 0, kind)

for line in open(view):
    kind, *box = line.split()
    if kind in layers:
        x0, y0, x1, y1 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

widget = pya.LayoutView()
widget.set_config("background-color", "#ffffff")
widget.set_config("grid-visible", "false")
widget.set_config("cell-box-visible", "false")
index = widget.show_layout(layout, False)
widget.clear_layers()
for number, (kind, frame, fill, dither) in enumerate(styles):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    widget.insert_layer(widget.end_layers(), props)

widget.max_hier()
widget.zoom_fit()
widget.save_image(png, 900, 900)

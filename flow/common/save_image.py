# ============================================================================
# save_image.py  PNG of a placed level from its outlines, by KLayout
# ============================================================================
#
#   klayout -zz -r save_image.py -rd shapes=SHAPES -rd out=PICTURE.png

import pya

STYLE = [
    ("core", 0x303030, 0x606060, 1),
    ("blockage", 0x402020, 0x804040, 2),
    ("macro", 0x2050a0, 0x80b0ff, 0),
    ("logic", 0x808080, 0x808080, 0),
    ("buffer", 0xd0a020, 0xd0a020, 0),
    ("flop", 0x30b050, 0x30b050, 0),
    ("gate", 0xff3030, 0xff3030, 0),
    ("tap", 0x505080, 0x505080, 0),
    ("pin", 0xffffff, 0xffffff, 0),
    ("die", 0x000000, 0xc0c0c0, 1),
]

layout = pya.Layout()
top = layout.create_cell("level")
layers = {}
for number, (kind, _, _, _) in enumerate(STYLE):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(shapes) as handle:
    layout.dbu = 1.0 / float(handle.readline().split()[1])
    for line in handle:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, box)))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for kind, fill, frame, stipple in STYLE:
    node = pya.LayerPropertiesNode()
    node.source = f"{STYLE.index((kind, fill, frame, stipple)) + 1}/0@1"
    node.name = kind
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.transparent = kind in ("die", "core")
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(globals().get("width", "1600")), int(globals().get("height", "1600")))

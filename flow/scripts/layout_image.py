import pya

# die, cells, macros, the M7 ring keep-out, the pins and the spare cells (free
# and taken), as dumped from the database
styles = {
    "die": (0x000000, 1),
    "keepout": (0xf0a000, 9),
    "cell": (0x2060c0, 0),
    "macro": (0x909090, 0),
    "pin": (0xd00000, 0),
    "spare": (0x20a040, 0),
    "spare_used": (0xff2080, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hai")
layers = {kind: layout.layer(pya.LayerInfo(number, 0)) for number, kind in enumerate(styles)}
with open(boxes) as dump:
    for line in dump:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, kind in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color, properties.dither_pattern = styles[kind]
    properties.frame_color = styles[kind][0]
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 900)

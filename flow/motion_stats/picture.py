import pya

# STYLES
# kind: fill colour, frame colour, dither pattern
styles = {
    "cell": (0x9a9a9a, 0x9a9a9a, 0),
    "sad_partition": (0xe8d8a8, 0x806020, 0),
    "fakeram7_256x256": (0xb8d8f0, 0x205080, 0),
    "fakeregfile_128x64": (0xc8e8c8, 0x206020, 0),
    "droop_temp_sensor": (0xff8000, 0xa04000, 0),
    "VDD.M8": (0xd04040, 0xd04040, 9), "VSS.M8": (0x40a040, 0x40a040, 9),
    "VDD.M9": (0xd04040, 0xd04040, 5), "VSS.M9": (0x40a040, 0x40a040, 5),
    "VDDS.M8": (0xff8000, 0xff8000, 1), "VDDS.M9": (0xff8000, 0xff8000, 1),
    "die": (0xffffff, 0x000000, 1),
}

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number, 0, kind)

with open(boxes) as lines:
    for line in lines:
        kind, *coords = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.DBox(*map(float, coords)))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (fill, frame, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(top.dbbox().enlarged(2.0, 2.0))
box = top.dbbox()
view.save_image(out, int(width), int(int(width) * box.height() / box.width()))

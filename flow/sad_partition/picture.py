import pya

# STYLES
# kind: fill colour, frame colour, dither pattern, legend label
styles = {
    "column.even": (0x4a7fc0, 0x4a7fc0, 0, "search columns, even"),
    "column.odd": (0x9cc0e8, 0x9cc0e8, 0, "search columns, odd"),
    "align": (0x8e5cb0, 0x8e5cb0, 0, "align"),
    "minimum": (0xd04848, 0xd04848, 0, "minimum"),
    "link": (0xe8a030, 0xe8a030, 0, "link"),
    "control": (0x40a060, 0x40a060, 0, "sequencer and control"),
    "bank_logic": (0x206020, 0x206020, 0, "bank wrappers"),
    "buffer": (0xb0b0b0, 0xb0b0b0, 0, "hold and repair buffers"),
    "clock": (0x202020, 0x202020, 0, "clock tree"),
    "bank": (0xc8e8c8, 0x206020, 0, "fakeregfile_128x64 banks"),
    "sensor": (0xff8000, 0xa04000, 5, "sensor halo blockage"),
    "pin": (0x000000, 0x000000, 0, None),
    "text": (0x000000, 0x000000, 0, None),
    "die": (0xffffff, 0x000000, 1, None),
}

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles)}
font = pya.TextGenerator.default_generator()


# Names are drawn as shapes in KLayout's built-in font, which has capitals only. Layout texts would be drawn hollow
# and with a dot at their origin.
def label(text, x, y, height, anchor="left", upright=False):
    region = font.text(text, layout.dbu, height / 0.8)
    box = region.bbox()
    shift = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    region.move(shift, 0)
    if upright:
        region.transform(pya.Trans(pya.Trans.R90))
    top.shapes(layers["text"]).insert(region.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu))))


def add(kind, box):
    top.shapes(layers[kind]).insert(box)


banks = {}
pins = {}
with open(boxes) as lines:
    for line in lines:
        kind, *coords = line.split()
        box = pya.DBox(*map(float, coords))
        unit, _, index = kind.partition(".")
        if unit == "column":
            add("column.even" if int(index) % 2 == 0 else "column.odd", box)
        elif unit == "bank":
            add("bank", box)
            banks[index] = box
        elif unit == "pin":
            pins.setdefault(index, []).append(box)
        else:
            add(kind, box)
            if kind == "die":
                die = box

# PINS
# A pin is a few tenths of a micron, so each is drawn as a stub outside the die and each group is named. The
# three control pins sit at the east end of the data pins, so their stubs reach up to a second row of names.
stub = 2.0
text_height = 2.0
names = {"control": "clk rst_n array_stop", "data": "bcast_data", "link": "bcast control", "result": "rslt",
         "scan": "scan"}
for group, boxes_of_group in pins.items():
    north = [box for box in boxes_of_group if box.top >= die.top - 0.01]
    east = [box for box in boxes_of_group if box.right >= die.right - 0.01 and box not in north]
    if north:
        left = min(box.left for box in north)
        right = max(box.right for box in north)
        if group == "data":
            length = stub
            label(names[group], (left + right) / 2, die.top + stub + 0.8, text_height, "centre")
        else:
            length = stub + 1.6 + 2 * text_height
            label(names[group], left - 0.8, die.top + stub + 1.6 + text_height, text_height, "right")
        for box in north:
            add("pin", pya.DBox(box.left, die.top, box.right + 0.06, die.top + length))
    if east:
        bottom = min(box.bottom for box in east)
        top_edge = max(box.top for box in east)
        label(names[group], die.right + stub + 0.8, (bottom + top_edge) / 2 - text_height / 2, text_height)
        for box in east:
            add("pin", pya.DBox(die.right, box.bottom, die.right + stub, box.top + 0.06))

# BANK NAMES
for index, box in banks.items():
    label(f"bank {index}", box.center().x + text_height / 2, box.center().y, text_height, "centre", upright=True)

# LEGEND
legend = [kind for kind, style in styles.items() if style[3]]
swatch = 3.0
row = 4.5
columns = 2
column_width = 55.0
legend_top = die.bottom - 5.0
for number, kind in enumerate(legend):
    x = die.left + (number % columns) * column_width
    y = legend_top - (number // columns + 1) * row
    add(kind, pya.DBox(x, y, x + swatch, y + swatch))
    label(styles[kind][3], x + swatch + 1.5, y + 0.4, text_height)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (fill, frame, pattern, _) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = top.dbbox().enlarged(2.0, 2.0)
view.zoom_box(box)
view.save_image(out, int(width), int(int(width) * box.height() / box.width()))

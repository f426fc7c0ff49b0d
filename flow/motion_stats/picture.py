import pya

# STYLES
# kind: fill colour, frame colour, dither pattern, legend label
styles = {
    "west": (0xd03030, 0xd03030, 0, "west port"),
    "normalize": (0xf08080, 0xf08080, 0, "row normalize"),
    "row_store": (0x8e5cb0, 0x8e5cb0, 0, "row store"),
    "ring": (0x40a060, 0x40a060, 0, "frame ring logic"),
    "gradient": (0x4a7fc0, 0x4a7fc0, 0, "gradient"),
    "scheduler": (0xe8a030, 0xe8a030, 0, "scheduler"),
    "broadcast": (0xd8c820, 0xd8c820, 0, "broadcast"),
    "merge": (0x30b0b0, 0x30b0b0, 0, "result merge"),
    "east": (0x9c6040, 0x9c6040, 0, "east port"),
    "ahb": (0x303090, 0x303090, 0, "AHB registers"),
    "core_status": (0xd070c0, 0xd070c0, 0, "core status, reset, alarm"),
    "clock": (0x202020, 0x202020, 0, "clock tree"),
    "buffer": (0xb0b0b0, 0xb0b0b0, 0, "port, hold, repair buffers"),
    "ring_macro": (0xb8d8f0, 0x205080, 0, "ring SRAMs, 256x256"),
    "row_buffer": (0xc8e8c8, 0x206020, 0, "row buffers, 128x64"),
    "partition": (0xe8d8a8, 0x806020, 0, "sad_partition copies"),
    "halo": (0xff8000, 0xa04000, 5, "sensor halo, 4 um"),
    "sensor": (0xff8000, 0xa04000, 0, "droop_temp_sensor"),
    "VDD.M8": (0xd04040, 0xd04040, 9, "VDD M8"), "VDD.M9": (0xd04040, 0xd04040, 5, "VDD M9"),
    "VSS.M8": (0x40a040, 0x40a040, 9, "VSS M8"), "VSS.M9": (0x40a040, 0x40a040, 5, "VSS M9"),
    "VDDS.M8": (0xff8000, 0xff8000, 1, "VDDS M8, M9"), "VDDS.M9": (0xff8000, 0xff8000, 1, None),
    "pin": (0x000000, 0x000000, 0, None),
    "text": (0x000000, 0x000000, 0, None),
    "die": (0xffffff, 0x000000, 1, None),
}
with_mesh = mesh == "yes"
if not with_mesh:
    styles = {kind: style for kind, style in styles.items() if not kind.startswith("VDD") and not kind.startswith("VSS")}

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
    if kind in layers:
        top.shapes(layers[kind]).insert(box)


macros = []
pins = {}
with open(boxes) as lines:
    for line in lines:
        kind, *fields = line.split()
        box = pya.DBox(*map(float, fields[:4]))
        unit, _, index = kind.partition(".")
        if unit in ("ring", "row_buffer", "partition") and index:
            add("ring_macro" if unit == "ring" else unit, box)
            macros.append((unit, index, fields[4:5], box))
        elif unit == "pin":
            pins.setdefault(index, []).append(box)
        else:
            add(kind, box)
            if kind == "die":
                die = box
            elif kind == "halo":
                halo = box

# MACRO NAMES
text_height = 7.0
for unit, index, orientation, box in macros:
    centre = box.center()
    if unit == "ring":
        label(f"ring {index}", centre.x + text_height / 2, centre.y, text_height, "centre", upright=True)
    elif unit == "row_buffer":
        label(f"row {index}", centre.x + 2.5, centre.y, 5.0, "centre", upright=True)
    else:
        label(index, centre.x, centre.y + 1.0, 10.0, "centre")
        label(" ".join(orientation), centre.x, centre.y - 10.0, text_height, "centre")
label("u_sensor", halo.right + 1.0, halo.top + 1.0, 6.0)

# PINS
# Pins are a few tenths of a micron wide, so each is drawn as a stub outside the die and each group is named once
# on its side.
stub = 4.0
pin_width = 0.4
names = {"pixel": "pix", "result": "res", "ahb": "AHB hclk irq", "core": "clk rst_n", "scan": "scan"}
for group, group_boxes in pins.items():
    name = names[group]
    first = group_boxes[0]
    if first.left <= die.left + 0.01:
        for box in group_boxes:
            add("pin", pya.DBox(die.left - stub, box.center().y - pin_width / 2, die.left, box.center().y + pin_width / 2))
        middle = sum(box.center().y for box in group_boxes) / len(group_boxes)
        label(name, die.left - stub - 1.5, middle - text_height / 2, text_height, "right")
    elif first.right >= die.right - 0.01:
        for box in group_boxes:
            add("pin", pya.DBox(die.right, box.center().y - pin_width / 2, die.right + stub, box.center().y + pin_width / 2))
        middle = sum(box.center().y for box in group_boxes) / len(group_boxes)
        label(name, die.right + stub + 1.5, middle - text_height / 2, text_height)
    elif first.top >= die.top - 0.01:
        for box in group_boxes:
            add("pin", pya.DBox(box.center().x - pin_width / 2, die.top, box.center().x + pin_width / 2, die.top + stub))
        left = min(box.left for box in group_boxes)
        right = max(box.right for box in group_boxes)
        label(name, (left + right) / 2, die.top + stub + 1.5, text_height, "centre")
    else:
        for box in group_boxes:
            add("pin", pya.DBox(box.center().x - pin_width / 2, die.bottom - stub, box.center().x + pin_width / 2, die.bottom))
        left = min(box.left for box in group_boxes)
        right = max(box.right for box in group_boxes)
        label(name, (left + right) / 2, die.bottom - stub - 1.5 - text_height, text_height, "centre")

# LEGEND
# Units in data-flow order, then the macros, then the mesh on a row of its own.
legend_columns = [
    ["west", "normalize", "row_store", "ring", "gradient", "scheduler"],
    ["broadcast", "merge", "east", "ahb", "core_status", "clock"],
    ["buffer", "ring_macro", "row_buffer", "partition", "sensor", "halo"],
]
if with_mesh:
    legend_columns = [column + mesh_row for column, mesh_row in
                      zip(legend_columns, [["VDD.M8", "VSS.M8"], ["VDD.M9", "VSS.M9"], ["VDDS.M8"]])]
swatch = 7.0
row = 10.5
column_width = (die.width() + 40.0) / len(legend_columns)
legend_top = die.bottom - stub - text_height - 8.0
for column, kinds in enumerate(legend_columns):
    for number, kind in enumerate(kinds):
        x = die.left - 20.0 + column * column_width
        y = legend_top - (number + 1) * row
        add(kind, pya.DBox(x, y, x + swatch, y + swatch))
        label(styles[kind][3], x + swatch + 3.0, y + 0.5, 6.0)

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
box = top.dbbox().enlarged(4.0, 4.0)
view.zoom_box(box)
view.save_image(out, int(width), int(int(width) * box.height() / box.width()))

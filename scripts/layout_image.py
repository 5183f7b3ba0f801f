# Layout picture from instance boxes

import pya

colors = {
    "logic": 0xb0b0b0,
    "batch_table": 0x1f77b4,
    "scheduler": 0xff7f0e,
    "inflight_table": 0x2ca02c,
    "bank_state": 0xd62728,
    "alu": 0x9467bd,
    "merge_buffer": 0x8c564b,
    "read_return": 0xe377c2,
    "request_fifo": 0x17becf,
    "response_fifo": 0xbcbd22,
    "pass_through": 0x000000,
    "macro": 0x404040,
    "fence": 0x000000,
}

# Read the boxes into one layer per group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("matutum_amo")
layers = {}
die = None
units = 1000.0
print("layout_image: reading", boxes)
with open(boxes) as handle:
    for line in handle:
        group, name, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if group == "die":
            die = box
            continue
        key = group if group in colors else "logic"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        top.shapes(layers[key]).insert(box)

# Draw macros solid, the cells in their group's colour and the fence as a frame
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
shapes = boxes.rsplit(".", 1)[0] + ".oas"
layout.write(shapes)
view.load_layout(shapes, False)
view.add_missing_layers()
view.max_hier()
for node in view.each_layer():
    key = view.cellview(0).layout().get_info(node.layer_index()).name
    node.fill_color = colors[key]
    node.frame_color = colors[key]
    node.dither_pattern = 1 if key == "fence" else 0
    node.width = 2 if key == "fence" else 0
    node.transparent = key == "fence"
view.zoom_box(pya.DBox(die.left / units, die.bottom / units, die.right / units, die.top / units))
view.save_image(image, 1800, 1080)
print("layout_image: wrote", image)

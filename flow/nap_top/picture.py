import pya

colors = {
    "die": (1, "#ffffff", "#000000"),
    "strap": (2, "#d9d9d9", "#d9d9d9"),
    "cell": (3, "#3a7bd5", "#3a7bd5"),
    "tap": (4, "#9a9a9a", "#9a9a9a"),
    "partition": (5, "#c8e6c9", "#2e7d32"),
    "macro": (6, "#ffcc80", "#e65100"),
    "pin": (7, "#d32f2f", "#d32f2f"),
}
layout = pya.Layout()
top = layout.create_cell("nap_top")
layers = {}
with open(shapes) as text:
    for line in text:
        words = line.split()
        if words[0] == "dbu":
            layout.dbu = 1.0 / int(words[1])
            continue
        kind = words[0]
        if kind not in layers:
            layers[kind] = layout.layer(colors[kind][0], 0)
        top.shapes(layers[kind]).insert(pya.Box(*map(int, words[1:5])))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for kind in ["die", "strap", "partition", "macro", "tap", "cell", "pin"]:
    if kind not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{colors[kind][0]}/0@1"
    node.fill_color = int(colors[kind][1][1:], 16) | 0xff000000
    node.frame_color = int(colors[kind][2][1:], 16) | 0xff000000
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 3000, 1100)

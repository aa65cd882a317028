# Layout picture from a box list

import pya

styles = {
    "die": ("#000000", 1),
    "cell": ("#a0a0a0", 0),
    "flop": ("#40a040", 0),
    "macro": ("#5080d0", 2),
    "reserve": ("#e08020", 5),
    "pin": ("#d02020", 0),
}

# one layer a kind, drawn in this order
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles)}

# read lines of kind x0 y0 x1 y1 in microns, from klayout's -rd boxes=FILE
with open(boxes) as handle:  # noqa: F821
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))

# render
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, (kind, (colour, pattern)) in enumerate(styles.items()):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = kind
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    props.width = 2 if kind == "die" else 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 640, 600)  # noqa: F821
print("layout_image: wrote", png)  # noqa: F821

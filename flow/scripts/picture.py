# LAYOUT PICTURE, PART 2
# klayout -zz -r picture.py -rd boxes=FILE -rd image=PNG
import pya

styles = {
    "soft": ("#ffe9a8", 0), "partial": ("#ffd0d0", 0),
    "cell": ("#7f9fbf", 0), "flop": ("#2f6f4f", 0), "clock": ("#d02020", 0),
    "macro": ("#404040", 0), "pin": ("#e08000", 0), "die": ("#000000", 1),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
with open(boxes) as stream:
    for line in stream:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
                pya.Point(box.right, box.top), pya.Point(box.left, box.top), pya.Point(box.left, box.bottom)], 200))
        else:
            top.shapes(layers[kind]).insert(box.enlarged(60) if kind == "pin" else box)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for kind, (color, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % list(styles).index(kind)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if frame else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 320)

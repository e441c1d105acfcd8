import os

import pya

# layer, colour, stipple (0 is solid)
styles = [("cell", 0x9fb8d8, 0), ("tap", 0x606060, 0), ("macro", 0xd89f5f, 0),
          ("M5", 0x4a9a4a, 0), ("M6", 0xc04040, 0), ("M7", 0x7040b0, 0), ("M8", 0x30a0a0, 0), ("M9", 0xb0a030, 0),
          ("pin", 0x000000, 0), ("die", 0x000000, 0)]
shown = os.environ.get("IMAGE_LAYERS", "cell tap macro M5 M6 M7 M8 M9 pin die").split()

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _, _) in enumerate(styles)}

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind == "die" and kind in shown:
            left, bottom, right, upper = map(int, corners)
            edge = (right - left) // 400
            for box in ((left, bottom, right, bottom + edge), (left, upper - edge, right, upper),
                        (left, bottom, left + edge, upper), (right - edge, bottom, right, upper)):
                top.shapes(layers[kind]).insert(pya.Box(*box))
        elif kind in layers and kind in shown:
            top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.show_layout(layout, False)
for index, (name, colour, stipple) in enumerate(styles):
    if name not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = colour
    properties.frame_color = {"cell": 0x7f98b8, "macro": 0x6a4010}.get(name, colour)
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1600")), int(os.environ.get("IMAGE_HEIGHT", "1450")))

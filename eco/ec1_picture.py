# Layout picture with marked places (engineering change 1's new cells, the speed grade's spare groups)
# Run with klayout -b -r eco/ec1_picture.py -rd gds=GDS -rd cells=PLACES -rd out=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Mark each new cell with a 14 um square
marker = layout.layer(250, 0)
places = 0
with open(cells) as handle:
    for line in handle:
        x, y = map(float, line.split())
        top.shapes(marker).insert(pya.DBox(x - 7, y - 7, x + 7, y + 7))
        places += 1
if places == 0:
    raise RuntimeError(f"no new cell place in {cells}")

# Show the cell rows, the top straps and the marks
view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    index = layers.current().layer_index()
    properties = layers.current().dup()
    number = layout.get_info(index).layer if index >= 0 else None
    properties.visible = number in (1, 134, 250)
    if number == 1:
        properties.fill_color = properties.frame_color = 0x9090a0
        properties.dither_pattern = 0
    elif number == 134:
        properties.fill_color = properties.frame_color = 0x303040
        properties.dither_pattern = 2
    elif number == 250:
        properties.fill_color = properties.frame_color = 0xff2020
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(out, 640, 460)
print(f"ec1_picture: {places} places marked, wrote {out}")

# ----------------------------------------------------------------------------
# gds_picture.py
# PNG of a routed GDS, all layers
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]

import pya

picture_width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
picture_height = max(1, int(picture_width * box.height() / box.width()))

# Only the routing layers are drawn, each in its own colour with a light
# hatch, because the implant and well layers cover the whole core.
metals = {19: 0x3050ff, 20: 0xff4040, 30: 0x20b020, 40: 0xe0a000, 50: 0xa040e0,
          60: 0x00b0c0, 70: 0xff60c0, 80: 0x808080, 90: 0x404040}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index())
    colour = metals.get(info.layer)
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(png, picture_width, picture_height)
print(f"gds_picture: wrote {png} ({picture_width} x {picture_height})")

# Renders a level's GDS to a PNG for the run records.
# Usage: klayout -zz -rd gds=FILE -rd png=FILE -r flow/scripts/gds_picture.py
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)  # noqa: F821 (given by -rd)
view.max_hier()
view.zoom_fit()
# Routing layers M2 to M6 in their own colours, cells' inner layers off.
colours = {20: 0x1f77b4, 30: 0xff7f0e, 40: 0x2ca02c, 50: 0xd62728, 60: 0x9467bd}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    number = props.source_layer
    if number in colours:
        props.fill_color = colours[number]
        props.frame_color = colours[number]
        props.dither_pattern = 0
        props.visible = True
    else:
        props.visible = number in (10,)
    view.set_layer_properties(layer, props)
    layer.next()
view.save_image(png, 1600, 1000)  # noqa: F821 (given by -rd)

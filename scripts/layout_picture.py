# Small picture of the final layout for the README, drawn by KLayout
#
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG
#
# Only the routing layers met2 to met4 and the macros' outlines are shown,
# because the cells' own layers fill the whole band at this scale.

import pya

shown = {(69, 20), (70, 20), (71, 20), (235, 4)}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    visible = (props.source_layer, props.source_datatype) in shown
    if props.visible != visible:
        changed = props.dup()
        changed.visible = visible
        view.set_layer_properties(layers, changed)
    layers.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 960, 640)

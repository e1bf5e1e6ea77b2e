# Small picture of the final layout for the README, drawn by KLayout
#
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG [-rd def=DEF]
#
# Only the routing layers met2 to met4 and the macros' outlines are shown,
# because the cells' own layers fill the whole band at this scale. Given
# the final DEF, each spare cluster is marked by a yellow square.

import re
from collections import defaultdict

import pya

shown = {(69, 20), (70, 20), (71, 20), (235, 4)}

# A layer of the picture alone, outside the kit's numbers
MARKER_LAYER = (1000, 0)
MARKER_HALF_UM = 20.0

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

# Spare clusters
spare_def = globals().get("def", "")
if spare_def:
    units = 1000.0
    places = defaultdict(list)
    with open(spare_def) as text:
        for line in text:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"\s*- (spare_r\d+_c\d+)_\S+ \S+\s+\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found.group(1)].append((int(found.group(2)) / units, int(found.group(3)) / units))
    if not places:
        raise RuntimeError(f"no spare cells in {spare_def}")
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(*MARKER_LAYER)
    for cells in places.values():
        x = sum(place[0] for place in cells) / len(cells)
        y = sum(place[1] for place in cells) / len(cells)
        top.shapes(marker).insert(pya.DBox(x - MARKER_HALF_UM, y - MARKER_HALF_UM, x + MARKER_HALF_UM, y + MARKER_HALF_UM))
    props = pya.LayerPropertiesNode()
    props.source = f"{MARKER_LAYER[0]}/{MARKER_LAYER[1]}@1"
    props.fill_color = 0xFFFF00
    props.frame_color = 0xFFFF00
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"layout picture: {len(places)} spare clusters marked")

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 960, 640)

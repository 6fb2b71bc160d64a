import os

import klayout.lay as lay

gds = os.environ["GDS"]
image = os.environ["IMAGE"]
width = int(os.environ.get("WIDTH", "1200"))

# LAYERS
# Routing metals only, lower to upper. Front-end layers and M1 would cover the cells in one colour.
METALS = [
    ("M2", 20, 0x4f81bd), ("M3", 30, 0x9bbb59), ("M4", 40, 0xf79646), ("M5", 50, 0x8064a2),
    ("M6", 60, 0x4bacc6), ("M7", 70, 0xc0504d), ("M8", 80, 0xbfbfbf), ("M9", 90, 0xd9d9d9),
]
# The top's wires over the partitions and the supply grid are stippled, so that the partitions' own
# routing shows through.
PATTERN = {"M6": 3, "M7": 3, "M8": 3, "M9": 3}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.clear_layers()
for name, layer, colour in METALS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = PATTERN.get(name, 0)
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# Every level's own drawing is in the merged GDS, so the partitions show their wires, not their abstracts.
view.max_hier()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(image, width, height, 0, 3, 0, box, False)

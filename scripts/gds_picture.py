#!/usr/bin/env python3
# gds_picture.py GDS PNG PIXELS LAYER,...: the routed layout with the given GDS layers, SRAM outlines kept
import sys

import klayout.lay as lay

COLOURS = {19: 0x3050FF, 20: 0x30C0FF, 30: 0x30FF90, 40: 0xFFD030, 50: 0xFF8030, 60: 0xFF40A0, 70: 0xC060FF,
           80: 0x808080, 90: 0xA0A0A0}

view = lay.LayoutView()
view.load_layout(sys.argv[1], False)
view.max_hier()
view.set_config("background-color", "#14141c")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("inst-color", "#60ff60")

shown = [int(layer) for layer in sys.argv[4].split(",")]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    if properties.visible:
        properties.fill_color = COLOURS.get(properties.source_layer, 0xFFFFFF)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]), int(sys.argv[3]))

#!/usr/bin/env python3
# ==========================================================================
# render_gds.py  Layout picture of a GDS below its upper metals
# ==========================================================================

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser(description="Layout picture of a GDS below its upper metals")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--highest-layer", type=int, default=40, help="GDS layers above this one are hidden")
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, 0)
view.max_hier()

# The supply straps and wide wires above M4 would hide the cells and SRAMs
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer > args.highest_layer:
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(args.png, args.width, max(int(args.width * box.height() / box.width()), 100))

import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# Routing layers from the kit's map, lowest first, so that the upper ones are
# drawn over them. The SRAMs show as their own Metal4 grid and pin rows.
gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
layers = [
    ("Metal2", 10, 0xd0a020),
    ("Metal3", 30, 0x40a060),
    ("Metal4", 50, 0x4070c0),
    ("Metal5", 67, 0xc04060),
    ("TopMetal1", 126, 0x808080),
]

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
colours = {number: colour for name, number, colour in layers}
node_iterator = view.begin_layers()
while not node_iterator.at_end():
    node = node_iterator.current().dup()
    colour = colours.get(node.source_layer) if node.source_datatype == 0 else None
    node.visible = colour is not None
    if colour is not None:
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 2
        node.width = 0
    view.set_layer_properties(node_iterator, node)
    node_iterator.next()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = round(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"Picture of {gds_file} written to {png_file}, {width} x {height} pixels")

import sys

import pya

# LEF AND DEF
# The LEF files are given by absolute path, so the vias and cells do not depend
# on where the DEF lies.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.dbu = 0.001
layout = pya.Layout()
layout.dbu = 0.001
layout.read(def_file, options)
top_cell = layout.cell(top_name)

# CELL LAYOUTS
# The cells read from LEF are emptied and filled from the kit's GDS, keeping the
# vias that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

empty = [cell.name for cell in top_cell.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    print(f"STREAM FAILED: no layout for {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

# PINS
# The decks read a port from its pin shape on datatype 2 and its label on
# datatype 25. Any pin shape that came out on the drawing datatype alone is copied.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 25:
        continue
    drawing = layout.find_layer(info.layer, 0)
    pin = layout.layer(info.layer, 2)
    labels = top_cell.shapes(layout.find_layer(info)).each()
    pin_region = pya.Region(top_cell.shapes(pin))
    for text in labels:
        if not text.is_text():
            continue
        point = pya.Box(text.text_pos, text.text_pos).enlarged(1)
        if not pin_region.interacting(pya.Region(point)).is_empty():
            continue
        for shape in top_cell.shapes(drawing).each_overlapping(point):
            top_cell.shapes(pin).insert(shape)
            copied += 1
print(f"Pins: {copied} shapes copied to the pin datatype")

# OUTPUT
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top_cell)
orphans = [cell.name for cell in result.top_cells() if cell.name != top_name]
if orphans:
    print(f"STREAM FAILED: cells outside {top_name}: {', '.join(orphans[:10])}")
    sys.exit(1)
result.write(out_file)
print(f"Streamed {top_name} to {out_file}")

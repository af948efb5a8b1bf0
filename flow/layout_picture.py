import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# READ
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_paths
config.paths_relative_to_cwd = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = True
config.produce_blockages = False
config.produce_lef_pins = True  # gives the cells a size
config.macro_resolution_mode = 1
config.produce_pins = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Cells far below a pixel are not drawn as instances, so each standard cell
# becomes a box on a layer of its own in the top cell.
cell_layer = layout.layer(db.LayerInfo(1000, 0, "CELLS"))
for inst in top.each_inst():
    if inst.cell.name.startswith("sky130_fd_sc_hd__") and not inst.cell.name.startswith("sky130_fd_sc_hd__tap"):
        top.shapes(cell_layer).insert(inst.bbox())

# LAYERS
# name: fill, frame, dither pattern (0 solid, 1 hollow), lowest hierarchy level
styles = {
    "CELLS": (0x9c9c9c, 0x9c9c9c, 0, 0),
    "met4.OBS": (0x404060, 0x404060, 0, 1),
    "REGIONS": (0x2070ff, 0x2070ff, 1, 0),
    "met2.PIN": (0xe02020, 0xe02020, 0, 0),
    "met3.PIN": (0xe02020, 0xe02020, 0, 0),
    "met4.PIN": (0xe02020, 0xe02020, 0, 0),
}
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or str(info)
    if name not in styles:
        continue
    fill, frame, pattern, level = styles[name]
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer_index
    props.lower_hier_level = level
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = 2 if name == "REGIONS" or name.endswith(".PIN") else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()

# SAVE
view.max_hier()
box = top.dbbox()
width = 1000
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)

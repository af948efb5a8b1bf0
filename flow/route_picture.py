import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

def_path, png_path, place_def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

# CLOCK NETS
# The DEF reader keeps no connectivity, so components and nets are read as
# text. The core tree is traced from the outputs of the mux and its copy
# through clock buffers, inverters and gates. Nets driven by the mux and by
# the root, branch, repeater and pad buffers form the trunk.
forward_pins = {
    "sky130_fd_sc_hd__clkbuf_": ("A", "X"),
    "sky130_fd_sc_hd__buf_": ("A", "X"),
    "sky130_fd_sc_hd__clkdlybuf4s": ("A", "X"),
    "sky130_fd_sc_hd__clkinv_": ("A", "Y"),
    "sky130_fd_sc_hd__clkinvlp_": ("A", "Y"),
    "sky130_fd_sc_hd__inv_": ("A", "Y"),
    "sky130_fd_sc_hd__sdlclkp_": ("CLK", "GCLK"),
    "sky130_fd_sc_hd__dlclkp_": ("CLK", "GCLK"),
}
trunk_cells = ("core_clk_root_", "core_clk_branch_", "core_clk_repeat_", "core_clk_pad_")

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)

masters = {}
net_pins = {}
inst_nets = {}
section = None
net = None
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and line.startswith("    - "):
            words = line.split()
            masters[unescape(words[1])] = words[2]
        elif section == "NETS":
            words = line.split()
            if line.startswith("    - "):
                net = unescape(words[1])
                net_pins[net] = []
                words = words[2:]
            elif net is None or words[0] != "(":
                net = None
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    net = None
                    break
                if word == "(" and words[index + 1] != "PIN":
                    inst, pin = unescape(words[index + 1]), words[index + 2]
                    net_pins[net].append((inst, pin))
                    inst_nets.setdefault(inst, {})[pin] = net

def forward(inst, pin):
    for prefix, (input_pin, output_pin) in forward_pins.items():
        if masters[inst].startswith(prefix) and pin == input_pin:
            return inst_nets[inst].get(output_pin)
    return None

trunk = set()
tree = set()
pending = [(nets["X"], True) for inst, nets in inst_nets.items() if inst.startswith("u_core_clk_mux/u_cell") and "X" in nets]
while pending:
    net, on_trunk = pending.pop()
    if net in trunk or net in tree:
        continue
    (trunk if on_trunk else tree).add(net)
    for inst, pin in net_pins[net]:
        output = forward(inst, pin)
        if output is not None:
            pending.append((output, on_trunk and inst.startswith(trunk_cells)))

# READ
def reader_options(routing, regions):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_paths
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_regions = regions
    config.region_layer = "REGIONS"
    config.produce_routing = routing
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_obstructions = True
    config.produce_blockages = False
    config.produce_lef_pins = False
    config.produce_pins = True
    config.net_property_name = "NET"
    config.macro_resolution_mode = 1
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0  # vias and special nets are left out on purpose
    return options

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.load_layout(def_path, reader_options(True, False), True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
die = top.dbbox()
die_layer = layout.layer(db.LayerInfo(1000, 0, "DIE"))
top.shapes(die_layer).insert(die)

# LANE BAND
# Global routing removes the lane regions, so they come from the placed design.
place_layout = db.Layout()
place_layout.read(place_def_path, reader_options(False, True))
place_regions = place_layout.find_layer(db.LayerInfo("REGIONS"))
if place_regions is None:
    sys.exit(f"route picture: no regions in {place_def_path}")
region_layer = layout.layer(db.LayerInfo(1001, 0, "REGIONS"))
top.shapes(region_layer).insert(db.Region(place_layout.top_cell().begin_shapes_rec(place_regions)))

# CELL DENSITY
# Standard cell area per bin, fill and tap cells left out, averaged over the
# bin and its eight neighbours because a flop is half a bin long.
bin_size = 10.0                                 # um
shade_floors = (0.1, 0.3, 0.5, 0.7)             # cell area share
shade_colours = (0xe2e2e2, 0xc4c4c4, 0xa4a4a4, 0x848484)
columns = int(die.width() / bin_size) + 1
rows = int(die.height() / bin_size) + 1
cell_area = numpy.zeros((columns + 2, rows + 2))
for inst in top.each_inst():
    name = inst.cell.name
    if not name.startswith("sky130_fd_sc_hd__") or name.startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__tap")):
        continue
    cell_box = inst.dbbox()
    centre = cell_box.center()
    cell_area[int(centre.x / bin_size) + 1, int(centre.y / bin_size) + 1] += cell_box.area()
density = sum(cell_area[1 + dx:columns + 1 + dx, 1 + dy:rows + 1 + dy] for dx in (-1, 0, 1) for dy in (-1, 0, 1))
density /= 9 * bin_size ** 2
shade_layers = []
for level, floor in enumerate(shade_floors):
    ceiling = shade_floors[level + 1] if level + 1 < len(shade_floors) else numpy.inf
    shade = db.Region()
    for column, row in zip(*numpy.nonzero((density >= floor) & (density < ceiling))):
        shade.insert(db.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size).to_itype(layout.dbu))
    shade_layer = layout.layer(db.LayerInfo(1010 + level, 0, f"SHADE{level}"))
    top.shapes(shade_layer).insert(shade.merged() & db.Region(die.to_itype(layout.dbu)))
    shade_layers.append(shade_layer)

# CLOCK ROUTING
routing_layers = ("met1", "met2", "met3", "met4")
trunk_layer = layout.layer(db.LayerInfo(1002, 0, "TRUNK"))
tree_layer = layout.layer(db.LayerInfo(1003, 0, "TREE"))
net_names = {}
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).name not in routing_layers:
        continue
    for shape in top.shapes(layer_index).each():
        if shape.prop_id not in net_names:
            net_names[shape.prop_id] = shape.property("NET")
        net = net_names[shape.prop_id]
        if net in trunk:
            top.shapes(trunk_layer).insert(shape.polygon)
        elif net in tree:
            top.shapes(tree_layer).insert(shape.polygon)
routed_nets = set(net_names.values())
print(f"route picture: trunk {len(trunk & routed_nets)} of {len(trunk)} nets routed, "
      f"tree {len(tree & routed_nets)} of {len(tree)}")
if not trunk & routed_nets:
    sys.exit("route picture: no trunk wires found")

# LEGEND
# One row under the die. Each key is a piece of its own layer, and the
# density key shows all four shades.
legend_layer = layout.layer(db.LayerInfo(1004, 0, "LEGEND"))
sram_key_layer = layout.layer(db.LayerInfo(1005, 0, "SRAM_KEY"))
keys = (
    (trunk_layer, "core clock trunk"),
    (tree_layer, "core clock tree"),
    (region_layer, "lane tiles"),
    (sram_key_layer, "SRAM"),
    (None, "cell density"),
    (layout.find_layer(db.LayerInfo("met2")), "other routing"),
)
key_y = -70.0
key_x = die.left
for layer_index, label in keys:
    if layer_index is None:
        for level, shade_layer in enumerate(shade_layers):
            top.shapes(shade_layer).insert(db.DBox(key_x + level * 20, key_y, key_x + level * 20 + 20, key_y + 40))
    elif layer_index in (trunk_layer, tree_layer):
        top.shapes(layer_index).insert(db.DBox(key_x, key_y + 18, key_x + 80, key_y + 22))
    else:
        top.shapes(layer_index).insert(db.DBox(key_x, key_y, key_x + 80, key_y + 40))
    text = db.DText(label, db.DTrans(db.DVector(key_x + 100, key_y + 6)))
    text.font = 2
    text.size = 30.0
    top.shapes(legend_layer).insert(text)
    key_x += 180 + 22 * len(label)

# LAYERS
# Back to front. name: fill, frame, dither pattern (0 solid, 1 hollow), frame width, lowest hierarchy level
wire_colour = 0xdde5f0
macro_colour = 0x404060
styles = {}
for metal in routing_layers:
    styles[metal] = (wire_colour, wire_colour, 0, 0, 0)
for level, colour in enumerate(shade_colours):
    styles[f"SHADE{level}"] = (colour, colour, 0, 0, 0)
styles.update({
    "met4.OBS": (macro_colour, macro_colour, 0, 0, 1),
    "SRAM_KEY": (macro_colour, macro_colour, 0, 0, 0),
    "DIE": (0x404040, 0x404040, 1, 1, 0),
    "met2.PIN": (0x606060, 0x606060, 0, 1, 0),
    "met3.PIN": (0x606060, 0x606060, 0, 1, 0),
    "met4.PIN": (0x606060, 0x606060, 0, 1, 0),
    "REGIONS": (0x2070ff, 0x2070ff, 1, 2, 0),
    "TREE": (0xff9900, 0xff9900, 0, 1, 0),
    "TRUNK": (0xe00000, 0xe00000, 0, 3, 0),
    "LEGEND": (0xffffff, 0xffffff, 0, 0, 0),  # white hides the text origin mark
})
view.clear_layers()
for name, (fill, frame, pattern, width, level) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layout.find_layer(db.LayerInfo(name))
    props.lower_hier_level = level
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()

# SAVE
view.max_hier()
box = top.dbbox()
width = 1200
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)

import argparse
import re
import sys

import pya

# Signal cut layers, GDS layer/datatype
CUT_LAYERS = {"via": (68, 44), "via2": (69, 44), "via3": (70, 44)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("tech_file")
    parser.add_argument("top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # DEF AND LEF
    # The LEF paths are given whole. The platform's .lyt names its LEFs
    # relative to the DEF's folder, and a DEF read from elsewhere then loses
    # every via with only a warning.
    tech = pya.Technology()
    tech.load(args.tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False
    layout = pya.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The abstracts from LEF are emptied and marked as ghost cells, so that
    # the GDS files fill them in. The two SRAMs share ten leaf cells of equal
    # layout, and the second copy of each is skipped rather than drawn twice.
    abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        cell.ghost_cell = True
        abstracts.append(cell.name)
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    errors = 0
    for name in abstracts:
        if layout.cell(name).is_empty():
            print(f"gds: {name} has no layout")
            errors += 1

    # Keep only what the top instantiates
    out = pya.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)

    # SIGNAL VIAS
    # The router places the technology LEF's vias (M1M2_PR and the like),
    # while the grid's are generated in the DEF. Every signal cut layer must
    # hold cuts of the former.
    lef_vias = set()
    for lef in args.lef:
        with open(lef) as lef_file:
            lef_vias.update(re.findall(r"^VIA (\S+)", lef_file.read(), re.M))
    counts = dict.fromkeys(CUT_LAYERS, 0)
    for inst in out.top_cell().each_inst():
        child = out.cell(inst.cell_index)
        if not child.name.startswith("VIA_") or child.name[4:] not in lef_vias:
            continue
        for name, (layer, datatype) in CUT_LAYERS.items():
            index = out.find_layer(layer, datatype)
            if index is not None:
                counts[name] += child.shapes(index).size() * inst.size()
    print("gds: signal via cuts " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    for name, count in counts.items():
        if count == 0:
            print(f"gds: no {name} cuts in the routing")
            errors += 1

    if errors:
        sys.exit(f"gds: {errors} errors, {args.out_file} not written")
    out.write(args.out_file)
    print(f"gds: wrote {args.out_file}")


main()

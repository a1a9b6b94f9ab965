# DEF to GDS stream
#
# Reads a routed DEF with the technology and cell LEFs, takes each cell's
# layout from the GDS files given, and writes one GDS with the cells kept as
# instances. A master with no layout in any GDS keeps only its LEF pins and
# outline, as a black box; they are listed, and a master named in --require
# that has no layout stops the run.

import argparse
import sys

import klayout.db as db


LAYER_MAP = [
    ("BOUNDARY", 100, 0), ("DIEAREA", 235, 0),
    ("V0", 18, 0), ("V1", 21, 0), ("V2", 25, 0), ("V3", 35, 0), ("V4", 45, 0),
    ("V5", 55, 0), ("V6", 65, 0), ("V7", 75, 0), ("V8", 85, 0), ("V9", 95, 0),
]
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def layer_map():
    lines = [f"'{name} : {layer}/{datatype}'" for name, layer, datatype in LAYER_MAP]
    for name, layer in METALS.items():
        lines += [f"'{name} : {layer}/0'", f"'{name}.PIN : {layer}/251'", f"'{name}.LABEL : {layer}/2'"]
    return db.LayerMap.from_string("\n".join(line.strip("'") for line in lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--require", action="append", default=[], help="masters that must have a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the LEFs and the cells' layouts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.00025
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.read_lef_with_def = False
    config.layer_map = layer_map()
    config.create_other_layers = False
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.via_geometry_suffix = ""
    config.produce_routing = True
    config.routing_datatype = 0
    config.routing_suffix = ""
    config.produce_special_routing = True
    config.special_routing_datatype = 0
    config.special_routing_suffix = ""
    config.produce_pins = True
    config.pins_datatype = 251
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.labels_datatype = 2
    config.labels_suffix = ".LABEL"
    config.produce_lef_pins = True
    config.lef_pins_datatype = 251
    config.lef_pins_suffix = ".PIN"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = False
    config.produce_inst_names = False
    config.macro_resolution_mode = 2

    print(f"def_to_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("def_to_gds: FAIL: the DEF gave no top cell")

    # List the masters that have no layout of their own
    ghosts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            ghosts.append(cell.name)
    for name in sorted(ghosts):
        print(f"def_to_gds: no layout for {name}, kept as its LEF view")
    missing = [name for name in args.require if name in ghosts]
    if missing:
        sys.exit(f"def_to_gds: FAIL: no layout for {' '.join(missing)}")

    instances = sum(1 for _ in top.each_inst())
    print(f"def_to_gds: top cell {top.name}, {instances} instances, {layout.cells()} cells")
    # Write no time stamps, so that one layout always gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"def_to_gds: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the SRAMs and placed cells of a routed DEF as a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--partition", help="routed DEF drawn inside every instance of its design")
parser.add_argument("--width", type=int, default=1100)
args = parser.parse_args()

# VIEWS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")] + args.lef
missing = [path for path in lefs + [args.def_file, args.partition] if path and not os.path.isfile(path)]
if missing:
    sys.exit("missing input: " + " ".join(missing))

# Only the outlines are read. Wires, pins and supply straps would hide the placement at this scale.
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
for switch in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
               "blockages", "labels", "lef_labels", "regions"):
    setattr(config, "produce_" + switch, False)

FRAME, SRAM, PARTITION_CELLS, TOP_CELLS = (db.LayerInfo(number, 0) for number in range(1001, 1005))


def load(path, cells):
    layout = db.Layout()
    layout.read(path, options)
    frame, macro, logic = (layout.layer(info) for info in (FRAME, SRAM, cells))
    layout.top_cell().shapes(frame).insert(layout.top_cell().bbox())
    for cell in list(layout.each_cell()):
        if cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
            layout.delete_cell(cell.cell_index())
        elif cell.name.startswith("RM_IHPSG13"):
            cell.shapes(macro).insert(cell.bbox())
        elif cell.name.startswith("sg13g2_"):
            cell.shapes(logic).insert(cell.bbox())
    return layout


# PARTITIONS
layout = load(args.def_file, PARTITION_CELLS if args.partition is None else TOP_CELLS)
if args.partition:
    partition = load(args.partition, PARTITION_CELLS)
    target = layout.cell(partition.top_cell().name)
    if target is None:
        sys.exit(f"{args.def_file} holds no {partition.top_cell().name}")
    target.clear()
    target.copy_tree(partition.top_cell())

# DRAWING
view = lay.LayoutView(True)
view.show_layout(layout, False)
view.max_hier()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)

view.clear_layers()
for info, fill, frame in ((PARTITION_CELLS, 0xa9bfd6, 0xa9bfd6), (TOP_CELLS, 0xc9b58a, 0xc9b58a),
                          (SRAM, 0x3e5f7d, 0x1f3447), (FRAME, None, 0x404040)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.frame_color = frame
    properties.fill_color = fill or 0
    properties.dither_pattern = 1 if fill is None else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = layout.top_cell().bbox()
height = max(1, round(args.width * box.height() / max(1, box.width())))
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height}")

#!/usr/bin/env python3
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=960)
args = parser.parse_args()

# VIEWS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
config.lef_files += [os.path.join(sram, name) for name in sorted(os.listdir(sram))] + args.lef
config.produce_cell_outlines = True
config.produce_via_geometry = False
config.macro_resolution_mode = 1

# DRAWING
view = lay.LayoutView(True)
view.load_layout(args.def_file, options, True)
layout = view.active_cellview().layout()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(index).each(db.Shapes.STexts)]
        for shape in texts:
            cell.shapes(index).erase(shape)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Only cell and macro outlines, the die frame and the top supply straps, so the floorplan reads at
# a small size.
view.clear_layers()
for source, fill, frame, levels in (("20/0", None, 0x30506e, (0, 0)), ("20/0", 0x9fb8d0, 0x30506e, (1, 99)),
                                    ("17/0", 0xd9a441, 0xd9a441, (0, 99)),
                                    ("19/0", 0xc0504d, 0xc0504d, (0, 99))):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.lower_hier_level = levels[0]
    properties.upper_hier_level = levels[1]
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

box = view.active_cellview().layout().top_cell().bbox()
height = max(1, int(args.width * box.height() / max(1, box.width())))
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height}")

import os

import pya

# INPUTS
# Run by KLayout with -rd top=, def_file=, out=, layer_map=, lefs= and layouts= (the cells' and macros'
# GDS files, space separated).
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# Relative paths would count from the DEF's folder.
lefdef.map_file = os.path.abspath(layer_map)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts.split()]
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    raise RuntimeError(f"top cell is {top_cell.name}, not {top}")

# Every cell that the DEF places must have taken its layout from the GDS files.
missing = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout, such as {sorted(missing)[0]}")

# No date in the header, so that the same database always streams the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}: {layout.cells()} cells")

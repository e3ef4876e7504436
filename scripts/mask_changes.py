import argparse
import re
import sys

import klayout.db as db


def layer_names(properties_file):
    # The kit's layer properties name each layer/datatype, for example Activ.drawing for 1/0.
    names = {}
    text = open(properties_file).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = source.split("/")
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"mask changes: no layer names in {properties_file}")
    return names


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"mask changes: {path} has no cell {name}")
    return cell


def shapes_by_layer(layout, cell):
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = set()
        for shape in cell.shapes(index).each():
            shapes.add(str(shape.polygon) if shape.polygon is not None else str(shape))
        if shapes:
            result.setdefault((info.layer, info.datatype), set()).update(shapes)
    return result


def instances(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())


def cell_layers(layout, name):
    # Layers drawn in a cell and below it: a via cell's cuts and metals, or all of a row cell's.
    cell = layout.cell(name)
    keys = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append((layout, top_cell(layout, arguments.top, path)))

    before_shapes = shapes_by_layer(*layouts[0])
    after_shapes = shapes_by_layer(*layouts[1])
    before_cells = instances(*layouts[0])
    after_cells = instances(*layouts[1])
    removed_cells = set(before_cells) - set(after_cells)
    added_cells = set(after_cells) - set(before_cells)
    for side, cells, layout in (("removed", removed_cells, layouts[0][0]), ("added", added_cells, layouts[1][0])):
        for name, trans in cells:
            for key in cell_layers(layout, name):
                target = before_shapes if side == "removed" else after_shapes
                target.setdefault(key, set()).add(f"instance {name} {trans}")

    print(f"{'layer':<20} {'gds':>7} {'removed':>9} {'added':>9}  mask")
    changed = 0
    # Cells below the top, the partition's among them, that differ by name in their own shapes.
    before_layout, after_layout = layouts[0][0], layouts[1][0]
    changed_cells = []
    for cell in before_layout.each_cell():
        other = after_layout.cell(cell.name)
        if other is None or cell.name == arguments.top:
            continue
        old_shapes = shapes_by_layer(before_layout, cell)
        new_shapes = shapes_by_layer(after_layout, other)
        if old_shapes != new_shapes:
            changed_cells.append(cell.name)
            for key in set(old_shapes) | set(new_shapes):
                old = old_shapes.get(key, set())
                new = new_shapes.get(key, set())
                before_shapes.setdefault(key, set()).update(f"{cell.name} {item}" for item in old - new)
                after_shapes.setdefault(key, set()).update(f"{cell.name} {item}" for item in new - old)

    every_layer = set(before_shapes) | set(after_shapes)
    for layout, cell in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            every_layer.add((info.layer, info.datatype))
    for key in sorted(every_layer):
        old = before_shapes.get(key, set())
        new = after_shapes.get(key, set())
        removed = len(old - new)
        added = len(new - old)
        state = "changed" if removed or added else "same"
        changed += state == "changed"
        print(f"{names.get(key, '?'):<20} {key[0]:>4}/{key[1]:<2} {removed:>9} {added:>9}  {state}")
    row_cells = sum(1 for name, trans in removed_cells | added_cells if "via" not in name.lower())
    print(f"instances removed: {len(removed_cells)}, added: {len(added_cells)}, of them not vias: {row_cells}")
    print(f"cells whose own shapes differ: {len(changed_cells)} {' '.join(changed_cells[:5])}")
    print(f"layers changed: {changed}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import re
import sys

COLUMNS = ["order", "pin", "interface", "direction", "layer", "x_um", "y_um"]
TOLERANCE = 0.005

parser = argparse.ArgumentParser(description="Compare the pin-order file with a DEF's pins.")
parser.add_argument("pin_order")
parser.add_argument("def_file")
args = parser.parse_args()
failures = []

# PIN-ORDER FILE
with open(args.pin_order, newline="") as file:
    rows = list(csv.reader(file))
if not rows or rows[0] != COLUMNS:
    sys.exit(f"pin order: FAIL: {args.pin_order} does not begin with the header {','.join(COLUMNS)}")
listed = []
for number, row in enumerate(rows[1:], start=2):
    if len(row) != len(COLUMNS):
        sys.exit(f"pin order: FAIL: unparsed line {number} of {args.pin_order}: {','.join(row)}")
    entry = dict(zip(COLUMNS, row))
    try:
        entry["order"] = int(entry["order"])
        entry["x_um"] = float(entry["x_um"])
        entry["y_um"] = float(entry["y_um"])
    except ValueError:
        sys.exit(f"pin order: FAIL: unparsed line {number} of {args.pin_order}: {','.join(row)}")
    listed.append(entry)
for index, entry in enumerate(listed, start=1):
    if entry["order"] != index:
        failures.append(f"row {index + 1} has order {entry['order']}")
for west, east in zip(listed, listed[1:]):
    if east["x_um"] <= west["x_um"]:
        failures.append(f"{east['pin']} at {east['x_um']} um is not east of {west['pin']} at {west['x_um']} um")

# DEF PINS
text = open(args.def_file).read()
units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die_match = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not units_match or not die_match or not section:
    sys.exit(f"pin order: FAIL: no units, die area or PINS section in {args.def_file}")
units = int(units_match.group(1))
die_south = int(die_match.group(2)) / units
placed = {}
for entry in section.group(1).split(";"):
    words = entry.split()
    if not words:
        continue
    if words[0] != "-":
        sys.exit(f"pin order: FAIL: unparsed pin entry in {args.def_file}: {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    if "SPECIAL" in words or ("USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND")):
        continue
    try:
        direction = words[words.index("DIRECTION") + 1].lower()
        layer_at = words.index("LAYER")
        layer = words[layer_at + 1]
        box_low_y = int(words[layer_at + 4])
        place_at = [i for i, word in enumerate(words) if word in ("FIXED", "PLACED")][0]
        x = int(words[place_at + 2]) / units
        y = int(words[place_at + 3]) / units
    except (ValueError, IndexError):
        sys.exit(f"pin order: FAIL: unparsed pin entry in {args.def_file}: {' '.join(words[:6])}")
    placed[name] = {"direction": direction, "layer": layer, "x": x, "edge_y": y + box_low_y / units}

# COMPARISON
for entry in listed:
    pin = placed.get(entry["pin"])
    if pin is None:
        failures.append(f"{entry['pin']} is not a pin of the layout")
        continue
    if pin["direction"] != entry["direction"]:
        failures.append(f"{entry['pin']} is an {pin['direction']} in the layout, not an {entry['direction']}")
    if pin["layer"] != entry["layer"]:
        failures.append(f"{entry['pin']} is on {pin['layer']} in the layout, not {entry['layer']}")
    if abs(pin["x"] - entry["x_um"]) > TOLERANCE:
        failures.append(f"{entry['pin']} is at x = {pin['x']:.3f} um in the layout, not {entry['x_um']:.3f} um")
    if abs(pin["edge_y"] - die_south - entry["y_um"]) > TOLERANCE:
        failures.append(f"{entry['pin']} starts at y = {pin['edge_y'] - die_south:.3f} um from the south edge, "
                        f"not {entry['y_um']:.3f} um")
missing = sorted(set(placed) - {entry["pin"] for entry in listed})
for name in missing:
    failures.append(f"{name} is a pin of the layout but not in the pin-order file")
layout_order = sorted((pin["x"], name) for name, pin in placed.items())
file_order = [entry["pin"] for entry in listed]
if not missing and [name for x, name in layout_order] != file_order:
    first = next(i for i, (a, b) in enumerate(zip([name for x, name in layout_order], file_order)) if a != b)
    failures.append(f"west to east the layout has {layout_order[first][1]} where the file has {file_order[first]}")

for failure in failures:
    print(f"pin order: {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"pin order: {len(listed)} pins in the file, {len(placed)} in the layout: {verdict}")
sys.exit(1 if failures else 0)

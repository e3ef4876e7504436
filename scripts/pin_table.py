#!/usr/bin/env python3
"""Pin rectangles of a level's DEF: write them as a table, or compare a DEF against a table.

  pin_table.py write DEF > TABLE     one row per pin shape, absolute coordinates in um
  pin_table.py check TABLE DEF       exit 1 on any difference in outline, pins or shapes

The table's rows are the die area and then, for every pin (supply pins included), its direction,
use and each of its port shapes as a layer and a rectangle on the die. The check fails on a pin
that is missing, added, turned around or on another layer, and on any shape that moved or changed
by more than half a database unit. An entry that it can't read fails the check.
"""
import argparse
import csv
import re
import sys

COLUMNS = ["pin", "direction", "use", "layer", "x0_um", "y0_um", "x1_um", "y1_um"]
DIE = "DIEAREA"


def fail(message):
    print(f"pin table: FAIL: {message}")
    sys.exit(1)


def read_def(path):
    """Rows of the table for the DEF at path, in the DEF's pin order."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units_match or not die_match or not section:
        fail(f"no units, die area or PINS section in {path}")
    units = int(units_match.group(1))
    um = lambda value: f"{value / units:.3f}"
    rows = [[DIE, "", "", ""] + [um(int(value)) for value in die_match.groups()]]
    entries = [entry for entry in section.group(2).split(";") if entry.split()]
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and lists {len(entries)}")
    for entry in entries:
        words = entry.split()
        try:
            if words[0] != "-":
                raise ValueError
            name = words[1].replace("\\", "")
            direction = words[words.index("DIRECTION") + 1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            # One placement for all of the pin's shapes
            place_at = [i for i, word in enumerate(words) if word in ("FIXED", "PLACED", "COVER")]
            if len(place_at) != 1 or words[place_at[0] + 1] != "(" or words[place_at[0] + 4] != ")":
                raise ValueError
            x = int(words[place_at[0] + 2])
            y = int(words[place_at[0] + 3])
            orientation = words[place_at[0] + 5]
            if orientation != "N":
                fail(f"pin {name} in {path} has orientation {orientation}, which this script does not turn")
            shapes = 0
            for at, word in enumerate(words):
                if word != "LAYER":
                    continue
                layer = words[at + 1]
                box = words[at + 2:at + 10]
                if box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    raise ValueError
                x0, y0, x1, y1 = int(box[1]), int(box[2]), int(box[5]), int(box[6])
                rows.append([name, direction, use, layer, um(x + x0), um(y + y0), um(x + x1), um(y + y1)])
                shapes += 1
            if shapes == 0:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"unparsed pin entry in {path}: {' '.join(words[:8])}")
    return rows


def read_table(path):
    try:
        with open(path, newline="") as file:
            lines = [line for line in file if not line.startswith("#")]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not begin with the header {','.join(COLUMNS)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"unparsed row {number} of {path}: {','.join(row)}")
        try:
            [float(value) for value in row[4:]]
        except ValueError:
            fail(f"unparsed row {number} of {path}: {','.join(row)}")
    if len(rows) < 3 or rows[1][0] != DIE:
        fail(f"{path} has no die area or no pins")
    return rows[1:]


def shapes_by_pin(rows):
    pins = {}
    for row in rows:
        pins.setdefault(row[0], []).append(row)
    return pins


parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
commands = parser.add_subparsers(dest="command", required=True)
write = commands.add_parser("write")
write.add_argument("def_file")
check = commands.add_parser("check")
check.add_argument("table")
check.add_argument("def_file")
args = parser.parse_args()

if args.command == "write":
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(read_def(args.def_file))
    sys.exit(0)

expected = shapes_by_pin(read_table(args.table))
found = shapes_by_pin(read_def(args.def_file))
failures = []
for name in expected:
    if name not in found:
        failures.append(f"{name} is not a pin of the layout")
for name in found:
    if name not in expected:
        failures.append(f"{name} is a pin of the layout and not of the table")
shape_count = 0
for name in expected:
    if name not in found:
        continue
    want = sorted(expected[name])
    have = sorted(found[name])
    if want[0][1:3] != have[0][1:3]:
        failures.append(f"{name} is {' '.join(have[0][1:3])} in the layout, not {' '.join(want[0][1:3])}")
    if len(want) != len(have):
        failures.append(f"{name} has {len(have)} shapes in the layout and {len(want)} in the table")
        continue
    for table_row, layout_row in zip(want, have):
        shape_count += 1
        moved = [abs(float(a) - float(b)) for a, b in zip(table_row[4:], layout_row[4:])]
        if table_row[3] != layout_row[3] or max(moved) > 0.0005:
            failures.append(f"{name} has {layout_row[3]} ({', '.join(layout_row[4:])}) in the layout where the table has "
                            f"{table_row[3]} ({', '.join(table_row[4:])})")
print(f"pin table: {args.table} against {args.def_file}")
print(f"pin table: {len(expected) - 1} pins and the die area in the table, {len(found) - 1} pins in the layout, "
      f"{shape_count} shapes compared")
for failure in failures:
    print(f"pin table: {failure}")
if failures:
    print(f"pin table: FAIL: {len(failures)} differences")
    sys.exit(1)
print("pin table: PASS: outline, pins, layers and rectangles as in the table")

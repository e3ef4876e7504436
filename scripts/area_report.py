#!/usr/bin/env python3
"""Area of one level by cell class and by unit, from a DEF of any stage, or from a synthesized
netlist (.v), and the LEFs.

Cells are classed and given to units as the power report does (scripts/power_report.py): registers,
clock gates and macros by instance name, a clock-tree cell to the unit of all its clock sinks, and
other cells to the unit that their outputs reach through logic. Buffers and inverters off the clock
tree are a class of their own, and the cells that the layout inserted are also counted by the
prefix of their names. Fill and decap cells are left out, as the utilization check leaves them.
The core is the box around a DEF's rows, and the budget line is the share of it given by --limit;
a netlist has no core, and its report gives areas alone.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_report import (ReportError, assign_units, cell_class, natural, read_netlist, read_text,  # noqa: E402
                          trace_clocks)

CLASSES = ["registers", "clock gates", "clock tree", "buffers", "logic", "SRAMs", "partitions", "antenna"]
# Prefixes of the names that the layout steps give to the cells they insert
INSERTED = re.compile(r"^(clkbuf|clkload|rebuffer|split|hold|fanout|input|output|load|wire|max_length|max_cap|"
                      r"ANTENNA|spare|delay)")


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2 and macro is None and site is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3].rstrip(";")))
                if macro is not None:
                    sizes[macro] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = None if words[1] == macro else macro
                site = None if words[1] == site else site
    return sizes, sites


def read_core(path, sites):
    """The core: the box around every row, as the utilization check takes it."""
    units = None
    box = None
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words and words[0] == "ROW":
            try:
                if words[2] not in sites or units is None:
                    raise ValueError
                x, y = int(words[3]) / units, int(words[4]) / units
                across = int(words[words.index("DO") + 1])
                up = int(words[words.index("BY") + 1])
                step_x = int(words[words.index("STEP") + 1]) / units
                step_y = int(words[words.index("STEP") + 2]) / units
            except (ValueError, IndexError):
                raise ReportError(f"{path}: row not read: {line.strip()[:80]}")
            width, height = sites[words[2]]
            row = (x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height)
            box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]), max(box[2], row[2]),
                                           max(box[3], row[3]))
    if box is None:
        raise ReportError(f"{path}: no units or no rows")
    return (box[2] - box[0]) * (box[3] - box[1])


def report(arguments):
    netlist = read_netlist(arguments.def_file)
    sizes, sites = read_lef_sizes(arguments.lef)
    core = read_core(arguments.def_file, sites) if arguments.def_file.endswith(".def") else None
    partitions = set(arguments.partition)
    classes = {}
    for instance, cell in netlist.cells.items():
        kind = cell_class(cell, partitions)
        if kind is None:
            raise ReportError(f"{instance}: cell {cell} is not classified")
        if cell not in sizes:
            raise ReportError(f"{instance}: cell {cell} has no size in the LEFs given")
        classes[instance] = kind
    clock_nets, tree = trace_clocks(netlist, classes, arguments.clock)
    for instance, kind in classes.items():
        if kind == "buffer":
            classes[instance] = "clock tree" if instance in tree else "buffers"
        elif kind == "fill and antenna":
            classes[instance] = "fill" if re.match(r"sg13g2_(fill|decap)_", netlist.cells[instance]) else "antenna"
    units = assign_units(netlist, {i: ("fill and antenna" if k in ("fill", "antenna") else k) for i, k in classes.items()},
                         tree, arguments.level, set(arguments.split_unit))

    def area(instance):
        width, height = sizes[netlist.cells[instance]]
        return width * height

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    inserted = defaultdict(lambda: [0, 0.0])
    for instance, kind in classes.items():
        if kind == "fill":
            continue
        by_class[kind][0] += 1
        by_class[kind][1] += area(instance)
        unit = units[instance]
        by_unit[unit][kind] += area(instance)
        unit_cells[unit] += 1
        match = INSERTED.match(instance)
        if match:
            inserted[match.group(1)][0] += 1
            inserted[match.group(1)][1] += area(instance)
    used = sum(value[1] for value in by_class.values())
    share = (lambda value: f"{100 * value / core:7.2f}") if core else (lambda value: f"{'-':>7}")
    out = [f"Area of {arguments.level} in {arguments.def_file}"]
    if core:
        out.append(f"core {core:.0f} um2, used {used:.0f} um2 = {100 * used / core:.2f}%, "
                   f"{arguments.limit:.0f}% of the core is {core * arguments.limit / 100:.0f} um2 "
                   f"({core * arguments.limit / 100 - used:+.0f} um2 left)")
    else:
        out.append(f"a netlist without a core: used {used:.0f} um2")
    out += ["", f"{'Class':<14} {'cells':>7} {'um2':>10} {'% core':>7}"]
    for kind in CLASSES:
        count, value = by_class.get(kind, (0, 0.0))
        out.append(f"{kind:<14} {count:7d} {value:10.0f} {share(value)}")
    out.append(f"{'total':<14} {sum(v[0] for v in by_class.values()):7d} {used:10.0f} {share(used)}")
    out.append("")
    columns = [kind for kind in CLASSES if kind not in ("SRAMs", "partitions", "antenna")]
    out.append(f"{'Unit':<30} {'cells':>6} " + " ".join(f"{kind:>11}" for kind in columns) + f" {'all um2':>9} {'% core':>7}")
    for unit in sorted(by_unit, key=lambda name: (name.startswith("("), natural(name))):
        total = sum(by_unit[unit].values())
        out.append(f"{unit:<30} {unit_cells[unit]:6d} " + " ".join(f"{by_unit[unit][kind]:11.0f}" for kind in columns)
                   + f" {total:9.0f} {share(total)}")
    out.append("")
    out.append("Cells inserted by the layout steps, by name prefix")
    for prefix in sorted(inserted):
        out.append(f"  {prefix:<12} {inserted[prefix][0]:6d} {inserted[prefix][1]:10.0f} um2")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="DEF, or a synthesized netlist (.v)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro or partition LEF")
    parser.add_argument("--clock", action="append", required=True, help="clock input port")
    parser.add_argument("--partition", action="append", default=[], help="cell of a hardened partition")
    parser.add_argument("--split-unit", action="append", default=[], help="instance reported as a unit of its own")
    parser.add_argument("--limit", type=float, required=True, help="utilization limit in percent")
    arguments = parser.parse_args()
    try:
        sys.stdout.write(report(arguments))
    except ReportError as error:
        print(f"area report: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

PIN_EDGES = {
    "north_pins": "north",
    "lane_pins": "south",
    "lane_control_pins": "south",
    "axi_pins": "south",
    "clock_reset_pins": "south",
    "test_pins": "south",
}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
# The top's signals may also use TopMetal1; TopMetal2 carries its supply alone.
WIRE_LAYERS = {"aoa_element": SIGNAL_LAYERS, "aoa_emulator": SIGNAL_LAYERS | {"TopMetal1"}}
SUPPLY_PIN_LAYER = {"aoa_element": "TopMetal1", "aoa_emulator": "TopMetal2"}
ALLOWED_ORIENTATIONS = {"N", "FS"}
SCAN_MASTER = re.compile(r"sg13g2_sdfr\w*")
LOCKUP_MASTER = re.compile(r"sg13g2_dllrq_\d+")
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+")


def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end]
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
    return settings


def read_lef(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
    return sizes, directions


def def_entries(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    entries, current = [], None
    for token in body.group(1).split() if body else []:
        if token == "-" and current is None:
            current = []
        elif token == ";" and current is not None:
            entries.append(current)
            current = None
        elif current is not None:
            current.append(token)
    return entries


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [[int(x) / units, int(y) / units, int(count), int(step) / units]
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\S+) BY \S+ STEP (\S+)", text, re.M)]
    components = {}
    for entry in def_entries(text, "COMPONENTS"):
        at = entry.index("(")
        components[unescape(entry[0])] = {
            "master": entry[1], "x": int(entry[at + 1]) / units, "y": int(entry[at + 2]) / units,
            "orientation": entry[at + 4]}
    pins = {}
    for entry in def_entries(text, "PINS"):
        pin = {"net": unescape(entry[entry.index("NET") + 1]), "layers": set(), "special": "SPECIAL" in entry}
        for index, token in enumerate(entry):
            if token == "LAYER":
                pin["layers"].add(entry[index + 1])
            if token in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = int(entry[index + 2]) / units, int(entry[index + 3]) / units
        pins[unescape(entry[0])] = pin
    nets, wire_layers = {}, set()
    for entry in def_entries(text, "NETS"):
        connections = []
        # Connections come before the first '+'; the points of routed wires follow it.
        first_option = entry.index("+") if "+" in entry else len(entry)
        for index, token in enumerate(entry):
            if index < first_option and token == "(" and entry[index + 3] == ")":
                connections.append((unescape(entry[index + 1]), unescape(entry[index + 2])))
            if token in ("ROUTED", "NEW"):
                wire_layers.add(entry[index + 1])
        nets[unescape(entry[0])] = connections
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


def check_utilization(design, sizes, settings, failures):
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows)]
    row_height = min(sizes.get("sg13g2_inv_1", (0, 3.78))[1], 3.78)
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                    for c in design["components"].values()
                    if c["master"] in sizes and not FILL_MASTER.match(c["master"]))
    utilization = 100 * cell_area / core_area
    limit = float(settings["utilization_limit"])
    print(f"utilization {utilization:.1f}% of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core, limit {limit:.0f}%")
    if utilization > limit:
        failures.append(f"utilization {utilization:.1f}% is over {limit:.0f}%")
    return core


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_macros(design, sizes, settings, core, failures):
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in design["components"].items() if not c["master"].startswith("sg13g2_")}
    boxes = {name: macro_box(c, sizes) for name, c in macros.items()}
    for name, component in macros.items():
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            failures.append(f"macro {name} has orientation {component['orientation']}, not R0 or MX")
        box = boxes[name]
        gaps = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        if min(abs(gap) for gap in gaps) > 1.0 and component["master"].startswith("RM_"):
            failures.append(f"macro {name} is not flush with a core edge")
    # Rows are cut at the halo, so a cell closer than the halo less a row is out of place. Where the
    # block keeps rows over an unrotated SRAM's north edge, which has no pins, that edge's keep-out is
    # the block's smaller margin.
    keep_out = halo - 3.78
    north_margin = float(settings.get("template_row_margin", halo))
    for name, component in design["components"].items():
        if name in macros:
            continue
        width, height = sizes[component["master"]]
        for macro, box in boxes.items():
            north = keep_out
            if macros[macro]["orientation"] == "N" and macros[macro]["master"].startswith("RM_"):
                north = min(keep_out, north_margin)
            if (component["x"] < box[2] + keep_out and component["x"] + width > box[0] - keep_out
                    and component["y"] < box[3] + north and component["y"] + height > box[1] - keep_out):
                failures.append(f"cell {name} lies within the {halo:.0f} um halo of {macro}")
                break
    print(f"macros {len(macros)}, halo {halo:.0f} um")


def check_pins(design, settings, failures):
    die = design["die"]
    expected = {}
    for setting, edge in PIN_EDGES.items():
        for pattern in settings.get(setting, "").split():
            expected[pattern.replace("[", "[[]")] = edge
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        bad_layers = pin["layers"] - SIGNAL_LAYERS
        if bad_layers:
            failures.append(f"pin {name} is on {' '.join(sorted(bad_layers))}")
        edges = {"west": pin["x"] <= die[0] + 1, "south": pin["y"] <= die[1] + 1,
                 "east": pin["x"] >= die[2] - 1, "north": pin["y"] >= die[3] - 1}
        wanted = [edge for pattern, edge in expected.items() if fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            failures.append(f"pin {name} has no edge in the settings")
        elif not edges[wanted[0]]:
            actual = [edge for edge, on in edges.items() if on] or ["inside"]
            failures.append(f"pin {name} is on the {actual[0]} edge, not the {wanted[0]}")
    print(f"pins {sum(not p['special'] for p in design['pins'].values())}")


def check_supply(design, block, failures):
    wanted = SUPPLY_PIN_LAYER[block]
    for name, pin in design["pins"].items():
        if pin["special"] and pin["layers"] != {wanted}:
            failures.append(f"supply pin {name} is on {' '.join(sorted(pin['layers']))}, not {wanted}")
    extra = design["wire_layers"] - WIRE_LAYERS[block]
    if extra:
        failures.append(f"signal wires on {' '.join(sorted(extra))}")


def build_connectivity(design, directions):
    drivers, loads = {}, {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"][instance]["master"]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    return drivers, loads, pin_nets


def clock_class(instance, design, drivers, pin_nets, ports):
    edge = "rise"
    net = pin_nets.get((instance, "CLK"))
    while net is not None:
        if net in ports:
            return (ports[net], edge)
        driver = drivers.get(net)
        if driver is None:
            break
        cell, _ = driver
        master = design["components"][cell]["master"]
        if master.startswith("sg13g2_inv_"):
            edge = "fall" if edge == "rise" else "rise"
            net = pin_nets.get((cell, "A"))
        elif master.startswith("sg13g2_buf_"):
            net = pin_nets.get((cell, "A"))
        elif "lgcp" in master:
            net = pin_nets.get((cell, "CLK"))
        else:
            break
    return ("unknown", edge)


def check_scan(design, directions, settings, failures):
    drivers, loads, pin_nets = build_connectivity(design, directions)
    ports = {net: pin for (instance, pin), net in pin_nets.items() if instance == "PIN"}
    registers = {name for name, c in design["components"].items() if SCAN_MASTER.fullmatch(c["master"])}
    avoid = settings["scan_end_avoid"].split()
    chains = [(int(index), re.findall(r"\{(\w+) (\w+)\}", body))
              for index, body in re.findall(r"\{(\d+)((?: \{\w+ \w+\})+)\}", settings["scan_chains"])]
    if not chains:
        failures.append("no scan chain in the settings")
    seen = set()
    lengths = []
    for index, listed in chains:
        # Walk back from the scan output, through buffers and lockup latches, from each register to
        # the one on its SCD.
        steps = []
        net = pin_nets.get(("PIN", f"scan_out[{index}]"))
        while net is not None:
            driver = drivers.get(net)
            while driver and re.match(r"sg13g2_(buf|inv|dlygate)", design["components"][driver[0]]["master"]):
                net = pin_nets.get((driver[0], "A"))
                driver = drivers.get(net)
            if driver and LOCKUP_MASTER.fullmatch(design["components"][driver[0]]["master"]):
                steps.append(("latch", driver[0]))
                net = pin_nets.get((driver[0], "D"))
                continue
            if driver is None or driver[0] not in registers or driver[1] != "Q":
                break
            steps.append(("register", driver[0]))
            net = pin_nets.get((driver[0], "SCD"))
        steps.reverse()
        members = [name for kind, name in steps if kind == "register"]
        if not members:
            failures.append(f"chain {index} has no register")
            continue
        runs = []
        for position, (kind, name) in enumerate(steps):
            if kind == "latch":
                runs.append(("latch", 0, steps[position - 1][1] if position else None))
                continue
            cls = clock_class(name, design, drivers, pin_nets, ports)
            if runs and runs[-1][0] == cls:
                runs[-1] = (cls, runs[-1][1] + 1, name)
            else:
                runs.append((cls, 1, name))
        classes = [run[0] for run in runs if run[0] != "latch"]
        if classes != [tuple(pair) for pair in listed]:
            failures.append(f"chain {index} runs {classes}, not {listed}")
        for before, after in zip(runs, runs[1:]):
            if "latch" in (before[0], after[0]):
                continue
            if before[0][0] != after[0][0]:
                failures.append(f"chain {index} passes from {before[0]} to {after[0]} without a lockup latch")
            elif before[0][1] == "rise" and after[0][1] == "fall":
                failures.append(f"chain {index} has a falling-edge segment after a rising one")
        for position, run in enumerate(runs):
            if run[0] == "latch":
                if position == 0 or position == len(runs) - 1 or runs[position - 1][0][0] == runs[position + 1][0][0]:
                    failures.append(f"chain {index} has a lockup latch where its clock does not change")
                if any(fnmatch.fnmatchcase(run[2], pattern) for pattern in avoid):
                    failures.append(f"chain {index}: {run[2]} drives a lockup latch")
        if any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in avoid):
            failures.append(f"chain {index} ends on {members[-1]}")
        seen.update(members)
        lengths.append(len(members))
        text = ", ".join("lockup latch" if run[0] == "latch" else f"{run[1]} on {' '.join(run[0])}" for run in runs)
        print(f"chain {index}: {len(members)} registers ({text})")
    missing = registers - seen
    if missing:
        failures.append(f"{len(missing)} scan registers are on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains of {min(lengths)} to {max(lengths)} registers, not within one of each other")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan settings of its block.")
    parser.add_argument("def_file")
    parser.add_argument("--block", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(os.path.join("flow", args.block, "setup.tcl"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, name) for name in sorted(os.listdir(kit))] + args.lef
    sizes, directions = read_lef(lefs)
    design = read_def(args.def_file)

    failures = []
    core = check_utilization(design, sizes, settings, failures)
    check_macros(design, sizes, settings, core, failures)
    check_pins(design, settings, failures)
    check_supply(design, args.block, failures)
    check_scan(design, directions, settings, failures)

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"{args.block}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

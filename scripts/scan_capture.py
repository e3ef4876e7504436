#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BENCH = "scan_capture_bench.dut"
SHOWN = 8

Register = collections.namedtuple("Register", "chain position name clock edge sram gates enables")


def fail(title, message):
    print(f"{title}: FAIL: {message}")
    sys.exit(1)


# ORDER FILE
def read_order(path):
    registers = []
    gates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("scan capture", f"can't read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 8 or not fields[0].isdigit() or not fields[1].isdigit() or fields[5] not in ("0", "1"):
            fail("scan capture", f"unreadable line in {path}: '{line}'")
        chain, position, name, clock, edge, sram, gate_names, enable_nets = fields
        names = [] if gate_names == "-" else gate_names.split(",")
        nets = [] if enable_nets == "-" else enable_nets.split(",")
        if len(names) != len(nets):
            fail("scan capture", f"unreadable gates in {path}: '{line}'")
        for gate, net in zip(names, nets):
            gates.setdefault(gate, net)
        registers.append(Register(int(chain), int(position), name, clock, edge, sram == "1", tuple(names), tuple(nets)))
    if not registers:
        fail("scan capture", f"{path} lists no register")
    return registers, gates


# NAMES
# The database escapes brackets that belong to a name ("a\[3\]"); a bracket left bare is a bit select.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def identifier(name):
    return name if SIMPLE.fullmatch(name) else "\\" + name + " "


def reference(path):
    parts = []
    for part in path.split("/"):
        bit = re.fullmatch(r"(.+?)\[(\d+)\]", part)
        if bit and not part.endswith("\\]"):
            parts.append(identifier(unescape(bit.group(1))) + f"[{bit.group(2)}]")
        else:
            parts.append(identifier(unescape(part)))
    return ".".join([BENCH] + parts)


def level_of(name, block):
    return "partitions" if "/" in name else block


def write_probes(arguments):
    registers, gates = read_order(arguments.order)
    lines = ["module scan_capture_probes;", "  task automatic sample(input int file);"]
    for register in registers:
        cell = reference(register.name)
        lines.append(f'    $fwrite(file, "%b%b%b\\n", {cell}.D, {cell}.Q, {cell}.RESET_B);')
    for gate, net in gates.items():
        lines.append(f'    $fwrite(file, "%b\\n", {reference(net)});')
    lines += ["  endtask", "endmodule", ""]
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))


# DUMP
# Lines written by the bench: "shift IN OUT" for each shift cycle, "capture CLOCKS", "sample NAME"
# followed by one line a register and one a gate, and "unload OUT" before the first unload edge.
def read_dump(path, registers, gates):
    title = "scan capture"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(title, f"can't read {path}: {error}")
    windows = [[]]
    captures = []
    index = 0
    finished = False
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "shift" and len(words) == 3:
            windows[-1].append((words[1], words[2]))
        elif words[0] == "capture" and len(words) == 2:
            captures.append({"clocks": words[1].split(","), "samples": {}})
            windows.append([])
        elif words[0] == "sample" and len(words) == 2 and captures:
            block = lines[index:index + len(registers) + len(gates)]
            index += len(registers) + len(gates)
            if len(block) != len(registers) + len(gates) or any(len(line) != 3 for line in block[:len(registers)]) \
                    or any(len(line) != 1 for line in block[len(registers):]):
                fail(title, f"{path}: sample {words[1]} does not match the order file")
            captures[-1]["samples"][words[1]] = (block[:len(registers)], block[len(registers):])
        elif words[0] == "unload" and len(words) == 2 and captures:
            captures[-1]["unload"] = words[1]
        elif words[0] == "done":
            finished = True
        else:
            fail(title, f"{path}: unreadable line '{lines[index - 1]}'")
    if not finished:
        fail(title, f"{path} ends before the bench finished")
    for capture in captures:
        if set(capture["samples"]) != {"before", "middle"} or "unload" not in capture:
            fail(title, f"{path}: capture on {','.join(capture['clocks'])} lacks a sample or its unload")
    return windows, captures


# CHECK
def check(arguments):
    registers, gates = read_order(arguments.order)
    gate_index = {gate: index for index, gate in enumerate(gates)}
    windows, captures = read_dump(arguments.dump, registers, gates)
    title = f"scan capture {arguments.block}"
    lengths = collections.Counter(register.chain for register in registers)
    chains = max(lengths) + 1
    failures = []
    banks_out = []
    levels = sorted({level_of(register.name, arguments.block) for register in registers}, key=lambda level: level != arguments.block)
    summary = []

    if not captures:
        fail(title, "the dump has no capture")
    for number, capture in enumerate(captures):
        load, unload = windows[number], windows[number + 1]
        clocks = capture["clocks"]
        name = "+".join(clocks)
        before_registers, before_gates = capture["samples"]["before"]
        middle_registers, _ = capture["samples"]["middle"]
        longest = max(lengths.values())
        if len(load) < longest or len(unload) < longest - 1:
            failures.append(f"{name}: {len(load)} load and {len(unload)} unload cycles for chains of up to {longest}")
            continue
        if any(len(cycle[0]) != chains or len(cycle[1]) != chains for cycle in load + unload) or len(capture["unload"]) != chains:
            failures.append(f"{name}: the dump's scan vectors are not {chains} bits wide")
            continue

        def bit(vector, chain):
            return vector[chains - 1 - chain]

        wrong_load, in_reset, unknown = [], [], []
        banks = collections.defaultdict(lambda: {"enable": None, "registers": 0, "compared": 0, "sensitive": 0, "wrong": 0})
        counts = {level: collections.Counter() for level in levels}
        wrong_registers = []
        for index, register in enumerate(registers):
            level = level_of(register.name, arguments.block)
            d, q, reset = before_registers[index]
            d_late, _, reset_late = middle_registers[index]
            loaded = bit(load[len(load) - 1 - register.position][0], register.chain)
            length = lengths[register.chain]
            if register.position == length - 1:
                unloaded = bit(capture["unload"], register.chain)
            else:
                unloaded = bit(unload[length - 2 - register.position][1], register.chain)
            if q != loaded:
                wrong_load.append(register.name)
            if reset != "1" or reset_late != "1":
                in_reset.append(register.name)

            # Expected value
            pulsed = register.clock in clocks
            data = d if register.edge == "rise" else d_late
            enables = [before_gates[gate_index[gate]] for gate in register.gates]
            state = "none"
            if register.gates:
                state = "low" if "0" in enables else "high" if all(value == "1" for value in enables) else "unknown"
            mask = ""
            if not pulsed or state == "low":
                expected = q
            elif state == "unknown":
                expected = data if data == q else "x"
                mask = "enable" if expected == "x" else ""
            else:
                expected = data
            if pulsed and state != "low" and register.sram:
                mask = "sram"
                counts[level]["sram unknown"] += data not in "01"
            elif expected not in "01" and not mask:
                mask = "data"
                unknown.append(register.name)
            counts[level]["bits"] += 1
            if mask:
                counts[level]["masked"] += 1
                counts[level][f"masked {mask}"] += 1
            else:
                counts[level]["compared"] += 1
                counts[level]["changed"] += expected != q
            if pulsed and register.gates:
                bank = banks[register.gates]
                bank["enable"] = state
                bank["registers"] += 1
                if not mask:
                    bank["compared"] += 1
                    bank["sensitive"] += data in "01" and q in "01" and data != q
            if mask or unloaded == expected:
                continue
            counts[level]["wrong"] += 1
            if pulsed and register.gates and state in ("low", "high"):
                banks[register.gates]["wrong"] += 1
            else:
                wrong_registers.append(f"{register.name} (chain {register.chain}, position {register.position}): "
                                       f"unloaded {unloaded}, expected {expected}")

        # Faults
        if wrong_load:
            failures.append(f"{name}: {len(wrong_load)} registers did not hold the bit shifted in for them, such as {wrong_load[0]}")
        if in_reset:
            failures.append(f"{name}: {len(in_reset)} registers saw RESET_B other than 1, such as {in_reset[0]}")
        if unknown:
            failures.append(f"{name}: {len(unknown)} registers outside the SRAMs' fanout have an unknown data input, such as {unknown[0]}")
        wrong_banks = []
        for gate_names, bank in sorted(banks.items()):
            if bank["wrong"]:
                effect = "took their D input" if bank["enable"] == "low" else "kept their old value"
                wrong_banks.append(f"{name}: bank {','.join(gate_names)}, enable {bank['enable']}: {bank['wrong']} of "
                                   f"{bank['compared']} registers {effect}")
        failures += wrong_banks[:SHOWN]
        if len(wrong_banks) > SHOWN:
            failures.append(f"{name}: {len(wrong_banks) - SHOWN} more banks unloaded wrong bits")
        failures += [f"{name}: {text}" for text in wrong_registers[:SHOWN]]
        if len(wrong_registers) > SHOWN:
            failures.append(f"{name}: {len(wrong_registers) - SHOWN} more registers unloaded a wrong bit")

        # Banks by level
        for level in levels:
            level_banks = [bank for gate_names, bank in banks.items() if level_of(gate_names[0], arguments.block) == level]
            states = collections.Counter(bank["enable"] for bank in level_banks if bank["compared"])
            sensitive = {state: sum(1 for bank in level_banks if bank["enable"] == state and bank["sensitive"]) for state in ("low", "high")}
            count = counts[level]
            masked = ", ".join(f"{count['masked ' + kind]} {text}" for kind, text in
                               (("sram", f"fed by SRAMs, {count['sram unknown']} of them unknown"),
                                ("enable", "behind unknown enables"), ("data", "with unknown data"))
                               if count["masked " + kind])
            summary.append(f"{name} {level}: {len(level_banks)} gated banks clocked, enable low {states['low']} "
                           f"({sensitive['low']} with a register whose D differs from Q), high {states['high']} "
                           f"({sensitive['high']}), unknown {states['unknown']}; {count['bits']} bits, {count['compared']} "
                           f"compared ({count['changed']} changed), {count['masked']} masked{' (' + masked + ')' if masked else ''}, "
                           f"{count['wrong']} wrong")
            if "core_clk" in clocks and not level_banks:
                failures.append(f"{name} {level}: no gated bank is clocked")
            elif level_banks and (not sensitive["low"] or not sensitive["high"]):
                failures.append(f"{name} {level}: the pattern needs a bank with its enable low and one with it high, each with a "
                                f"compared register whose D differs from Q; it has {sensitive['low']} and {sensitive['high']}")
        for gate_names, bank in sorted(banks.items()):
            banks_out.append(f"{name}\t{','.join(gate_names)}\t{bank['enable']}\t{bank['compared']}\t{bank['sensitive']}")

    if not any(capture["clocks"] and "core_clk" in capture["clocks"] for capture in captures):
        failures.append("no capture pulsed core_clk")
    if arguments.banks:
        with open(arguments.banks, "w") as out:
            out.write("\n".join(banks_out) + "\n")

    for line in summary:
        print(line)
    print()
    for failure in failures:
        print(f"  {failure}")
    captured = ", ".join("+".join(capture["clocks"]) for capture in captures)
    figures = f"{len(registers)} registers on {chains} chains, captures on {captured}"
    if failures:
        print(f"{title}: FAIL: {figures}; {len(failures)} faults")
        sys.exit(1)
    print(f"{title}: PASS: {figures}, every compared bit as expected")


# NETLIST COPIES
# Modules of the netlists, and the text span of each instance in them.
def read_modules(paths):
    modules = {}
    texts = {}
    for path in paths:
        text = open(path).read()
        texts[path] = text
        for match in re.finditer(r"^module (\S+?)\s*\(.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = (path, match.start(), match.end())
    return modules, texts


def instances(text, start, end):
    found = {}
    for match in re.finditer(r"^ (\S+) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) \((.*?)\);$", text[start:end], re.M | re.S):
        found[match.group(2).lstrip("\\").rstrip()] = (match.group(1), start + match.start(3), start + match.end(3))
    return found


def write_copies(texts, folder):
    os.makedirs(folder, exist_ok=True)
    for path, text in texts.items():
        with open(os.path.join(folder, os.path.basename(path)), "w") as out:
            out.write(text)


def tie_gate(arguments):
    title = "tied gate"
    chosen = None
    # A gate of the top level is preferred, as it has one instance in the flat design.
    for line in open(arguments.banks).read().split("\n"):
        if not line:
            continue
        capture, gate_names, enable, compared, sensitive = line.split("\t")
        if "core_clk" in capture.split("+") and enable == "high" and "," not in gate_names and int(sensitive) > 0:
            key = ("/" not in gate_names, int(sensitive))
            if chosen is None or key > chosen[2]:
                chosen = (gate_names, int(sensitive), key)
    if chosen is None:
        fail(title, f"{arguments.banks} has no open gate with a register whose D differs from Q")
    modules, texts = read_modules(arguments.netlists)
    module = arguments.top
    parts = [unescape(part) for part in chosen[0].split("/")]
    for part in parts[:-1]:
        path, start, end = modules[module]
        module = instances(texts[path], start, end)[part][0]
    path, start, end = modules[module]
    found = instances(texts[path], start, end).get(parts[-1])
    if found is None:
        fail(title, f"no instance {parts[-1]} in {module}")
    cell, first, last = found
    connections, count = re.subn(r"\.GATE\([^()]*\)", ".GATE(1'b0)", texts[path][first:last])
    if count != 1:
        fail(title, f"{parts[-1]} in {module} has {count} GATE pins")
    texts[path] = texts[path][:first] + connections + texts[path][last:]
    write_copies(texts, arguments.folder)
    print(f"{title}: GATE of {parts[-1]} in {module} tied low ({chosen[1]} registers behind it change in capture)")


def gates_on_test_mode(arguments):
    title = "gates on test_mode"
    modules, texts = read_modules(arguments.netlists)
    total = 0
    for module, (path, start, end) in sorted(modules.items(), key=lambda item: -item[1][1]):
        text = texts[path]
        if not re.search(r"^ input test_mode;", text[start:end], re.M):
            fail(title, f"{module} has no test_mode input")
        for name, (cell, first, last) in sorted(instances(text, start, end).items(), key=lambda item: -item[1][1]):
            if cell in modules:
                # A partition's test_mode pin takes the top's test_mode again, as before release 3.2.
                connections, count = re.subn(r"\.test_mode\([^()]*\)", ".test_mode(test_mode)", text[first:last])
                if count != 1:
                    fail(title, f"{name} in {module} has {count} test_mode pins")
                text = text[:first] + connections + text[last:]
                continue
            if not re.fullmatch(r"sg13g2_slgcp_\d+", cell):
                continue
            connections, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(test_mode)", text[first:last])
            if count != 1:
                fail(title, f"{name} in {module} has {count} SCE pins")
            text = text[:first] + connections + text[last:]
            total += 1
        texts[path] = text
    if not total:
        fail(title, "the netlists have no clock gate")
    write_copies(texts, arguments.folder)
    print(f"{title}: {total} gates take test_mode as their test enable")


parser = argparse.ArgumentParser(description="Scan capture: bench probes, the check of a capture run, and netlist copies for its cases.")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("probes")
command.add_argument("order")
command.add_argument("output")
command.set_defaults(run=write_probes)
command = commands.add_parser("check")
command.add_argument("block")
command.add_argument("order")
command.add_argument("dump")
command.add_argument("--banks")
command.set_defaults(run=check)
command = commands.add_parser("tie-gate")
command.add_argument("banks")
command.add_argument("top")
command.add_argument("folder")
command.add_argument("netlists", nargs="+")
command.set_defaults(run=tie_gate)
command = commands.add_parser("gates-on-test-mode")
command.add_argument("folder")
command.add_argument("netlists", nargs="+")
command.set_defaults(run=gates_on_test_mode)
arguments = parser.parse_args()
arguments.run(arguments)

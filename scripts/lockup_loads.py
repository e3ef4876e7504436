#!/usr/bin/env python3
"""Registers whose scan input SCD comes from a lockup latch, through buffers and inverters."""
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            cells = []
            for statement in STATEMENT.finditer(match.group(0)):
                cell, name, body = statement.groups()
                if cell in ("module", "input", "output", "wire", "inout", "assign"):
                    continue
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                cells.append((cell, name.lstrip("\\").strip(), pins))
            modules[match.group(1)] = cells
    return modules


def loads_of(cells):
    readers = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                readers.setdefault(net, []).append((cell, name, pin, pins))
    found = []
    for cell, name, pins in cells:
        if not re.fullmatch(r"sg13g2_dllrq_\d+", cell):
            continue
        nets = [pins.get("Q")]
        while nets:
            net = nets.pop()
            for reader, reader_name, pin, reader_pins in readers.get(net, []):
                if pin == "SCD":
                    found.append(reader_name)
                elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", reader):
                    nets.append(reader_pins.get("X") or reader_pins.get("Y"))
    return found


def main():
    modules = read_modules(sys.argv[1:])
    if not modules:
        sys.exit("lockup loads: no module in " + " ".join(sys.argv[1:]))
    top = [name for name in modules if not any(cell == name for cells in modules.values() for cell, _, _ in cells)]
    if len(top) != 1:
        sys.exit(f"lockup loads: {len(top)} top modules")
    names = loads_of(modules[top[0]])
    for cell, instance, _ in modules[top[0]]:
        if cell in modules:
            names += [f"{instance}.{name}" for name in loads_of(modules[cell])]
    if not names:
        sys.exit("lockup loads: no register takes its scan input from a lockup latch")
    print(" ".join(names))


if __name__ == "__main__":
    main()

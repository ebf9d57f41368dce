#!/usr/bin/env python3
"""Registers whose kind, reset or enable differs between two synthesized netlists, with the logic in front of each.

Yosys names a register after its RTL signal and its cell type, for example
u_registers.loop_shift[0]$_SDFFE_PN0P_ (synchronous reset to 0, with enable),
so a changed reset value shows as a changed suffix. The cone in front of each
such register is printed from both netlists, down to registers and ports.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "CO", "S"}
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_registers: can't read {path}: {error}")
    cells = {}
    drivers = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name.lstrip("\\")
    if not cells:
        sys.exit(f"compare_registers: no cells in {path}")
    return cells, drivers


def registers(cells):
    found = {}
    for name, (master, _) in cells.items():
        if master.startswith(("DFF", "SDF")):
            base, _, kind = name.partition("$")
            found[base] = (name, kind)
    return found


def cone(cells, drivers, net, depth, limit, lines):
    driver = drivers.get(net)
    if driver is None:
        lines.append("  " * depth + net)
        return
    master, pins = cells[driver]
    if master.startswith(("DFF", "SDF")) or depth >= limit:
        lines.append("  " * depth + f"{net} from {master} {driver}")
        return
    inputs = " ".join(f"{pin}={value}" for pin, value in pins.items() if pin not in OUTPUT_PINS)
    lines.append("  " * depth + f"{net} from {master} {driver} ({inputs})")
    for pin, value in pins.items():
        if pin not in OUTPUT_PINS:
            cone(cells, drivers, value, depth + 1, limit, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    old_cells, old_drivers = read_netlist(args.old)
    new_cells, new_drivers = read_netlist(args.new)
    old_registers = registers(old_cells)
    new_registers = registers(new_cells)

    missing = sorted(set(old_registers) ^ set(new_registers))
    for base in missing:
        where = "old" if base in old_registers else "new"
        print(f"register {base} only in the {where} netlist")
    changed = sorted(base for base in set(old_registers) & set(new_registers)
                     if old_registers[base][1] != new_registers[base][1])
    print(f"{len(old_registers)} registers in the old netlist, {len(new_registers)} in the new, "
          f"{len(changed)} changed, {len(missing)} in one only")
    for base in changed:
        print(f"\nregister {base}: {old_registers[base][1]} in the old netlist, {new_registers[base][1]} in the new")
        for title, cells, drivers, name in (("old", old_cells, old_drivers, old_registers[base][0]),
                                            ("new", new_cells, new_drivers, new_registers[base][0])):
            lines = []
            cone(cells, drivers, cells[name][1]["D"], 1, args.depth, lines)
            print(f"{title} D:")
            print("\n".join(lines))
    if not changed and not missing:
        print("FAIL: no register differs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

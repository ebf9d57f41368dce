#!/usr/bin/env python3
"""Differences between two Liberty views of one block: pins, arcs and the largest change of each table kind."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*\(([^)]*)\)\s*;?|(\w+)\s*:\s*([^;]*);', re.S)


def read_groups(path):
    """Each arc table as {(pin, related_pin, timing_type, table): [values]}, and the pin list."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    pins = []
    tables = {}
    stack = []
    pin = related = kind = None
    for match in TOKEN.finditer(text):
        group, group_args, complex_name, complex_args, simple_name, simple_value = match.groups()
        if group:
            name = group_args.strip().strip('"')
            stack.append(group)
            if group in ("pin", "bus"):
                pin = name
                pins.append(name)
            elif group == "timing":
                related = kind = None
            elif group in TABLES:
                key = (pin, related, kind, group)
                if key in tables:
                    sys.exit(f"FAIL: {path}: two {group} tables for {key}")
                tables[key] = []
        elif match.group(0) == "}":
            if not stack:
                sys.exit(f"FAIL: {path}: unbalanced braces")
            stack.pop()
        elif complex_name == "values" and stack and stack[-1] in TABLES:
            tables[(pin, related, kind, stack[-1])].extend(float(value) for value in NUMBER.findall(complex_args))
        elif simple_name in ("related_pin", "timing_type") and stack and stack[-1] == "timing":
            value = simple_value.strip().strip('"')
            if simple_name == "related_pin":
                related = value
            else:
                kind = value
    if not pins:
        sys.exit(f"FAIL: {path} has no pin")
    if stack:
        sys.exit(f"FAIL: {path}: {len(stack)} groups left open")
    return pins, tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    old_pins, old_tables = read_groups(args.old)
    new_pins, new_tables = read_groups(args.new)
    status = 0
    if sorted(old_pins) != sorted(new_pins):
        print(f"pins differ: only old {sorted(set(old_pins) - set(new_pins))}, "
              f"only new {sorted(set(new_pins) - set(old_pins))}")
        status = 1
    else:
        print(f"pins: the same {len(old_pins)}")
    if set(old_tables) != set(new_tables):
        print(f"arcs differ: {len(set(old_tables) ^ set(new_tables))} tables in one view only")
        status = 1
    else:
        print(f"arcs: the same {len(old_tables)} tables")

    largest = {}
    for key in sorted(set(old_tables) & set(new_tables), key=str):
        old, new = old_tables[key], new_tables[key]
        if len(old) != len(new):
            print(f"table {key}: {len(old)} values against {len(new)}")
            status = 1
            continue
        change = max((abs(a - b) for a, b in zip(old, new)), default=0.0)
        kind = (key[2], key[3])
        if change > largest.get(kind, (0.0, None))[0]:
            largest[kind] = (change, key)
    for kind in sorted(largest, key=str):
        change, key = largest[kind]
        print(f"largest change, {kind[0]} {kind[1]}: {change:.4g} at pin {key[0]} from {key[1]}")
    if not largest:
        print("no value changes")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Summarize scripts/hold_endpoints.tcl's table: endpoints by class and slack."""

import argparse
import sys


def endpoint_class(row):
    end, end_cell, _, _, _, start, start_cell = row
    pin = end.rsplit("/", 1)[-1]
    if start_cell == "port":
        if start.startswith(("rx_data", "rx_valid")):
            return "lane data pin"
        return "other port"
    if end_cell.startswith("fake"):
        return "register to SRAM input"
    if pin == "SI":
        return "register to scan input (SI)"
    return "register to D"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    args = parser.parse_args()
    worst = {}
    with open(args.table) as file:
        for number, line in enumerate(file, 1):
            row = line.rstrip("\n").split("\t")
            if len(row) != 7:
                sys.exit(f"FAIL: {args.table}:{number}: can't read the row")
            slack = float(row[2])
            if row[0] not in worst or slack < worst[row[0]][0]:
                worst[row[0]] = (slack, row)
    if not worst:
        sys.exit(f"FAIL: {args.table} holds no endpoint")
    bins = {}
    for slack, row in worst.values():
        counts = bins.setdefault(endpoint_class(row), [0, 0, 0])
        counts[0 if slack < -10 else 1 if slack < 0 else 2] += 1
    print(f"{'class':32s} {'< -10':>7s} {'-10..0':>7s} {'0..':>7s} {'all':>7s}")
    for name, counts in sorted(bins.items(), key=lambda item: -sum(item[1])):
        print(f"{name:32s} {counts[0]:7d} {counts[1]:7d} {counts[2]:7d} {sum(counts):7d}")
    print(f"{'in all':32s} {'':7s} {'':7s} {'':7s} {len(worst):7d}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of a signed-off database by group of cells, from sign-off's instance power and the cell kinds."""
import argparse
import json
import os
import sys
import tomllib

GROUPS = {
    "clock network": ("clock buffer or inverter", "clock dummy load", "clock gate", "clock mux"),
    "registers": ("register",),
    "combinational": ("logic", "repair buffer", "hold-fix cell", "tie"),
    "macros": ("macro",),
    "physical": ("tap", "fill", "decap"),
}
KIND_GROUP = {kind: group for group, kinds in GROUPS.items() for kind in kinds}
COMPONENTS = ("internal_w", "switching_w", "leakage_w", "total_w")
POWER_HEADER = ["instance", "cell"] + list(COMPONENTS)
KINDS_HEADER = ["instance", "master", "kind", "area_um2"]
TOLERANCE_PCT = 0.1


class CheckError(Exception):
    pass


def read_table(path, header):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path} can't be read: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise CheckError(f"{path}: the header is not {' '.join(header)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: can't read '{line}'")
        if fields[0] in rows:
            raise CheckError(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = fields[1:]
    if not rows:
        raise CheckError(f"{path} has no instance rows")
    return rows


def read_power(path):
    power = {}
    for instance, (cell, *values) in read_table(path, POWER_HEADER).items():
        try:
            power[instance] = (cell, [float(value) for value in values])
        except ValueError:
            raise CheckError(f"{path}: instance {instance} has a power that is not a number: {' '.join(values)}")
    return power


def read_kinds(path):
    kinds = {}
    for instance, (master, kind, _) in read_table(path, KINDS_HEADER).items():
        if kind not in KIND_GROUP:
            raise CheckError(f"{path}: instance {instance} has the unknown kind '{kind}'")
        kinds[instance] = (master, kind)
    return kinds


def macro_figures(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path} can't be read: {error}")
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise CheckError(f"{path}: no [power.macro_mw] section")
    return figures


def signoff_figures(path):
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        return {name: float(figures[name]) for name in
                ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power figures ({error})")


def one_list(names, limit=3):
    shown = ", ".join(sorted(names)[:limit])
    return shown + (", ..." if len(names) > limit else "")


def breakdown(arguments):
    power = read_power(arguments.power)
    kinds = read_kinds(arguments.kinds)
    macro_mw = macro_figures(arguments.limits)
    signoff = signoff_figures(arguments.signoff_report)

    # both tables must name the same instances with the same masters
    unkinded = power.keys() - kinds.keys()
    if unkinded:
        raise CheckError(f"power table instances not in {arguments.kinds}: {len(unkinded)} ({one_list(unkinded)})")
    unpowered = kinds.keys() - power.keys()
    if unpowered:
        raise CheckError(f"instances of {arguments.kinds} not in the power table: {len(unpowered)} "
                         f"({one_list(unpowered)})")
    changed = [name for name in power if power[name][0] != kinds[name][0]]
    if changed:
        raise CheckError(f"instances with another master in the power table: {len(changed)} ({one_list(changed)})")

    by_kind = {kind: [0.0] * len(COMPONENTS) for kind in KIND_GROUP}
    cells = dict.fromkeys(KIND_GROUP, 0)
    macro_count = {}
    for name, (cell, values) in power.items():
        kind = kinds[name][1]
        cells[kind] += 1
        by_kind[kind] = [total + value * 1e3 for total, value in zip(by_kind[kind], values)]
        if kind == "macro":
            macro_count[cell] = macro_count.get(cell, 0) + 1

    # Sign-off adds the configured power of each macro to its Liberty power.
    unconfigured = macro_count.keys() - macro_mw.keys()
    if unconfigured:
        raise CheckError(f"{arguments.limits} gives no [power.macro_mw] figure for {one_list(unconfigured)}")
    configured = sum(float(macro_mw[cell]) * count for cell, count in macro_count.items())

    by_group = {group: [sum(by_kind[kind][index] for kind in kinds_of) for index in range(len(COMPONENTS))]
                for group, kinds_of in GROUPS.items()}
    liberty_total = sum(values[3] for values in by_group.values())
    total = liberty_total + configured
    return {"kinds": by_kind, "cells": cells, "groups": by_group, "configured": configured,
            "macro_count": macro_count, "macro_mw": macro_mw, "liberty_total": liberty_total,
            "total": total, "signoff": signoff}


def share(value, total):
    return 100 * value / total if total else 0.0


def report_lines(result, arguments):
    total = result["total"]
    lines = [f"Power by group of cells, sign-off's {arguments.power} with the kinds of {arguments.kinds}",
             f"{'group':<30} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>7}"]

    def row(label, cells, values):
        internal, switching, leakage, power = values
        lines.append(f"{label:<30} {cells:>7} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {power:9.3f} "
                     f"{share(power, total):6.2f}%")

    for group, kinds_of in GROUPS.items():
        row(group, sum(result["cells"][kind] for kind in kinds_of), result["groups"][group])
        for kind in kinds_of:
            row(f"  {kind}", result["cells"][kind], result["kinds"][kind])
    configured = ", ".join(f"{count} x {cell} at {float(result['macro_mw'][cell]):g} mW"
                           for cell, count in sorted(result["macro_count"].items()))
    lines.append(f"{'macros, configured power':<30} {'':>7} {'':>9} {'':>9} {'':>9} {result['configured']:9.3f} "
                 f"{share(result['configured'], total):6.2f}%  ({configured}, {arguments.limits})")
    lines.append(f"{'Liberty power of every cell':<30} {'':>7} {'':>9} {'':>9} {'':>9} "
                 f"{result['liberty_total']:9.3f} {share(result['liberty_total'], total):6.2f}%")
    lines.append(f"{'in all':<30} {'':>7} {'':>9} {'':>9} {'':>9} {total:9.3f} {100:6.2f}%")
    combinational = result["groups"]["combinational"][3]
    for kind in ("hold-fix cell", "repair buffer"):
        power = result["kinds"][kind][3]
        lines.append(f"{kind}s: {power:.3f} mW, {share(power, combinational):.2f}% of combinational, "
                     f"{share(power, total):.2f}% of the total")
    signoff = result["signoff"]
    lines.append(f"sign-off's own split ({arguments.signoff_report}): clock "
                 f"{signoff['clock_power_mw']:.3f}, sequential {signoff['sequential_power_mw']:.3f}, combinational "
                 f"{signoff['combinational_power_mw']:.3f}, macro {signoff['macro_power_mw']:.3f} mW")
    return lines


def table_lines(result, arguments):
    total = result["total"]
    lines = [f".. made by scripts/power_breakdown.py from {arguments.power} and {arguments.kinds}", "",
             ".. list-table::", "   :header-rows: 1", ""]

    def row(*cells):
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])

    row("group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share")
    for group, kinds_of in GROUPS.items():
        if group == "physical" and not result["groups"][group][3]:
            continue
        internal, switching, leakage, power = result["groups"][group]
        label = "macros, Liberty" if group == "macros" else group
        row(label, f"{sum(result['cells'][kind] for kind in kinds_of):,}", f"{internal:.2f}", f"{switching:.2f}",
            f"{leakage:.2f}", f"{power:.2f}", f"{share(power, total):.1f}%")
        if group == "combinational":
            for kind in ("hold-fix cell", "repair buffer"):
                internal, switching, leakage, power = result["kinds"][kind]
                row(f"of which {kind}s", f"{result['cells'][kind]:,}", f"{internal:.2f}", f"{switching:.2f}",
                    f"{leakage:.2f}", f"{power:.2f}", f"{share(power, total):.1f}%")
    row("macros, configured", "", "", "", "", f"{result['configured']:.2f}", f"{share(result['configured'], total):.1f}%")
    row("in all", "", "", "", "", f"{total:.2f}", "100%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--kinds", required=True, help="the kinds table of scripts/cell_kinds.tcl")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power.macro_mw]")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="reStructuredText list-table for a run record")
    arguments = parser.parse_args()

    lines = []
    failed = False
    try:
        result = breakdown(arguments)
        lines = report_lines(result, arguments)
        power_mw = result["signoff"]["power_mw"]
        apart = abs(result["total"] - power_mw) / power_mw * 100 if power_mw else 100.0
        text = (f"total {result['total']:.3f} mW against sign-off's power_mw {power_mw:.3f} mW, "
                f"{apart:.3f}% apart")
        if apart > TOLERANCE_PCT:
            lines.append(f"FAIL: {text}, over {TOLERANCE_PCT}%")
            failed = True
        else:
            lines.append(text)
    except CheckError as error:
        lines.append(f"FAIL: {error}")
        failed = True
    lines.append("RESULT FAIL" if failed else "RESULT PASS")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # A failed check leaves no table behind, not even an earlier one.
    if failed:
        if os.path.exists(arguments.table):
            os.remove(arguments.table)
        return 1
    with open(arguments.table, "w") as file:
        file.write("\n".join(table_lines(result, arguments)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

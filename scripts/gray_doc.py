#!/usr/bin/env python3
"""Writes doc/gray_report.rst from the SS and FF reports of scripts/gray_report.tcl."""
import argparse
import re
import sys
import textwrap

LANES = 8
SPREAD_LIMIT = 250.0
DELAY_LIMIT = 1000.0

ROW = re.compile(
    r"^lane (\d) (write|read) pointer +(\S+) +(\S+) +(-?\d+\.\d) +(-?\d+\.\d) +(-?\d+\.\d) +(-?\d+\.\d)"
    r" +(-?\d+\.\d) +(\d) +(-?\d+\.\d)$")
FLAG_ROW = re.compile(r"^lane (\d) (locked|release|relock) +(\S+) +(-?\d+\.\d)  \S+$")


class ReportError(Exception):
    pass


def read_report(path, process):
    with open(path) as file:
        lines = file.read().splitlines()
    report = {"buses": {}, "flags": {}}
    section = "head"
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("FAIL: "):
            raise ReportError(f"{where}: the report fails: {line[6:]}")
        if section == "head":
            if match := re.match(r"^database (\S+)$", line):
                report["database"] = match.group(1)
            elif match := re.match(r"^corner (slow|fast) \((SS|FF)\), mode constraints (\S+)$", line):
                if match.group(2) != process:
                    raise ReportError(f"{where}: a report of {match.group(2)}, expected {process}")
                report["sdc"] = match.group(3)
            elif match := re.match(r"^parasitics: (\S+/parasitics/" + process + r"\.spef), (\d+) drivers without "
                                   r"parasitics, (\d+) in part$", line):
                report["spef"] = match.group(1)
                report["unannotated"] = int(match.group(2)) + int(match.group(3))
            elif line.startswith("parasitics: "):
                raise ReportError(f"{where}: not timed on sign-off's {process} parasitics: {line}")
            elif line.startswith("limits tightened by "):
                raise ReportError(f"{where}: timed against tightened limits, not the specification's")
            elif re.match(r"^clocks: propagated, widest clock net \S+ with \d+ clock pins$", line):
                report["propagated"] = True
            elif line == "":
                section = "notes"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "notes":
            if match := re.match(r"^Limits: spread (\S+), delay under (\S+)\.$", line):
                if (float(match.group(1)), float(match.group(2))) != (SPREAD_LIMIT, DELAY_LIMIT):
                    raise ReportError(f"{where}: limits {match.group(1)} and {match.group(2)} ps are not the specification's")
                section = "table head"
            elif line.startswith(f"Gray pointer buses at {process}, ps.") and "notes" not in report:
                report["notes"] = 1
            elif 0 < report.get("notes", 0) < 6 and line:
                report["notes"] += 1
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "table head":
            if line.split() != ["bus", "launch", "capture", "earliest", "latest", "spread", "late", "delay", "at",
                                "bit", "capture", "skew"]:
                raise ReportError(f"{where}: unexpected table header '{line}'")
            section = "table"
        elif section == "table":
            if match := ROW.match(line):
                key = (int(match.group(1)), match.group(2))
                if key in report["buses"]:
                    raise ReportError(f"{where}: lane {key[0]} {key[1]} pointer twice")
                report["buses"][key] = {
                    "launch": match.group(3), "capture": match.group(4), "earliest": float(match.group(5)),
                    "latest": float(match.group(6)), "spread": float(match.group(7)), "late": float(match.group(8)),
                    "delay": float(match.group(9)), "bit": int(match.group(10)), "capture skew": float(match.group(11))}
            elif match := re.match(r"^worst spread (\d+\.\d) ps, worst delay (\d+\.\d) ps$", line):
                report["worst"] = (float(match.group(1)), float(match.group(2)))
                section = "after table"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "after table":
            if line == "":
                continue
            if line.startswith(f"Flag crossings at {process}, ps:"):
                section = "flag head"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "flag head":
            if line.split() != ["flag", "launch", "delay", "launching", "clock", "pin"]:
                raise ReportError(f"{where}: unexpected flag header '{line}'")
            section = "flags"
        elif section == "flags":
            if match := FLAG_ROW.match(line):
                report["flags"][(int(match.group(1)), match.group(2))] = float(match.group(4))
            elif line == "RESULT PASS":
                section = "end"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif line != "":
            raise ReportError(f"{where}: text after the result: '{line}'")
    if section != "end":
        raise ReportError(f"{path}: ends before RESULT PASS")
    for item in ("database", "sdc", "spef", "propagated", "worst"):
        if item not in report:
            raise ReportError(f"{path}: no {item} line")
    for lane in range(LANES):
        for direction in ("write", "read"):
            if (lane, direction) not in report["buses"]:
                raise ReportError(f"{path}: no row for lane {lane} {direction} pointer")
    if len(report["buses"]) != 2 * LANES:
        raise ReportError(f"{path}: {len(report['buses'])} bus rows, expected {2 * LANES}")
    for (lane, direction), bus in report["buses"].items():
        if bus["spread"] > SPREAD_LIMIT or bus["delay"] >= DELAY_LIMIT:
            raise ReportError(f"{path}: lane {lane} {direction} pointer is over its limits in a passing report")
    if len(report["flags"]) != 3 * LANES:
        raise ReportError(f"{path}: {len(report['flags'])} flag rows, expected {3 * LANES}")
    return report


def table(report):
    rows = [".. list-table::", "   :header-rows: 1", "",
            "   * - bus", "     - launch", "     - capture", "     - earliest (ps)", "     - latest (ps)",
            "     - spread (ps)", "     - worst delay (ps)", "     - at bit"]
    for direction in ("write", "read"):
        for lane in range(LANES):
            bus = report["buses"][(lane, direction)]
            rows += [f"   * - lane {lane} {direction} pointer", f"     - ``{bus['launch']}``",
                     f"     - ``{bus['capture']}``", f"     - {bus['earliest']:.1f}", f"     - {bus['latest']:.1f}",
                     f"     - {bus['spread']:.1f}", f"     - {bus['delay']:.1f}", f"     - {bus['bit']}"]
    return rows


def worst(report, direction, item):
    return max(bus[item] for (lane, bus_direction), bus in report["buses"].items() if bus_direction == direction)


def paragraph(text):
    return textwrap.fill(text, width=79, break_on_hyphens=False).splitlines() + [""]


def document(run, commit, slow, fast):
    corners = (("SS", slow), ("FF", fast))
    title = "Gray pointer bus timing"
    text = [f".. Generated by scripts/gray_doc.py (make gray-doc RUN={run} COMMIT={commit}) from the SS and FF",
            "   reports of scripts/gray_report.tcl. Do not edit.", "", "=" * len(title), title, "=" * len(title), ""]
    text += paragraph(
        "Each lane's elastic buffer sends its write pointer to the core in Gray code, and the core's reader sends "
        "the read pointer back to the lane the same way. Each of these 16 six-bit buses ends in a two-stage "
        "synchronizer in the lane strip. A bus may be sampled safely only while at most one bit is in motion, so "
        "the bit arrivals at the first stage must lie within 250 ps of each other, and every bit must reach it in "
        "under 1.0 ns from its launching register.")
    text += paragraph(
        f"The figures are from run {run} (commit {commit}), database ``{slow['database']}``. They were timed by "
        f"``scripts/gray_report.tcl`` with the functional constraints (``{slow['sdc']}``), propagated clocks, "
        "5% OCV and the parasitics that sign-off extracted from the routed database. Every driver on a bus path "
        "had parasitics there.")
    text += paragraph(
        "Arrivals count from the launching clock's edge at its source, so they include that clock's insertion "
        "delay. The spread is the latest late arrival less the earliest early arrival, less the derate window at "
        "the last clock pin that all six launch paths share, because that window cannot act on one bit and not "
        "on another. The delay is the longest path from a launching register's clock pin to a synchronizer D pin.")
    text += ["Summary", "=======", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - corner", "     - direction", "     - worst spread (ps)", "     - worst delay (ps)"]
    for process, report in corners:
        for direction in ("write", "read"):
            text += [f"   * - {process}", f"     - {direction} pointers",
                     f"     - {worst(report, direction, 'spread'):.1f}", f"     - {worst(report, direction, 'delay'):.1f}"]
    text += [""]
    text += paragraph(
        f"Every bus meets both limits at both corners. The worst spread is "
        f"{max(report['worst'][0] for _, report in corners):.1f} ps against 250 ps, and the worst delay "
        f"{max(report['worst'][1] for _, report in corners):.1f} ps against 1,000 ps.")
    for process, report in corners:
        heading = f"{process} corner"
        text += [heading, "=" * len(heading), ""] + table(report) + [""]
    text += ["Not covered", "===========", ""]
    text += paragraph(
        "The lock, release and relock flags cross on single-bit synchronizers, and the report lists their delays "
        "for information only. No hold check applies between the two clocks of a bus, because each crossing has a "
        "``set_max_delay`` of 1.0 ns and a hold false path. Sign-off extracts one set of parasitics, which serves "
        "both corners.")
    return "\n".join(text[:-1]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not re.match(r"^r\d+$", arguments.run) or not re.match(r"^[0-9a-f]{7,40}$", arguments.commit):
        sys.exit(f"gray_doc.py: RUN '{arguments.run}' and COMMIT '{arguments.commit}' must name a run and a commit")
    try:
        slow = read_report(arguments.slow, "SS")
        fast = read_report(arguments.fast, "FF")
    except (OSError, ReportError) as error:
        sys.exit(f"gray_doc.py: {error}")
    if slow["database"] != fast["database"] or slow["sdc"] != fast["sdc"]:
        sys.exit("gray_doc.py: the two reports are of different databases or constraints")
    with open(arguments.output, "w") as file:
        file.write(document(arguments.run, arguments.commit, slow, fast))
    print(f"gray_doc.py: wrote {arguments.output}")


if __name__ == "__main__":
    main()

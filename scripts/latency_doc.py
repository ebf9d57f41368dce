#!/usr/bin/env python3
"""Writes doc/latency.rst from the report of scripts/release_latency.tcl."""
import argparse
import re
import sys
import textwrap

LEVELS = {"rtl": "RTL", "routed": "routed netlist"}
SKEWS = ("0.0", "64.0")
LIMIT = 12

ROW = re.compile(r"^(rtl|routed) +(\d+\.\d ns|random) +(test=\S+) +(\d+) +(\d+) +(\d+(?:/\d+)*) +(\d+(?:/\d+)*)$")


class ReportError(Exception):
    pass


def read_report(path):
    with open(path) as file:
        lines = file.read().splitlines()
    report = {"runs": [], "first": {}}
    section = "head"
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("FAIL: "):
            raise ReportError(f"{where}: the report fails: {line[6:]}")
        if section == "head":
            if match := re.match(r"^sign-off folder (\S+)$", line):
                report["folder"] = match.group(1)
            elif match := re.match(r"^bench tb/scc_tb\.sv, sha256 ([0-9a-f]{12}), the one that sign-off ran$", line):
                report["bench"] = match.group(1)
            elif line.startswith("lane skew of each run: "):
                report["profiles"] = line
            elif line == "":
                section = "runs head"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "runs head":
            if line.split() != ["level", "skew", "run", "logs", "releases", "first", "at", "latencies"]:
                raise ReportError(f"{where}: unexpected table header '{line}'")
            section = "runs"
        elif section == "runs":
            if match := ROW.match(line):
                report["runs"].append({
                    "level": match.group(1), "skew": match.group(2), "run": match.group(3)[5:],
                    "logs": int(match.group(4)), "releases": int(match.group(5)),
                    "first": [int(value) for value in match.group(6).split("/")],
                    "latencies": [int(value) for value in match.group(7).split("/")]})
            elif line == "":
                section = "first head"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "first head":
            if line == "latency of the first release, cycles":
                continue
            if line.split() != ["level", "0.0", "ns", "64.0", "ns"]:
                raise ReportError(f"{where}: unexpected table header '{line}'")
            section = "first"
        elif section == "first":
            if match := re.match(r"^(rtl|routed) +(\d+) +(\d+)$", line):
                report["first"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif match := re.match(r"^every release: (\d+) cycles in (\d+) releases, limit (\d+)$", line):
                report["every"] = (int(match.group(1)), int(match.group(2)))
                if int(match.group(3)) != LIMIT:
                    raise ReportError(f"{where}: limit {match.group(3)}, the specification's is {LIMIT}")
                section = "result"
            else:
                raise ReportError(f"{where}: can't read '{line}'")
        elif section == "result":
            if line != "RESULT PASS":
                raise ReportError(f"{where}: can't read '{line}'")
            section = "end"
        elif line != "":
            raise ReportError(f"{where}: text after the result: '{line}'")
    if section != "end":
        raise ReportError(f"{path}: ends before RESULT PASS")
    for item in ("folder", "bench", "profiles", "every"):
        if item not in report:
            raise ReportError(f"{path}: no {item} line")
    if set(report["first"]) != set(LEVELS):
        raise ReportError(f"{path}: first-release latencies for {sorted(report['first'])}, expected both levels")
    latency = report["every"][0]
    for level, values in report["first"].items():
        if values != (latency, latency):
            raise ReportError(f"{path}: {level} first releases differ from every release's {latency} cycles")
    if latency > LIMIT:
        raise ReportError(f"{path}: {latency} cycles over {LIMIT} in a passing report")
    if sum(run["releases"] for run in report["runs"]) != report["every"][1]:
        raise ReportError(f"{path}: the run rows do not add up to {report['every'][1]} releases")
    for run in report["runs"]:
        if run["first"] != [latency] or run["latencies"] != [latency]:
            raise ReportError(f"{path}: run {run['run']} shows another latency in a passing report")
    for level in LEVELS:
        for skew in SKEWS:
            if not any(run["level"] == level and run["skew"] == f"{skew} ns" for run in report["runs"]):
                raise ReportError(f"{path}: no {level} run at {skew} ns")
    return report


def paragraph(text):
    return textwrap.fill(text, width=79, break_on_hyphens=False).splitlines() + [""]


def document(run, commit, report):
    latency, releases = report["every"]
    title = "Release latency"
    text = [f".. Generated by scripts/latency_doc.py (make latency-doc RUN={run} COMMIT={commit}) from the report",
            "   of scripts/release_latency.tcl. Do not edit.", "", "=" * len(title), title, "=" * len(title), ""]
    text += paragraph(
        "The latency runs from the release cycle, in which every reader fetches address 0 of its elastic buffer, "
        "to the first cycle with ``ddc_valid`` high at the pins. The testbench reads the release cycle from "
        "``RELEASE_CYCLE`` after every release, prints the difference and fails any release that does not take "
        "exactly 11 cycles. The specification's limit is 12 core cycles, the same at zero lane skew as at 64 ns, the "
        "largest skew that it accepts.")
    text += paragraph(
        f"The figures are from run {run} (commit {commit}). The RTL figures come from sign-off's ``bench`` check, "
        "and the netlist figures from its ``gatesim`` check on the netlist of the routed database, which runs "
        "each bench run from all ones and from three random starts. ``scripts/release_latency.tcl`` reads every "
        "log of both checks and takes each run's lane skew from its profile in the testbench, the spread of the "
        "fixed lane delays plus the clock wander on both sides. Only the first release of a run counts for its "
        "skew, because later releases may follow faults or resets that move the lanes. The gate-level runs on the "
        "synthesized netlist, which sign-off also makes, are not read.")
    text += [".. list-table::", "   :header-rows: 1", "",
             "   * - level", "     - lane skew", "     - run", "     - logs", "     - latency of the first release"]
    for level, name in LEVELS.items():
        for skew in SKEWS:
            for entry in report["runs"]:
                if entry["level"] == level and entry["skew"] == f"{skew} ns":
                    text += [f"   * - {name}", f"     - {float(skew):.0f} ns", f"     - ``{entry['run']}``",
                             f"     - {entry['logs']}", f"     - {entry['first'][0]} cycles"]
    text += [""]
    others = sorted({entry["run"] for entry in report["runs"] if entry["skew"] not in [f"{skew} ns" for skew in SKEWS]})
    text += paragraph(
        f"The latency is {latency} cycles at both skews on both levels. All {releases} releases in the logs, "
        f"including those of the other runs ({', '.join(f'``{name}``' for name in others)}) at random or fixed skews and those after "
        f"faults and resets, took {latency} cycles, against the limit of {LIMIT}.")
    return "\n".join(text[:-1]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not re.match(r"^r\d+$", arguments.run) or not re.match(r"^[0-9a-f]{7,40}$", arguments.commit):
        sys.exit(f"latency_doc.py: RUN '{arguments.run}' and COMMIT '{arguments.commit}' must name a run and a commit")
    try:
        report = read_report(arguments.report)
    except (OSError, ReportError) as error:
        sys.exit(f"latency_doc.py: {error}")
    with open(arguments.output, "w") as file:
        file.write(document(arguments.run, arguments.commit, report))
    print(f"latency_doc.py: wrote {arguments.output}")


if __name__ == "__main__":
    main()

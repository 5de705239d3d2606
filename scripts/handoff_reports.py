#!/usr/bin/env python3
# ==============================================================================
# handoff_reports.py    Timing and IR drop excerpt of one sign-off run
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CLOCK_TREE_CELL = re.compile(r"\s(clkbuf|clkload)\S*/\S+ \(")


def fail(text):
    sys.exit(f"handoff_reports: {text}")


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    return json.loads(path.read_text())


def check_items(report, check):
    if check not in report["checks"]:
        fail(f"{report['name']}: report.json has no '{check}' check")
    return {item["name"]: item for item in report["checks"][check]["items"]}


# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
def slack_rows(report, corners):
    items = check_items(report, "slack")
    rows = []
    for mode in MODES:
        for corner in corners:
            for kind in ("setup", "hold", "output_setup", "output_hold"):
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    fail(f"{report['name']}: no slack item {name}")
                text = items[name]["text"]
                value = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", text)
                if not value:
                    fail(f"cannot read the slack of {name}: {text}")
                failing = re.search(r"(\d+) of (\d+) endpoints miss", text)
                count = f"{failing.group(1)} of {failing.group(2)}" if failing else "0"
                rows.append((mode, corner, kind, float(value.group(1)), count, items[name]["status"]))
    return rows


def worst_path(report_file):
    if not report_file.is_file():
        fail(f"no {report_file}")
    paths = re.split(r"\n(?=Startpoint: )", report_file.read_text())
    best = None
    for path in paths:
        found = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if found and (best is None or float(found.group(1)) < best[0]):
            best = (float(found.group(1)), path)
    if best is None:
        fail(f"no path with a slack line in {report_file}")
    lines = [line for line in best[1].rstrip().splitlines() if not CLOCK_TREE_CELL.search(line)]
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# IR drop
# ------------------------------------------------------------------------------
def ir_rows(report, folder, workload):
    items = check_items(report, "ir")
    rows = []
    for net in ("VDD", "VSS"):
        name = f"drop/{net}"
        if name not in items:
            fail(f"{report['name']}: no IR item {name}")
        text = items[name]["text"]
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", text)
        if not found:
            fail(f"cannot read the IR item {name}: {text}")
        log = folder / "ir" / f"{net}.log"
        if not log.is_file():
            fail(f"no {log}")
        fields = dict(re.findall(r"^(Supply voltage|Average IR drop)\s*:\s*(\S+)", log.read_text(), re.M))
        if len(fields) != 2:
            fail(f"{log} lacks the supply voltage or the average drop")
        rows.append((workload, net, float(found.group(1)), float(found.group(3)),
                     float(fields["Average IR drop"]) * 1000, float(found.group(2)),
                     items[name]["status"], found.group(4)))
    return rows


def power_text(report):
    items = check_items(report, "power")
    if "total" not in items:
        fail(f"{report['name']}: no power total")
    return items["total"]["text"]


# ------------------------------------------------------------------------------
# Excerpt
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name, e.g. route-11")
    parser.add_argument("--func", required=True, type=Path, help="sign-off folder of the functional workload")
    parser.add_argument("--shift", required=True, type=Path, help="sign-off folder of the scan-shift workload")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--worst-only", action="store_true",
                        help="one path per mode and check, at the corner with the lowest slack")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    func = read_report(args.func)
    shift = read_report(args.shift)
    lines = [
        f"Timing and IR drop of run {args.run}",
        "",
        f"Excerpt of the sign-off outputs in {args.func} and {args.shift}",
        "(report.json, timing/MODE/CORNER/setup.rpt and hold.rpt, ir/NET.log),",
        "written by scripts/handoff_reports.py. Verdicts:",
        f"{func['name']} {func['verdict']}, {shift['name']} {shift['verdict']}.",
        "",
        "Setup and hold",
        "==============",
        "",
        "Slack is the worst of the mode and corner, from report.json.",
        "",
        f"{'Mode':<8} {'Corner':<6} {'Check':<13} {'Slack (ns)':>10}  {'Failing endpoints':<18} Status",
    ]
    rows = slack_rows(func, args.corners)
    for mode, corner, kind, slack, count, status in rows:
        lines.append(f"{mode:<8} {corner:<6} {kind:<13} {slack:>10.4f}  {count:<18} {status}")

    lines += ["", "Worst paths", "===========", "",
              "The path with the lowest slack in each report, with the clock-tree",
              "buffers left out of the listing."
              + (" Only the corner with the lowest slack is shown." if args.worst_only else ""), ""]
    for mode in MODES:
        for kind in ("setup", "hold"):
            corners = args.corners
            if args.worst_only:
                slacks = {row[1]: row[3] for row in rows if row[0] == mode and row[2] == kind}
                corners = [min(slacks, key=slacks.get)]
            for corner in corners:
                lines.append(f"==== {mode} mode, {corner}, {kind} ====")
                lines.append(worst_path(args.func / "timing" / mode / corner / f"{kind}.rpt"))
                lines.append("")

    drops = ir_rows(func, args.func, "func") + ir_rows(shift, args.shift, "shift")
    lines += ["IR drop", "=======", "",
              "Static drop of each rail, from report.json and ir/NET.log.", "",
              f"{'Workload':<9} {'Net':<4} {'Worst %':>7} {'Worst mV':>8} {'Mean mV':>8} {'Limit %':>7}  {'Status':<6} Worst node"]
    for workload, net, percent, worst, mean, limit, status, node in drops:
        lines.append(f"{workload:<9} {net:<4} {percent:>7.2f} {worst:>8.1f} {mean:>8.1f} {limit:>7.1f}  {status:<6} {node}")
    lines += ["", f"Power, func workload: {power_text(func)}.",
              f"Power, shift workload: {power_text(shift)}."]
    for note in func["checks"]["ir"]["notes"]:
        lines.append(f"Note: {note}.")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_reports: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# handoff_figures.py    Bench figures on RTL and final netlist
# ==============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

NOT_PRINTED = "not printed"

# figure, run that prints it, what it measures
FIGURES = (
    ("first_beat_latency_cycles", None, "First-beat latency, cycles (worst run)"),
    ("rx_beats_per_kcycle", "workload", "Receive beats per 1,000 cycles, fanout 2"),
    ("rx_beats_per_kcycle_fanout3", "odd_fanout", "Receive beats per 1,000 cycles, fanout 3"),
    ("rx_beats_per_kcycle_fanout4", "fanouts", "Receive beats per 1,000 cycles, fanout 4"),
)


def fail(text):
    sys.exit(f"handoff_figures: {text}")


def read_logs(folder, pattern):
    if not folder.is_dir():
        fail(f"no folder {folder}")
    logs = {}
    for path in sorted(folder.glob(pattern)):
        found = re.match(r"run\.test=(\w+)(?:\.(\w+))?\.log$", path.name)
        if not found:
            continue
        text = path.read_text(errors="replace")
        logs[(found.group(1), found.group(2) or "")] = {
            "figures": {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M)},
            "verdict": "pass" if re.search(r"^BENCH PASS\s*$", text, re.M) else "fail",
        }
    if not logs:
        fail(f"no run.test=*.log in {folder}")
    return logs


def limits(path):
    goals = {}
    for goal in tomllib.loads(path.read_text()).get("goal", []):
        name = goal["figure"].removeprefix("bench_").removeprefix("max_")
        if "min" in goal:
            goals[name] = f"at least {goal['min']}"
        if "max" in goal:
            goals[name] = f"at most {goal['max']}"
    return goals


def summary(logs, figure, test):
    runs = {key: log for key, log in logs.items() if test is None or key[0] == test}
    if not runs:
        return "no log", ""
    values = {key: log["figures"][figure] for key, log in runs.items() if figure in log["figures"]}
    if not values:
        return NOT_PRINTED, f"0 of {len(runs)} logs"
    worst = max(values.values()) if test is None else min(values.values())
    spread = f"{min(values.values())} to {max(values.values())}" if len(set(values.values())) > 1 else str(worst)
    return spread, f"{len(values)} of {len(runs)} logs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path, help="sign-off bench folder (RTL)")
    parser.add_argument("--final", required=True, type=Path, help="sign-off gatesim/final folder")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rtl = read_logs(args.rtl, "run.test=*.log")
    final = read_logs(args.final, "run.test=*.log")
    goals = limits(args.limits)

    lines = [
        f"Bench figures of run {args.run}",
        "",
        "FIGURE lines printed by the testbench on the RTL (sign-off bench logs)",
        "and on the final netlist (sign-off gatesim/final logs, one per seed),",
        "collected by scripts/handoff_figures.py. 'not printed' means that the",
        "run's logs hold no such line. Where several logs print a figure, the",
        "range over them is given.",
        "",
        f"{'Figure':<42} {'Limit':<14} {'RTL':<12} {'Final netlist':<14} Final logs",
    ]
    for figure, test, label in FIGURES:
        rtl_value, _ = summary(rtl, figure, test)
        final_value, where = summary(final, figure, test)
        lines.append(f"{label:<42} {goals.get(figure, 'none'):<14} {rtl_value:<12} {final_value:<14} {where}")

    lines += ["", "Runs", "====", "",
              f"{'Run':<14} {'RTL':<6} Final netlist"]
    for test in sorted({key[0] for key in rtl} | {key[0] for key in final}):
        rtl_runs = [log["verdict"] for key, log in rtl.items() if key[0] == test]
        final_runs = {key[1]: log["verdict"] for key, log in final.items() if key[0] == test}
        passed = [seed for seed, verdict in final_runs.items() if verdict == "pass"]
        failed = [seed for seed, verdict in final_runs.items() if verdict != "pass"]
        final_text = f"pass ({', '.join(passed)})" if passed and not failed else \
            (f"FAIL ({', '.join(failed)})" if failed else "no log")
        lines.append(f"{test:<14} {(rtl_runs[0] if rtl_runs else 'no log'):<6} {final_text}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_figures: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# handoff_model_check.py    Timing model against flat input constraints
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"handoff_model_check: {text}")


# {pin: {(timing_type, related_pin): [values]}} from a written model
def model_arcs(path):
    arcs = {}
    pin = related = kind = None
    for line in path.read_text().splitlines():
        found = re.match(r'\s*pin\("(.+)"\) \{', line)
        if found:
            pin = found.group(1)
            arcs.setdefault(pin, {})
            continue
        found = re.match(r'\s*related_pin : "(\w+)";', line)
        if found:
            related = found.group(1)
            continue
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            kind = found.group(1)
            continue
        found = re.match(r'\s*values\("(-?[\d.]+)"\);', line)
        if found and pin and kind in ("setup_rising", "hold_rising"):
            arcs[pin].setdefault((kind, related), []).append(float(found.group(1)))
    if not arcs:
        fail(f"no pins in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    arcs = model_arcs(args.model)
    faults = []
    worst = 0.0
    compared = 0
    for line in args.flat.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4:
            fail(f"cannot read '{line}' in {args.flat}")
        name, clock, setup, hold = fields
        for kind, flat in (("setup_rising", setup), ("hold_rising", hold)):
            values = arcs.get(name, {}).get((kind, clock))
            if flat == "none" and values is None:
                continue
            if flat == "none" or values is None:
                faults.append(f"{name} {kind}: flat {flat}, model {values or 'none'}")
                continue
            difference = max(values) - float(flat)
            worst = max(worst, abs(difference))
            compared += 1
            if abs(difference) > args.tolerance:
                faults.append(f"{name} {kind}: flat {flat} ps, model {max(values):.3f} ps")
    if compared == 0:
        fail(f"nothing compared between {args.model} and {args.flat}")
    print(f"handoff_model_check: {args.model.name}: {compared} input constraints compared with flat timing,"
          f" largest difference {worst:.3f} ps, {len(faults)} over {args.tolerance} ps")
    if faults:
        fail("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py    Hand-off inputs, supply pins and manifest
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"handoff_manifest: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def read_report(path):
    if not path.is_file():
        fail(f"no {path}")
    return json.loads(path.read_text())


# ------------------------------------------------------------------------------
# Inputs against the sign-off record
# ------------------------------------------------------------------------------
# Each KEY=PATH names a file by the path that the sign-off recorded it under,
# matched at the end of the recorded path, and the file to compare.
def verify(args):
    faults = []
    for report_path in args.report:
        report = read_report(report_path)
        inputs = report.get("inputs", {})
        for pair in args.file:
            key, _, path = pair.partition("=")
            matches = [name for name in inputs if name == key or name.endswith("/" + key)]
            if len(matches) != 1:
                faults.append(f"{report['name']}: {len(matches)} recorded inputs match {key}")
                continue
            if not Path(path).is_file():
                faults.append(f"{path} does not exist")
                continue
            if sha256(path) != inputs[matches[0]]:
                faults.append(f"{path} differs from the {matches[0]} that {report['name']} judged")
        print(f"handoff_manifest: {report['name']} ({report['verdict']}) checked against {len(args.file)} files")
    if faults:
        fail("; ".join(faults))


# ------------------------------------------------------------------------------
# Supply pins of the abstract
# ------------------------------------------------------------------------------
def lef(args):
    text = Path(args.lef).read_text()
    faults = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
        if not found:
            faults.append(f"no pin {net}")
            continue
        body = found.group(1)
        if not re.search(rf"^\s*USE {use} ;", body, re.M):
            faults.append(f"pin {net} is not USE {use}")
        layers = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
        shapes = len(re.findall(r"^\s*RECT ", body, re.M))
        if layers != ["M9"] or shapes == 0:
            faults.append(f"pin {net} has shapes on {layers or 'no layer'}, expected M9 only")
        else:
            print(f"handoff_manifest: {net} is a {use} pin with {shapes} shapes on M9")
    if faults:
        fail(f"{args.lef}: " + "; ".join(faults))


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def manifest(args):
    folder = Path(args.dir)
    sources = dict(pair.partition("=")[::2] for pair in args.source)
    func = read_report(Path(args.func_report))
    shift = read_report(Path(args.shift_report))
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    state = "clean" if not changed else f"not clean ({len(changed)} paths changed or untracked)"
    odb = Path(args.odb)

    lines = [
        "Hand-off views of wetherby",
        "",
        f"Run:          {args.run or 'not named'}, flow variant {args.variant}",
        f"Database:     {odb} ({stamp(odb.stat().st_mtime)})",
        f"Sign-off:     {func['name']} {func['verdict']} ({stamp(Path(args.func_report).stat().st_mtime)}),"
        f" {shift['name']} {shift['verdict']} ({stamp(Path(args.shift_report).stat().st_mtime)})",
        f"Written:      {stamp(datetime.datetime.now().timestamp())} by make handoff",
        f"Commit:       {commit}, tree {state}",
        "",
        "The database and the sign-off outputs do not record the commit that made",
        "them. The GDS, the mode constraints and the database were checked to be",
        "the files that the sign-off judged (sha256 against its report.json). Views",
        "marked 'written' were made from that database by make handoff at the",
        "commit above, and copies name their source and its date.",
        "",
        f"{'View':<44} {'Bytes':>11}  {'sha256':<16}  Origin",
    ]
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p.name != Path(args.out).name):
        name = str(path.relative_to(folder))
        if name in sources:
            source = Path(sources[name])
            origin = f"copy of {source} ({stamp(source.stat().st_mtime)})"
        else:
            origin = "written"
        lines.append(f"{name:<44} {path.stat().st_size:>11}  {sha256(path)[:16]}  {origin}")
    missing = [name for name in sources if not (folder / name).is_file()]
    if missing:
        fail(f"views missing from {folder}: {', '.join(missing)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("verify")
    command.add_argument("--report", action="append", required=True, type=Path)
    command.add_argument("--file", action="append", required=True, help="RECORDED_PATH=FILE")

    command = commands.add_parser("lef")
    command.add_argument("--lef", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--dir", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--run", default="")
    command.add_argument("--variant", required=True)
    command.add_argument("--odb", required=True)
    command.add_argument("--func-report", required=True)
    command.add_argument("--shift-report", required=True)
    command.add_argument("--source", action="append", default=[], help="VIEW=SOURCE for a copied view")

    args = parser.parse_args()
    {"verify": verify, "lef": lef, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()

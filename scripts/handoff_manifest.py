#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py - manifest of the hand-off folder and its check
# ==============================================================================

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

MANIFEST = "MANIFEST.json"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def described(path):
    return {"sha256": sha256(path), "bytes": os.path.getsize(path)}


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    return {"commit": commit.stdout.strip(), "dirty": bool(changed), "changed": changed}


# A tool whose version can't be read stops the manifest
def tool_versions(pairs):
    versions = {}
    for pair in pairs:
        name, _, command = pair.partition("=")
        run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=60)
        lines = [line.strip() for line in (run.stdout + run.stderr).splitlines() if line.strip()]
        if run.returncode != 0 or not lines:
            sys.exit(f"FAIL  version of {name}: '{command}' gave status {run.returncode} and {len(lines)} lines")
        versions[name] = {"command": command, "version": lines[0]}
    return versions


# Files that the constraints source, which a reader of them must have too
def sourced_files(folder, names):
    sourced = {}
    for name in names:
        if not name.endswith(".sdc"):
            continue
        with open(os.path.join(folder, name)) as stream:
            for line in stream:
                # A file beside the constraints is named from their own folder
                beside = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", line)
                match = re.match(r"\s*source\s+(\S+)", line)
                if beside:
                    path = os.path.join(os.path.dirname(os.path.join(folder, name)), beside.group(1))
                    sourced.setdefault(path, []).append(name)
                elif match:
                    sourced.setdefault(match.group(1), []).append(name)
    return sourced


def write(args):
    names = sorted(args.file)
    if not names:
        sys.exit("FAIL  no files given")
    missing = [name for name in names if not os.path.isfile(os.path.join(args.folder, name))]
    if missing:
        sys.exit(f"FAIL  missing in {args.folder}: {' '.join(missing)}")
    sourced = sourced_files(args.folder, names)
    absent = [path for path in sourced if not os.path.isfile(path)]
    if absent:
        sys.exit(f"FAIL  sourced by the constraints and not found: {' '.join(absent)}")

    manifest = {
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "git": git_state(),
        "tools": tool_versions(args.tool),
        "built_from": {path: described(path) for path in args.built_from},
        "files": {name: described(os.path.join(args.folder, name)) for name in names},
        "sourced": {path: dict(described(path), by=users) for path, users in sourced.items()},
    }
    with open(args.output, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")

    state = manifest["git"]
    print(f"{args.output}: {len(names)} files, commit {state['commit'][:12]}"
          f"{' with ' + str(len(state['changed'])) + ' changed paths' if state['dirty'] else ''}")


def check(args):
    path = os.path.join(args.folder, MANIFEST)
    try:
        with open(path) as stream:
            manifest = json.load(stream)
        files = manifest["files"]
        sourced = manifest["sourced"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {path} not read: {error}")
        return 1

    failures = 0

    def judge(ok, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        failures += not ok

    for name, entry in sorted(files.items()):
        file = os.path.join(args.folder, name)
        if not os.path.isfile(file):
            judge(False, f"{name}: missing")
            continue
        found = sha256(file)
        judge(found == entry["sha256"], f"{name}: sha256 {found[:16]}, listed {entry['sha256'][:16]}")

    for root, _, names in os.walk(args.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative != MANIFEST and relative not in files:
                judge(False, f"{relative}: in the folder but not in the manifest")

    for source, entry in sorted(sourced.items()):
        found = sha256(source) if os.path.isfile(source) else "missing"
        judge(found == entry["sha256"], f"{source}: sha256 {found[:16]}, listed {entry['sha256'][:16]}, "
                                        f"sourced by {' and '.join(entry['by'])}")

    if args.spares:
        check_spares(args, files, judge)

    judge(failures == 0 and len(files) > 0, f"{args.folder}: {len(files)} files listed, {failures} failures")
    return 1 if failures else 0


# The spare list: listed, read as CSV, and holding spares of every level
def check_spares(args, files, judge):
    if args.spares not in files:
        judge(False, f"{args.spares}: spare list not in the manifest")
        return
    columns = ["level", "instance", "cell", "x_um", "y_um"]
    try:
        with open(os.path.join(args.folder, args.spares), newline="") as stream:
            rows = list(csv.DictReader(stream))
        for row in rows:
            float(row["x_um"]), float(row["y_um"])
            if not all(row.get(column) for column in columns):
                raise ValueError(f"row without {', '.join(columns)}: {row}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        judge(False, f"{args.spares}: spare list not read: {error}")
        return
    counts = {level: sum(row["level"] == level for row in rows) for level in args.spare_level}
    judge(all(counts.values()) and bool(counts),
          f"{args.spares}: spare list of {len(rows)} cells, "
          + ", ".join(f"{level} {count}" for level, count in counts.items()))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("--folder", required=True)
    writer.add_argument("--output", required=True)
    writer.add_argument("--file", action="append", default=[], help="a file of the folder, by its relative name")
    writer.add_argument("--built-from", action="append", default=[], help="a database the views were written from")
    writer.add_argument("--tool", action="append", default=[], help="NAME=COMMAND that prints the tool's version")

    checker = commands.add_parser("check")
    checker.add_argument("--folder", required=True)
    checker.add_argument("--spares", help="the spare list, by its relative name, that the folder must hold")
    checker.add_argument("--spare-level", action="append", default=[], help="a level that must have spares listed")

    args = parser.parse_args()
    if args.command == "write":
        write(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())

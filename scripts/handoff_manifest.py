#!/usr/bin/env python3
"""Manifest of one level's hand-off views, written beside them."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

# the flow step that makes each kind of view from the level's final stage
STAGES = {
    ".gds": "final, streamed to GDS",
    ".lef": "final, abstract",
    ".v": "final, netlist without fill",
    ".lib": "final, timing model at {}",
    ".spef": "final, extraction (one rule set for every corner)",
    ".sdc": "final, {} mode constraints as read",
}


class InputError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout_commit():
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += "-dirty"
    return commit


def signoff_run(path, level, release):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for column in ("run", "level", "commit", "stage reached", "note"):
        if rows and column not in rows[0]:
            raise InputError(f"{path} has no column '{column}'")
    # DictReader puts the fields of a longer row under None and fills a shorter one with None
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise InputError(f"{path}:{number}: the row does not have one field for each column")
    # a run of a release names it in its note ("release 1.1 with ...")
    named = re.compile(rf"\brelease {re.escape(release)}(?!\w|\.\d)")
    whole = [row for row in rows if row["level"] == level and row["stage reached"] == "signoff whole"
             and named.search(row["note"])]
    return whole[-1] if whole else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def whole_run(folder, definition):
    """A whole run's verdict and failed checks; the run must have judged the layout's DEF as it is now."""
    report = os.path.join(folder, "report.json")
    try:
        with open(report) as handle:
            data = json.load(handle)
    except FileNotFoundError:
        raise InputError(f"no whole sign-off run in {folder} (no report.json)")
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {report}: {error}")
    if data.get("not_run"):
        raise InputError(f"{report} is not of a whole run: {', '.join(map(str, data['not_run']))} not run")
    digest = data.get("inputs", {}).get(definition)
    if digest is None:
        raise InputError(f"the run in {folder} did not read {definition}")
    try:
        if digest != sha256(definition):
            raise InputError(f"the run in {folder} is not of {definition} as it is now")
    except OSError as error:
        raise InputError(f"cannot read {definition}: {error.strerror}")
    checks = data.get("checks", {})
    unmet = [f"{check.get('status')} {name}" for name, check in checks.items()
             if isinstance(check, dict) and check.get("status") in ("fail", "open")]
    return data.get("verdict", "no verdict"), data.get("version", "?"), unmet


def stage(level, name):
    stem, extension = os.path.splitext(name)
    if extension not in STAGES:
        raise InputError(f"{name} is no kind of view")
    variant = stem[len(level) + 1:] if stem.startswith(level + "_") else ""
    return STAGES[extension].format(variant)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", required=True, help="release of the hand-off")
    parser.add_argument("--build", required=True, help="build folder of the level's layout")
    parser.add_argument("--layout-release", help="release whose layout the level's views are of, the hand-off's release if not given")
    parser.add_argument("--runs", required=True, help="run table")
    parser.add_argument("--run-level", help="the level's name in the run table, --level if not given")
    parser.add_argument("--require-run", action="store_true", help="fail where the run table names no whole run")
    parser.add_argument("--signoff", help="folder of the level's whole sign-off run, which must have judged the layout")
    parser.add_argument("--output", required=True, help="manifest, in the folder of the views")
    parser.add_argument("views", nargs="+", help="the views, each in the manifest's folder")
    args = parser.parse_args()

    folder = os.path.dirname(args.output)
    names = [os.path.basename(view) for view in args.views]
    try:
        faults = []
        for view in args.views:
            if os.path.dirname(view) != folder:
                faults.append(f"{view} is outside {folder}")
            elif not os.path.isfile(view):
                faults.append(f"{view} is missing")
            elif os.path.getsize(view) == 0:
                faults.append(f"{view} is empty")
        try:
            present = sorted(os.listdir(folder))
        except OSError as error:
            raise InputError(f"cannot list {folder}: {error}")
        for name in present:
            if name not in names and name != os.path.basename(args.output):
                faults.append(f"{os.path.join(folder, name)} is no listed view")
        if faults:
            raise InputError("\n".join(faults))

        commit = checkout_commit()
        layout_release = args.layout_release or args.release
        run_level = args.run_level or args.level
        run = signoff_run(args.runs, run_level, layout_release)
        if run is None and args.require_run:
            raise InputError(f"{args.runs} has no whole sign-off run of the release {layout_release} layout of {run_level}")
        definition = os.path.join(args.build, "final.def")
        folder_run = whole_run(args.signoff, definition) if args.signoff else None
        rows = [(name, str(os.path.getsize(os.path.join(folder, name))), sha256(os.path.join(folder, name)),
                 stage(args.level, name)) for name in names]
    except InputError as error:
        if os.path.exists(args.output):
            os.remove(args.output)
        print(f"FAIL {args.level} hand-off: {error}", file=sys.stderr)
        return 1

    header = ("file", "bytes", "sha256", "stage")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    if run:
        signoff = f"sign-off: run {run['run']} of commit {run['commit']}, {run['note']}"
    else:
        signoff = f"sign-off: {args.runs} has no whole sign-off run of the release {layout_release} layout of {run_level}"
    lines = [
        f"{args.level} hand-off views of release {args.release}",
        "written by scripts/handoff_manifest.py (make handoff)",
        f"built from commit {commit}",
        f"layout of release {layout_release} in {args.build}",
        signoff,
    ]
    if folder_run:
        verdict, version, unmet = folder_run
        lines.append(f"sign-off run: {args.signoff}, SIGNOFF {verdict} by signoff {version}"
                     + (f" ({', '.join(unmet)})" if unmet else "") + f", of {definition} as it is now")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:<{widths[2]}}  {row[3]}")
    with open(args.output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"PASS {args.level} hand-off of release {args.release}: {len(rows)} views from {args.build}, manifest {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

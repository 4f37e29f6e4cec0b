#!/usr/bin/env python3
"""Compares one level's hand-off views, byte for byte, with a committed manifest."""

import argparse
import hashlib
import os
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})\s+(\S.*)$")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if "" not in lines:
        raise InputError(f"{path} has no table of views")
    table = lines[lines.index("") + 1:]
    if not table or table[0].split() != ["file", "bytes", "sha256", "stage"]:
        raise InputError(f"{path}: the table does not start with the columns file, bytes, sha256 and stage")
    views = {}
    for number, line in enumerate(table[1:], lines.index("") + 3):
        match = ROW.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        name, size, digest, _ = match.groups()
        if name in views:
            raise InputError(f"{path}:{number}: {name} is listed twice")
        views[name] = (int(size), digest)
    if not views:
        raise InputError(f"{path} lists no view")
    return lines[0], views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True, help="the committed manifest")
    parser.add_argument("folder", help="the level's folder of views")
    args = parser.parse_args()

    try:
        title, views = read_manifest(args.manifest)
        try:
            present = sorted(name for name in os.listdir(args.folder) if name != "manifest.txt")
        except OSError as error:
            raise InputError(f"cannot list {args.folder}: {error.strerror}")
    except InputError as error:
        print(f"HANDOFF VERIFY FAIL: {error}")
        return 1

    faults = []
    for name in sorted(set(views) - set(present)):
        faults.append(f"{name} is in the manifest and not in {args.folder}")
    for name in sorted(set(present) - set(views)):
        faults.append(f"{os.path.join(args.folder, name)} is not in the manifest")
    for name in sorted(set(views) & set(present)):
        path = os.path.join(args.folder, name)
        size, digest = views[name]
        actual = sha256(path)
        if actual != digest or os.path.getsize(path) != size:
            faults.append(f"{path}: SHA-256 {actual} ({os.path.getsize(path)} bytes) is not the manifest's {digest} ({size} bytes)")
    for fault in faults:
        print(f"HANDOFF VERIFY FAIL: {fault}")
    if faults:
        return 1
    print(f"HANDOFF VERIFY PASS: {len(views)} views in {args.folder} equal to {args.manifest} ({title})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds a rebuilt hand-off set to a release's SHA-256 list in the README, file by file.

Each file of the list is hashed again from the folder, so a manifest that no longer matches its
files cannot hide a difference. Any differing, missing or extra file fails.
"""

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)\s*$")
HEADING = re.compile(r"^#{1,6} ")


def release_list(path, section):
    entries = {}
    inside = False
    fenced = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("```"):
                fenced = not fenced
            if not fenced and HEADING.match(line):
                inside = line.lstrip("#").strip() == section
            match = LINE.match(line)
            if inside and match:
                entries[match.group(3)] = (match.group(1), int(match.group(2)))
    return entries


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the rebuilt hand-off folder (LEVEL/FILE under it)")
    parser.add_argument("--readme", default="README.md")
    parser.add_argument("--section", default="Release 1.2")
    parser.add_argument("--level", help="hold only this level's files")
    args = parser.parse_args()

    try:
        listed = release_list(args.readme, args.section)
    except OSError as error:
        sys.exit(f"base_check: FAIL {error}")
    if args.level:
        listed = {name: entry for name, entry in listed.items() if name.startswith(args.level + "/")}
    if not listed:
        sys.exit(f"base_check: FAIL no SHA-256 lines in section {args.section} of {args.readme}"
                 + (f" for {args.level}" if args.level else ""))
    if not os.path.isdir(args.folder):
        sys.exit(f"base_check: FAIL no folder {args.folder}")

    present = set()
    for level in sorted(os.listdir(args.folder)):
        if args.level and level != args.level:
            continue
        if os.path.isdir(os.path.join(args.folder, level)):
            present.update(f"{level}/{name}" for name in os.listdir(os.path.join(args.folder, level)))

    differing = []
    print(f"{'file':32s} {'listed bytes':>12s} {'rebuilt bytes':>13s}  result")
    for name in sorted(set(listed) | present):
        path = os.path.join(args.folder, name)
        if name not in listed:
            result = "not in the list"
            size = str(os.path.getsize(path))
        elif name not in present:
            result = "missing"
            size = "-"
        else:
            size = str(os.path.getsize(path))
            result = "identical" if digest(path) == listed[name][0] else "differs"
        if result != "identical":
            differing.append(name)
        listed_size = str(listed[name][1]) if name in listed else "-"
        print(f"{name:32s} {listed_size:>12s} {size:>13s}  {result}")

    if differing:
        print(f"base_check: FAIL {len(differing)} of {len(set(listed) | present)} files differ from {args.section}: "
              + " ".join(differing))
        sys.exit(1)
    print(f"base_check: PASS all {len(listed)} files of {args.section} byte-identical")


if __name__ == "__main__":
    main()

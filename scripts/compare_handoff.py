#!/usr/bin/env python3
"""Compares two hand-off sets by their SHA-256 lists and names the files that are byte-identical."""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fixed_dates

LINE = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)\s*$")
HEADING = re.compile(r"^#{1,6} ")


def listing(path, section):
    """sha256 and size of each file, from a MANIFEST.txt or from one section of a Markdown file."""
    entries = {}
    inside = section is None
    fenced = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("```"):
                    fenced = not fenced
                if section is not None and not fenced and HEADING.match(line):
                    inside = line.lstrip("#").strip() == section
                match = LINE.match(line)
                if inside and match:
                    entries[match.group(3)] = (match.group(1), int(match.group(2)))
    except OSError as error:
        sys.exit(f"compare_handoff: FAIL {error}")
    if not entries:
        where = f" in section {section}" if section else ""
        sys.exit(f"compare_handoff: FAIL no SHA-256 lines{where} of {path}")
    return entries


def fixed_digest(folder, name, expected):
    path = os.path.join(folder, name)
    with open(path, "rb") as handle:
        data = handle.read()
    if hashlib.sha256(data).hexdigest() != expected:
        raise fixed_dates.Malformed(f"{path} is not the file of the list")
    data, _ = fixed_dates.fix_gds(data) if name.endswith(".gds") else fixed_dates.fix_spef(data)
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="MANIFEST.txt of the earlier set, or a Markdown file with --old-section")
    parser.add_argument("new", help="MANIFEST.txt of the later set")
    parser.add_argument("--old-section", help="take the old list from this heading of a Markdown file")
    parser.add_argument("--old-files", help="folder of the old files (default: the old list's folder)")
    parser.add_argument("--new-files", help="folder of the new files (default: the new list's folder)")
    parser.add_argument("--dates", action="store_true",
                        help="compare differing GDS and SPEF files again with their time stamps fixed")
    args = parser.parse_args()

    old = listing(args.old, args.old_section)
    new = listing(args.new, None)
    old_files = args.old_files or os.path.dirname(os.path.abspath(args.old))
    new_files = args.new_files or os.path.dirname(os.path.abspath(args.new))

    counts = {}
    failed = False
    print(f"{'file':32s} {'old bytes':>10s} {'new bytes':>10s}  result")
    for name in sorted(set(old) | set(new)):
        if name not in new:
            result = "only in old"
        elif name not in old:
            result = "only in new"
        elif old[name] == new[name]:
            result = "identical"
        elif args.dates and name.endswith((".gds", ".spef")):
            try:
                same = fixed_digest(old_files, name, old[name][0]) == fixed_digest(new_files, name, new[name][0])
                result = "equal with fixed dates" if same else "differs"
            except (fixed_dates.Malformed, OSError) as error:
                result = f"FAIL {error}"
                failed = True
        else:
            result = "differs"
        counts[result] = counts.get(result, 0) + 1
        sizes = [str(listed[name][1]) if name in listed else "-" for listed in (old, new)]
        print(f"{name:32s} {sizes[0]:>10s} {sizes[1]:>10s}  {result}")

    summary = ", ".join(f"{count} {result}" for result, count in sorted(counts.items()) if not result.startswith("FAIL"))
    print(f"compare_handoff: {summary}")
    if failed:
        sys.exit("compare_handoff: FAIL a GDS or SPEF file could not be compared with fixed dates")


if __name__ == "__main__":
    main()

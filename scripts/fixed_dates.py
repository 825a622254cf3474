#!/usr/bin/env python3
"""Sets the time stamps in GDS and SPEF files to 2000-01-01 00:00:00."""

import argparse
import os
import re
import struct
import sys
import tempfile

# GDS record types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02

# modification and access time, six words each
GDS_DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)
SPEF_DATE = b'*DATE "00:00:00 Saturday January 01, 2000"'
SPEF_DATE_LINE = re.compile(rb"^\*DATE\b[^\r\n]*", re.MULTILINE)


class Malformed(Exception):
    pass


def fix_gds(data):
    """Returns the stream with every BGNLIB and BGNSTR date replaced, and the two counts."""
    data = bytearray(data)
    position = 0
    libraries = structures = 0
    while True:
        if position + 4 > len(data):
            raise Malformed(f"stream ends at byte {len(data)} without ENDLIB")
        length, record, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            raise Malformed(f"record length {length} at byte {position}")
        if position + length > len(data):
            raise Malformed(f"record 0x{record:02x} at byte {position} runs past the end of the stream")
        if position == 0 and record != HEADER:
            raise Malformed("stream does not begin with HEADER")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + len(GDS_DATE) or datatype != INT16:
                raise Malformed(f"date record 0x{record:02x} at byte {position} has length {length}, type 0x{datatype:02x}")
            data[position + 4:position + length] = GDS_DATE
            if record == BGNLIB:
                libraries += 1
            else:
                structures += 1
        position += length
        if record == ENDLIB:
            break

    # Some writers pad the stream to a block size with zero bytes after ENDLIB.
    if any(data[position:]):
        raise Malformed(f"data after ENDLIB at byte {position}")
    if libraries != 1:
        raise Malformed(f"{libraries} BGNLIB records")
    return bytes(data), f"1 library and {structures} structures"


def fix_spef(data):
    fixed, count = SPEF_DATE_LINE.subn(SPEF_DATE, data, count=1)
    if not count:
        raise Malformed("no *DATE line")
    return fixed, "*DATE line"


def fixed(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gds"):
        return fix_gds(data)
    if path.endswith(".spef"):
        return fix_spef(data)
    raise Malformed("neither .gds nor .spef")


def write(path, data):
    folder = os.path.dirname(os.path.abspath(path))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".fixed_dates.")
    try:
        with os.fdopen(handle, "wb") as stream:
            stream.write(data)
        if os.path.exists(path):
            os.chmod(temporary, os.stat(path).st_mode & 0o7777)
        else:
            os.chmod(temporary, 0o644)
        os.replace(temporary, path)
    except BaseException:
        os.remove(temporary)
        raise


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="GDS (.gds) or SPEF (.spef) files, rewritten in place")
    parser.add_argument("--out", help="write the fixed copy of the one input file here and leave the input as it is")
    args = parser.parse_args()
    if args.out and len(args.files) != 1:
        parser.error("--out takes exactly one input file")

    for path in args.files:
        try:
            data, found = fixed(path)
        except (Malformed, OSError) as error:
            sys.exit(f"fixed_dates: FAIL {path}: {error}")
        target = args.out or path
        write(target, data)
        print(f"fixed_dates: {target}, {found} dated 2000-01-01 00:00:00")


if __name__ == "__main__":
    main()

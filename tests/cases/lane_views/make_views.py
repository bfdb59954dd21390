#!/usr/bin/env python3
import argparse
import struct
import sys
from pathlib import Path

BGNLIB, BGNSTR, XY = 0x01, 0x05, 0x10


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            sys.exit(f"make_views: record of length {length} at byte {offset}")
        yield offset, length, kind
        offset += length


# NEW TIME STAMPS
# Every library and structure time is set to 2030-01-02 03:04:05, as a later write would.
def new_stamps(data):
    changed = 0
    stamp = struct.pack(">6H", 2030, 1, 2, 3, 4, 5) * 2
    for offset, length, kind in records(data):
        if kind in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = stamp
            changed += 1
    return changed


# ONE POINT MOVED
# The first point of the first XY record is moved by 10 database units in x.
def moved_point(data):
    for offset, length, kind in records(data):
        if kind == XY:
            x, = struct.unpack_from(">i", data, offset + 4)
            struct.pack_into(">i", data, offset + 4, x + 10)
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Altered copies of a lane GDS for the views comparison.")
    parser.add_argument("change", choices=("stamps", "point"))
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    data = bytearray(Path(args.gds).read_bytes())
    changed = new_stamps(data) if args.change == "stamps" else moved_point(data)
    if changed == 0:
        sys.exit(f"make_views: nothing to change in {args.gds}")
    Path(args.out).write_bytes(data)
    print(f"make_views: {args.change}: {changed} records changed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

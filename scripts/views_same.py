#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS record types whose payload is a modification and an access time, 12 two-byte integers
GDS_STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
GDS_ENDLIB = 0x04
CHUNK = 1 << 20


class CannotRun(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            chunk = stream.read(CHUNK)
            if not chunk:
                return digest.hexdigest()
            digest.update(chunk)


# GDS WITHOUT ITS TIME STAMPS
# Every record is hashed as it stands, but for the time stamps of the library and of each
# structure. A file that does not parse as a stream of records up to ENDLIB cannot be compared.
def gds_digest(path):
    digest = hashlib.sha256()
    data = Path(path).read_bytes()
    offset = 0
    stamps = 0
    while True:
        if offset + 4 > len(data):
            raise CannotRun(f"{path}: the records end at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise CannotRun(f"{path}: record of length {length} at byte {offset}")
        if kind in GDS_STAMPED:
            if length != 28:
                raise CannotRun(f"{path}: {GDS_STAMPED[kind]} of length {length} at byte {offset}")
            digest.update(data[offset:offset + 4])
            stamps += 1
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if kind == GDS_ENDLIB:
            break
    if stamps == 0:
        raise CannotRun(f"{path}: no BGNLIB record")
    # Anything after ENDLIB is padding, which must be zero.
    if data[offset:].strip(b"\0"):
        raise CannotRun(f"{path}: {len(data) - offset} bytes after ENDLIB that are not padding")
    return digest.hexdigest()


def digest(path):
    return gds_digest(path) if path.suffix == ".gds" else file_digest(path)


def main():
    parser = argparse.ArgumentParser(description="Compare two folders of views file by file.")
    parser.add_argument("--start", required=True, help="the views that the build must equal")
    parser.add_argument("--build", required=True, help="the views of this build")
    parser.add_argument("--names", nargs="*", help="the files to compare (default: every file in both folders)")
    parser.add_argument("--label", default="views")
    args = parser.parse_args()

    start, build = Path(args.start), Path(args.build)
    failures = []
    try:
        for folder in (start, build):
            if not folder.is_dir():
                raise CannotRun(f"{folder} is not a folder")
        if args.names:
            names = sorted(set(args.names))
        else:
            start_names = {path.name for path in start.iterdir() if path.is_file()}
            build_names = {path.name for path in build.iterdir() if path.is_file()}
            for name in sorted(start_names - build_names):
                failures.append(f"FAIL {name} is in {start} and not in {build}")
            for name in sorted(build_names - start_names):
                failures.append(f"FAIL {name} is in {build} and not in {start}")
            names = sorted(start_names & build_names)
        if not names:
            raise CannotRun(f"no files to compare in {start} and {build}")

        equal = 0
        for name in names:
            missing = [str(folder / name) for folder in (start, build) if not (folder / name).is_file()]
            if missing:
                failures.append(f"FAIL {name}: {', '.join(missing)} missing")
                continue
            if digest(start / name) == digest(build / name):
                equal += 1
                how = "equal but for the time stamps" if name.endswith(".gds") else "equal"
                print(f"views_same: {name} {how}")
            else:
                failures.append(f"FAIL {name} differs")
    except (CannotRun, OSError) as error:
        print(f"views_same: FAIL {args.label}: {error}")
        return 2

    for line in failures:
        print(f"views_same: {line}")
    if failures:
        print(f"views_same: FAIL {args.label}: {equal} of {len(names)} files equal, {len(failures)} differences")
        return 1
    print(f"views_same: PASS {args.label}: {equal} of {len(names)} files equal to {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

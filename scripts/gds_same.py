#!/usr/bin/env python3
"""Whether two GDS files are the same byte for byte, apart from the dates in their library and structure headers.

Usage: scripts/gds_same.py A.gds B.gds
The merge writes the time of writing into every BGNLIB and BGNSTR record, so a rebuilt layout never equals its
first build as a file. Every other record must match exactly.
"""
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == 0x04:
            break


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        first = list(records(sys.argv[1]))
        second = list(records(sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"GDS FAIL: {error}")
        sys.exit(1)
    masked = 0
    for index, ((offset, kind, record), (_, other_kind, other)) in enumerate(zip(first, second)):
        if kind in DATED and other_kind == kind and len(record) == len(other):
            masked += 1
            continue
        if record != other:
            print(f"GDS FAIL: record {index} (byte {offset}, type 0x{kind:02x}) differs")
            sys.exit(1)
    if len(first) != len(second):
        print(f"GDS FAIL: {len(first)} records against {len(second)}")
        sys.exit(1)
    print(f"GDS SAME: {len(first)} records equal, {masked} header dates left out")


if __name__ == "__main__":
    main()

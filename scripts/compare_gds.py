#!/usr/bin/env python3
"""Hashes GDS files with their date fields left out, so that two streams of one layout compare equal."""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates of the stream, which differ between runs
DATED = (b"\x01\x02", b"\x05\x02")


def layout_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {offset}")
        (length,) = struct.unpack(">H", data[offset:offset + 2])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        kind = data[offset + 2:offset + 4]
        digest.update(data[offset:offset + 4] if kind in DATED else data[offset:offset + length])
        offset += length
        if kind == b"\x04\x00":
            return digest.hexdigest()
    raise SystemExit(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: compare_gds.py FILE.gds ...")
    hashes = [layout_hash(path) for path in sys.argv[1:]]
    for path, value in zip(sys.argv[1:], hashes):
        print(f"{value} {path}")
    return 0 if len(set(hashes)) == 1 else 1


if __name__ == "__main__":
    sys.exit(main())

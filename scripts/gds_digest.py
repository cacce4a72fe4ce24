#!/usr/bin/env python3
# ============================================================================
# gds_digest.py
# SHA-256 of a GDS file's content without its time stamps
# ============================================================================

"""Print a digest of each GDS file that leaves out the dates of its library
and structure records (BGNLIB and BGNSTR), which a writer sets to the time
of writing. Two layouts with the same digest hold the same records in the
same order. Every record is read; a file that ends inside a record, or a
record shorter than its header, fails."""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as source:
        data = source.read()
    offset = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"{path}: {len(data) - offset} bytes left, a record header has 4")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length == 0 and ended:
            # Padding after ENDLIB
            offset = len(data)
            break
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record {records} at byte {offset} has length {length}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            record[4:] = bytes(length - 4)
        sha.update(record)
        records += 1
        ended = kind == ENDLIB
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record at the end")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{value}  {records} records  {path}")
    sys.exit(status)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Digest of a hand-off view

import hashlib
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INTEGER_2 = 0x02
DATE_BYTES = 24
BLOCK_BYTES = 1 << 20
GDS_SUFFIXES = (".gds", ".gds2", ".gdsii")


class ViewError(Exception):
    pass


def gds_digest(path):
    with open(path, "rb") as stream:
        data = memoryview(stream.read())
    digest = hashlib.sha256()
    offset = 0
    hashed = 0
    ended = False

    # Walk the records, hashing each with its dates zeroed
    while offset < len(data) and not ended:
        if offset + 4 > len(data):
            raise ViewError(f"{path}: record header cut off at byte {offset}")
        length, record, data_type = struct.unpack_from(">HBB", data, offset)
        if offset == 0 and record != HEADER:
            raise ViewError(f"{path}: does not begin with a HEADER record, so it is not a GDSII stream")
        if length < 4 or length % 2 or offset + length > len(data):
            raise ViewError(f"{path}: record of {length} bytes at byte {offset} does not fit the stream")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES or data_type != INTEGER_2:
                raise ViewError(f"{path}: record {record:#04x} at byte {offset} is not 12 two-byte dates")
            digest.update(data[hashed:offset + 4])
            digest.update(bytes(DATE_BYTES))
            hashed = offset + length
        ended = record == ENDLIB
        offset += length
    if not ended:
        raise ViewError(f"{path}: no ENDLIB record")

    # Hash the padding after ENDLIB as it stands
    digest.update(data[hashed:])
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(BLOCK_BYTES), b""):
            digest.update(block)
    return digest.hexdigest()


def main(arguments):
    if not arguments:
        print("usage: view_digest.py VIEW...", file=sys.stderr)
        return 2

    # Print one line per view, in the form of sha256sum
    failures = 0
    for path in arguments:
        try:
            if path.lower().endswith(GDS_SUFFIXES):
                value = gds_digest(path)
            else:
                value = file_digest(path)
        except (OSError, ViewError) as error:
            print(f"view_digest: FAIL {error}", file=sys.stderr)
            failures += 1
            continue
        print(f"{value}  {path}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

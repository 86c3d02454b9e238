#!/usr/bin/env python3
"""Sets the modification and access times of a GDS file's library and cells to zero, in place."""

import struct
import sys
from pathlib import Path

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def fail(message):
    print(f"gds_fixed_time: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gds_fixed_time.py FILE.gds")
    path = Path(sys.argv[1])
    if not path.is_file():
        fail(f"cannot read {path}")
    data = bytearray(path.read_bytes())

    # Walk the records and zero the twelve time fields of each BGNLIB and BGNSTR.
    # The writer pads the stream after ENDLIB, so the walk stops there.
    offset = 0
    stamped = 0
    first = True
    while True:
        if offset + 4 > len(data):
            fail(f"{path} ends inside a record at byte {offset}, before ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"{path} has a record of length {length} at byte {offset}")
        if first and kind != HEADER:
            fail(f"{path} does not begin with a HEADER record")
        first = False
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path} has a time record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            stamped += 1
        offset += length
        if kind == ENDLIB:
            break
    if any(data[offset:]):
        fail(f"{path} holds data after ENDLIB")

    path.write_bytes(data)
    print(f"gds_fixed_time: {path}, {stamped} library and cell times set to zero")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a GDS with fixed creation and modification times in its library and structure headers."""

import struct
import sys

# BGNLIB and BGNSTR each carry two times of six 16-bit words (year, month, day, hour, minute, second).
TIMED_RECORDS = (0x0102, 0x0502)
FIXED_TIME = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def main(source, target):
    data = bytearray(open(source, "rb").read())
    position = 0
    changed = 0
    kind = None
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_fixed_times: broken record at byte {position} of {source}")
        if kind in TIMED_RECORDS:
            if length != 4 + len(FIXED_TIME):
                sys.exit(f"gds_fixed_times: header of {length} bytes at byte {position} of {source}")
            data[position + 4:position + length] = FIXED_TIME
            changed += 1
        position += length
        if kind == 0x0400:
            break
    if kind != 0x0400 or changed == 0:
        sys.exit(f"gds_fixed_times: {source} has no ENDLIB record or no headers")
    open(target, "wb").write(data)
    print(f"gds_fixed_times: {changed} headers of {source} set to 1970-01-01 00:00:00")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds_fixed_times.py SOURCE.gds TARGET.gds")
    main(sys.argv[1], sys.argv[2])

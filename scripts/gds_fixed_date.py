#!/usr/bin/env python3
"""Give a GDS file a fixed write date, so that a rebuild of the same layout gives the same file.

The layout tool stamps the library and every structure (records BGNLIB and BGNSTR) with the time it wrote
them; nothing else in the file changes from run to run. Each stamp is rewritten to 2000-01-01 00:00:00 in
place. Usage: gds_fixed_date.py FILE.gds. Exits 1 on a file that does not parse as a GDS stream or has no
BGNLIB record.
"""
import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix(data: bytearray) -> int:
    pos, stamps, ended, types = 0, 0, False, []
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"record header cut short at byte {pos}")
        length, rtype = struct.unpack_from(">HB", data, pos)
        if length < 4 or pos + length > len(data):
            raise ValueError(f"bad record length {length} at byte {pos}")
        types.append(rtype)
        if rtype in (BGNLIB, BGNSTR):
            if length != 4 + 24:
                raise ValueError(f"date record of {length} bytes at byte {pos}")
            data[pos + 4:pos + 28] = FIXED
            stamps += 1
        pos += length
        if rtype == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if any(data[pos:]):
        raise ValueError("data after ENDLIB")
    if types[:2] != [HEADER, BGNLIB]:
        raise ValueError("the stream does not open with HEADER and BGNLIB")
    return stamps


def main() -> int:
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    with open(path, "rb") as f:
        data = bytearray(f.read())
    try:
        stamps = fix(data)
    except ValueError as err:
        print(f"{path}: not a GDS stream: {err}", file=sys.stderr)
        return 1
    with open(path, "wb") as f:
        f.write(data)
    print(f"{path}: {stamps} date stamps set to 2000-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main())

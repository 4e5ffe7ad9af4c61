#!/usr/bin/env python3
"""GDS stream dates and record comparison"""

import argparse
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
    0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
    0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
    0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING", 0x1A: "STRANS",
    0x1B: "MAG", 0x1C: "ANGLE", 0x21: "PATHTYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE",
    0x2D: "BOX", 0x2E: "BOXTYPE",
}
DATED = (0x01, 0x05)


def records(data):
    position = 0
    while position + 4 <= len(data):
        size, kind = struct.unpack(">HB", data[position:position + 3])
        if size < 4 or position + size > len(data):
            raise ValueError(f"broken record at byte {position}")
        yield position, kind, data[position:position + size]
        position += size
        if kind == 0x04:
            return
    raise ValueError("no ENDLIB record")


def clear_dates(path):
    data = bytearray(open(path, "rb").read())
    count = 0
    for position, kind, record in records(bytes(data)):
        if kind in DATED:
            data[position + 4:position + len(record)] = bytes(len(record) - 4)
            count += 1
    open(path, "wb").write(data)
    print(f"gds_stream: cleared the dates of {count} records in {path}")


def compare(first, second):
    left = list(records(open(first, "rb").read()))
    right = list(records(open(second, "rb").read()))
    print(f"gds_stream: {len(left)} and {len(right)} records")
    differing = {}
    for (_, kind, a), (_, other, b) in zip(left, right):
        if a != b:
            name = RECORD_NAMES.get(kind, f"0x{kind:02x}")
            if other != kind:
                name += "/" + RECORD_NAMES.get(other, f"0x{other:02x}")
            differing[name] = differing.get(name, 0) + 1
    if len(left) != len(right):
        differing["record count"] = abs(len(left) - len(right))
    if not differing:
        print("gds_stream: PASS, the streams are identical record by record")
        return 0
    for name, count in sorted(differing.items()):
        print(f"gds_stream: {count} {name} records differ")
    dates_only = set(differing) <= {"BGNLIB", "BGNSTR"}
    print("gds_stream: FAIL, the streams differ" + (" in their dates alone" if dates_only else " in shapes or structure"))
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dates = commands.add_parser("clear-dates")
    dates.add_argument("gds")
    pair = commands.add_parser("compare")
    pair.add_argument("first")
    pair.add_argument("second")
    arguments = parser.parse_args()
    if arguments.command == "clear-dates":
        clear_dates(arguments.gds)
        return 0
    return compare(arguments.first, arguments.second)


if __name__ == "__main__":
    sys.exit(main())

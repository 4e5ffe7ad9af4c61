#!/usr/bin/env python3
"""Small GDS streams for the stream comparison"""

import struct
import sys


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def stream(date, corner):
    stamp = struct.pack(">12H", *date, *date)
    box = [0, 0, corner, 0, corner, corner, 0, corner, 0, 0]
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),
        record(0x01, 0x02, stamp),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
        record(0x05, 0x02, stamp),
        record(0x06, 0x06, b"BOX\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 1)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", *box)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


# Write the reference, one with other dates and one with a moved corner
folder = sys.argv[1]
cases = {
    "gds_box.gds": stream((2026, 12, 1, 10, 0, 0), 1000),
    "gds_box_dated.gds": stream((2026, 12, 2, 11, 30, 5), 1000),
    "gds_box_moved.gds": stream((2026, 12, 1, 10, 0, 0), 1004),
}
for name, data in cases.items():
    with open(f"{folder}/{name}", "wb") as handle:
        handle.write(data)
    print(f"gds_cases: wrote {folder}/{name}")

#!/usr/bin/env python3
# Threshold-voltage mix of a placed or routed level

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or gate-level Verilog of one level")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    # read the cell masters
    with open(args.layout) as handle:
        text = handle.read()
    if args.layout.endswith(".def"):
        masters = masters_from_def(text)
    else:
        masters = masters_from_verilog(text)

    # count standard cells by flavour
    counts = {name: 0 for name in FLAVOURS.values()}
    other = 0
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if match is None:
            other += 1
            continue
        if master.startswith(PHYSICAL):
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL no standard cells found in {args.layout}")
        return 1

    # report the shares
    print(f"vt_share: {args.layout}: {total} logic cells, {other} macros or other masters left out")
    for name, count in counts.items():
        print(f"vt_share: {name:5s} {count:7d} {100.0 * count / total:6.2f}%")
    slvt_pct = 100.0 * counts["SLVT"] / total
    print(f"FIGURE slvt_pct {slvt_pct:.2f}")
    if slvt_pct > args.max_slvt_pct:
        print(f"vt_share: FAIL SLVT share {slvt_pct:.2f}% is above {args.max_slvt_pct}%")
        return 1
    print(f"vt_share: PASS SLVT share {slvt_pct:.2f}% is at most {args.max_slvt_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

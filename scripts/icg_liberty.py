#!/usr/bin/env python3
"""Cell library with unconditional clock gate arcs"""

import argparse
import gzip
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a Liberty file, leaving out the when conditions of the clock gates' timing arcs.")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()

    opener = gzip.open if options.source.endswith(".gz") else open
    with opener(options.source, "rt") as handle:
        lines = handle.readlines()

    # The ASAP7 ICG cells give the open gate's CLK to GCLK arc the condition ENA or SE. With either
    # held at 1 by case analysis, the timer passes no rising edge to GCLK and leaves the gated
    # registers untimed, so that arc loses its condition. The closed gate's arc keeps its own.
    depth = 0
    pin_depth = None
    gate_out = False
    timing_depth = None
    dropped = 0
    kept = []
    for line in lines:
        stripped = line.strip()
        if re.match(r"pin\s*\(", stripped):
            pin_depth = depth
            gate_out = False
        if pin_depth is not None and re.match(r"clock_gate_out_pin\s*:\s*true", stripped):
            gate_out = True
        if re.match(r"timing\s*\(\s*\)", stripped):
            timing_depth = depth
        if gate_out and timing_depth is not None and re.match(r"when\s*:.*(?<!!)\bENA\b", stripped):
            dropped += 1
            continue
        kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
            gate_out = False

    with open(options.target, "w") as handle:
        handle.writelines(kept)
    print(f"icg_liberty: {options.target}, {dropped} conditions left out")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Routed-flow figures against the open items

import argparse
import os
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"-?[\d.]+", words[1]):
                figures[words[0]] = float(words[1])
    return figures


def pending_keys(paths):
    keys = set()
    for path in paths:
        if os.path.exists(path):
            with open(path) as handle:
                for line in handle:
                    if line.strip() and not line.startswith("#"):
                        keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--setup", action="append", required=True,
                        help="figures file and key of a slow-corner setup WNS, FILE:KEY, once for each clock")
    parser.add_argument("--hold", action="append", required=True,
                        help="figures file and key of a fast-corner hold WNS, FILE:KEY, once for each clock")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", nargs="+", default=["tb/pending", "signoff/pending"],
                        help="lists of open items, of which the project keeps one")
    args = parser.parse_args()

    # read the figures
    # Each side is judged on its worst figure over every key given, and the key is named.
    results = {}
    worst_keys = {}
    for name, specs in (("setup_wns_ps", args.setup), ("hold_wns_ps", args.hold)):
        for spec in specs:
            path, key = spec.rsplit(":", 1)
            figures = read_figures(path)
            if key not in figures:
                print(f"check_flow: FAIL {key} is missing from {path}")
                return 1
            print(f"check_flow: {key} {figures[key]:g} from {path}")
            if name not in results or figures[key] < results[name]:
                results[name] = figures[key]
                worst_keys[name] = key
    if not os.path.exists(args.drc):
        print(f"check_flow: FAIL the router's report {args.drc} is missing")
        return 1
    with open(args.drc) as handle:
        results["router_violations"] = sum(1 for line in handle if line.startswith("violation type"))

    # judge them against the open items
    pending = pending_keys(args.pending)
    status = 0
    for name, value in results.items():
        print(f"FIGURE flow_{args.level}_{name} {value:g}")
        bad = value > 0 if name == "router_violations" else value < 0
        key = f"flow_{args.level}_{name}"
        if bad and key in pending:
            print(f"check_flow: open {name} {value:g}, listed as {key}")
        elif bad:
            source = f" at {worst_keys[name]}" if name in worst_keys else ""
            print(f"check_flow: FAIL {name} {value:g}{source} on {args.level}, not listed as {key}")
            status = 1
    if status == 0:
        print(f"check_flow: PASS {args.level}")
    return status


if __name__ == "__main__":
    sys.exit(main())

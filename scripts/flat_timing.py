#!/usr/bin/env python3
# Flat timing of the top in every mode and corner

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def run_session(command, environment, log_path):
    """Run one timing session, its output kept in a log, and return its exit status."""
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(command) + [os.path.join(HERE, "flat_timing.tcl")],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT)
    return status, time.time() - started


def read_figures(path):
    figures = {}
    if not os.path.isfile(path):
        return figures
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                figures[words[0]] = [float(word) for word in words[1:]]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="timing tool and its options")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY FILES")
    parser.add_argument("--top", default="attn_top")
    parser.add_argument("--tile", default="attn_tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-spef-kind", choices=("estimated", "extracted"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="tile SPEF, with {corner} for the corner's name")
    parser.add_argument("--tile-clock", default="clk")
    parser.add_argument("--slice-pattern", default="u_beat_dist.slice[%d].*")
    parser.add_argument("--result-pattern", default="result_*")
    parser.add_argument("--capture-prefix", default="u_drain.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    corners = [spec.split("=", 1) for spec in args.corner]
    modes = [spec.split("=", 1) for spec in args.mode]
    base = dict(os.environ, FLAT_TOP=args.top, FLAT_TILE=args.tile, FLAT_TILE_CLOCK=args.tile_clock,
                FLAT_SLICE_PATTERN=args.slice_pattern, FLAT_RESULT_PATTERN=args.result_pattern,
                FLAT_CAPTURE_PREFIX=args.capture_prefix, FLAT_TILE_NETLIST=args.tile_netlist)

    top_netlist, top_spef, kind = args.top_netlist, args.top_spef, args.top_spef_kind
    if not os.path.isfile(top_netlist):
        print(f"flat_timing: FAIL top netlist {top_netlist} is missing")
        return 1
    with open(top_netlist) as handle:
        tree_built = re.search(r"^\s*\S+\s+clkbuf_\S+\s*\(", handle.read(), re.M) is not None
    print(f"flat_timing: top netlist {top_netlist}, top parasitics {kind}, "
          f"top clock tree {'built' if tree_built else 'not built'}", flush=True)

    # Time each mode at each corner, one corner a session
    results = {}
    failures = []
    for mode, sdc in modes:
        for corner, libraries in corners:
            name = f"{mode}_{corner}"
            figures_path = os.path.join(args.out, f"{name}.figures")
            if os.path.exists(figures_path):
                os.remove(figures_path)
            environment = dict(base, FLAT_LIBS=libraries, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_SDC=sdc,
                               FLAT_TOP_NETLIST=top_netlist, FLAT_TOP_SPEF=top_spef, FLAT_TOP_SPEF_KIND=kind,
                               FLAT_TILE_SPEF=args.tile_spef.format(corner=corner),
                               FLAT_TOP_TREE="1" if tree_built else "0", FLAT_FIGURES=figures_path)
            log_path = os.path.join(args.out, f"{name}.log")
            print(f"flat_timing: {name} running", flush=True)
            status, seconds = run_session(args.command, environment, log_path)
            figures = read_figures(figures_path)
            with open(log_path) as handle:
                log = handle.read()
            for line in re.findall(r"^flat_timing: (?:FAIL|top).*$", log, re.M):
                print(f"flat_timing: {name}: {line[len('flat_timing: '):]}")
            if status != 0 or "setup_wns_ps" not in figures or "hold_wns_ps" not in figures:
                failures.append(f"{name}: the session ended with status {status} and no figures, see {log_path}")
                continue
            results[name] = figures
            print(f"flat_timing: {name} done in {seconds:.0f} s", flush=True)
            negative = [side for side in ("setup", "hold") if figures[f"{side}_wns_ps"][0] < 0]
            for side in negative:
                failures.append(f"{name}: {side} WNS {figures[side + '_wns_ps'][0]:.1f} ps")
            if negative:
                paths = re.findall(r"^(\S+).*\s(-[0-9.]+) \(VIOLATED\)$", log, re.M)
                for endpoint, slack in paths[:8]:
                    print(f"flat_timing: {name}: {slack} ps at {endpoint}")

    # Print the table
    print(f"flat_timing: {'run':<12} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}")
    for name, figures in results.items():
        print(f"flat_timing: {name:<12} {figures['setup_wns_ps'][0]:>10.1f} {figures['setup_tns_ps'][0]:>11.1f} "
              f"{figures['hold_wns_ps'][0]:>10.1f} {figures['hold_tns_ps'][0]:>11.1f}")
    for name, figures in results.items():
        for key in sorted(figures):
            if key.startswith("skew_"):
                low, high, count = figures[key]
                print(f"flat_timing: {name} {key[5:-3]}: {low:.1f} to {high:.1f} ps over {count:.0f} paths")
    if kind == "estimated":
        print("flat_timing: note: top parasitics are estimated from placement, tile parasitics are extracted")
    if not tree_built:
        print("flat_timing: note: the top has no clock tree, so spine registers are timed with ideal clocks "
              "and skew is each tile's insertion delay")
    for failure in failures:
        print(f"flat_timing: {failure}")
    print("flat_timing: FAIL" if failures else "flat_timing: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

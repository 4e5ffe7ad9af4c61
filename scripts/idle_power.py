#!/usr/bin/env python3
# Idle power ratio of the whole core

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from netlist import Netlist, read_lef_pins  # noqa: E402

SAIF_TOKEN = re.compile(r'"[^"]*"|\(|\)|(?:\\.|[^\s()\\])+')
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)", re.M)


class PowerError(Exception):
    pass


def simulate(command, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        return status, handle.read(), time.time() - started


def read_saif(path):
    """Return the duration and {scope path: {net: (T0, T1, TX, TC)}} of a net-level SAIF file."""
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    duration = None
    nets = {}
    scope = []
    kinds = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            kind = tokens[position + 1]
            if kind == "INSTANCE":
                scope.append(unescape(tokens[position + 2]))
                kinds.append(kind)
                position += 3
                continue
            if kind == "DURATION":
                duration = float(tokens[position + 2])
                position = tokens.index(")", position) + 1
                continue
            if kinds and kinds[-1] == "NET" and kind not in ("T0", "T1", "TX", "TC"):
                values = {}
                position += 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                nets.setdefault(tuple(scope), {})[unescape(kind)] = tuple(
                    values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                position += 1
                continue
            kinds.append(kind)
            position += 2
            continue
        if token == ")":
            if kinds and kinds.pop() == "INSTANCE":
                scope.pop()
        position += 1
    if duration is None:
        raise PowerError(f"{path} has no DURATION")
    return duration, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def driver_pins(design, directions, blocks):
    """Return {net: (instance, pin)} for nets driven by a cell or macro output of the design."""
    drivers = {}
    for name, (master, pins) in design.instances.items():
        if master in blocks:
            continue
        outputs = directions.get(master)
        if outputs is None:
            continue
        for pin, nets in pins.items():
            if outputs.get(pin) != "OUTPUT":
                continue
            if len(nets) == 1:
                drivers[nets[0]] = (name, pin)
            else:
                for bit, net in enumerate(reversed(nets)):
                    drivers[net] = (name, f"{pin}[{bit}]")
    return drivers


def write_pin_saif(path, duration, nets, top_scope, levels):
    """Give each net's activity to the output pin that drives it, which read_saif can find."""
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', '(DIVIDER / )',
             '(TIMESCALE 1 ps)', f'(DURATION {duration:.0f})']
    for name in top_scope:
        lines.append(f"(INSTANCE {escape(name)}")
    placed = 0
    missing = 0
    for scope, (design, drivers, inputs) in levels.items():
        activity = nets.get(tuple(top_scope) + scope, {})
        if not activity:
            raise PowerError(f"the activity has no scope {'/'.join(tuple(top_scope) + scope)}")
        for part in scope:
            lines.append(f"(INSTANCE {escape(part)}")
        by_instance = {}
        port_lines = []
        for net, values in activity.items():
            if net in drivers:
                instance, pin = drivers[net]
                by_instance.setdefault(instance, []).append((pin, values))
            elif net in inputs:
                if not scope:
                    port_lines.append((net, values))
            else:
                continue
        if port_lines:
            lines.append("(NET")
            lines.extend(f"({escape(net)} (T0 {v[0]}) (T1 {v[1]}) (TX {v[2]}) (TC {v[3]}))" for net, v in port_lines)
            lines.append(")")
        for instance, pins in by_instance.items():
            lines.append(f"(INSTANCE {escape(instance)}")
            lines.append("(NET")
            lines.extend(f"({escape(pin)} (T0 {v[0]}) (T1 {v[1]}) (TX {v[2]}) (TC {v[3]}))" for pin, v in pins)
            lines.append(")")
            lines.append(")")
            placed += len(pins)
        missing += sum(1 for net in drivers if net not in activity)
        lines.extend(")" for _ in scope)
    lines.extend(")" for _ in top_scope)
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return placed, missing


def input_nets(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    end = text.find("endmodule", start.end())
    names = set()
    for match in re.finditer(r"^\s*input\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[start.end():end], re.M):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(1)), int(match.group(2))
                names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                names.add(name)
    return names


def standard_cell_power(path):
    """Return standard-cell and macro power in watts from a power report by group."""
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[words[0]] = float(words[4])
    if "Total" not in groups or "Macro" not in groups:
        raise PowerError(f"no power by group in {path}")
    macro = groups["Macro"] + groups.get("Pad", 0.0)
    return groups["Total"] - macro, macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command with the bench and netlists")
    parser.add_argument("--activity-options", required=True,
                        help="simulator options for a window, with {saif}, {start_ps} and {end_ps}")
    parser.add_argument("--power", required=True, help="power tool and its options")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="attn_top")
    parser.add_argument("--tile", default="attn_tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-spef-kind", default="estimated")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", default="attn_top_tb/dut")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--max-busy-mw", type=float, help="bound on the busy window's standard-cell power")
    parser.add_argument("--windows", help="file naming the figures that open and close each window")
    parser.add_argument("--reuse-activity", action="store_true", help="keep activity already recorded for a window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for path, what in ((args.top_netlist, "top netlist"), (args.tile_netlist, "tile netlist"),
                       (args.top_spef, "top SPEF"), (args.tile_spef, "tile SPEF"), (args.sdc, "constraints")):
        if not os.path.isfile(path):
            raise PowerError(f"{what} {path} is missing")

    # Run the workload once for its windows
    print("idle_power: simulating the workload on the netlists", flush=True)
    status, log, seconds = simulate(args.simulate, os.path.join(args.out, "workload.log"))
    figures = {name: float(value) for name, value in FIGURE.findall(log)}
    if status != 0 or "BENCH PASS" not in log:
        raise PowerError(f"the workload run on the netlists did not pass (status {status}), see {args.out}/workload.log")
    bounds = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
    if args.windows:
        with open(args.windows) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] in bounds:
                    bounds[words[0]] = (words[1], words[2])
        print(f"idle_power: windows from {args.windows}: {bounds}")
    windows = {window: (figures.get(start), figures.get(end)) for window, (start, end) in bounds.items()}
    if None in windows["busy"] + windows["idle"]:
        raise PowerError("the workload run printed no window figures")
    print(f"idle_power: workload passed in {seconds:.0f} s, busy {windows['busy'][0]:.1f} to {windows['busy'][1]:.1f} ns, "
          f"idle {windows['idle'][0]:.1f} to {windows['idle'][1]:.1f} ns", flush=True)

    # Record each window's activity, both runs at once
    runs = {}
    recorded = {}
    source = "".join(f"{os.path.abspath(path)} {os.path.getsize(path)} {os.path.getmtime(path)}\n"
                     for path in (args.top_netlist, args.tile_netlist))
    for window, (start, end) in windows.items():
        saif = os.path.join(args.out, f"activity_{round(start * 1000)}_{round(end * 1000)}.saif")
        if args.reuse_activity and os.path.isfile(saif) and os.path.isfile(saif + ".source"):
            with open(saif + ".source") as handle:
                if handle.read() == source:
                    print(f"idle_power: reusing the {window} activity in {saif}")
                    recorded[window] = saif
                    continue
        for path in (saif, saif + ".source"):
            if os.path.exists(path):
                os.remove(path)
        options = args.activity_options.format(saif=saif, start_ps=round(start * 1000), end_ps=round(end * 1000))
        log_path = os.path.join(args.out, f"{window}.log")
        handle = open(log_path, "w")
        runs[window] = (subprocess.Popen(shlex.split(args.simulate + " " + options), stdout=handle,
                                         stderr=subprocess.STDOUT), handle, saif, log_path, time.time())
        print(f"idle_power: recording the {window} window", flush=True)
    activities = {}
    for window, saif in recorded.items():
        activities[window] = read_saif(saif)
    for window, (process, handle, saif, log_path, started) in runs.items():
        status = process.wait()
        handle.close()
        with open(log_path) as log_handle:
            errors = [line for line in log_handle if line.startswith("ERROR") or "BENCH FAIL" in line]
        # The simulator exits 1 when its time limit ends the run, so the file and its length decide.
        if errors or not os.path.isfile(saif):
            raise PowerError(f"the {window} run failed (status {status}), see {log_path}")
        duration, nets = read_saif(saif)
        start, end = windows[window]
        if abs(duration - (end - start) * 1000) > 1000:
            raise PowerError(f"the {window} activity covers {duration:.0f} ps, not the window's {(end - start) * 1000:.0f}")
        activities[window] = (duration, nets)
        with open(saif + ".source", "w") as source_handle:
            source_handle.write(source)
        print(f"idle_power: {window} window recorded in {time.time() - started:.0f} s, {duration / 1000:.1f} ns", flush=True)

    # Move the activity from nets onto their driving pins
    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_lef_pins(lef_files)
    top = Netlist(args.top_netlist, args.top)
    tile = Netlist(args.tile_netlist, args.tile)
    tiles = [name for name, (master, _) in top.instances.items() if master == args.tile]
    levels = {(): (top, driver_pins(top, directions, {args.tile}), input_nets(args.top_netlist, args.top))}
    tile_drivers = driver_pins(tile, directions, set())
    for name in tiles:
        levels[(name,)] = (tile, tile_drivers, set())
    scope = args.scope.split("/")
    reports = {}
    for window, (duration, nets) in activities.items():
        pin_saif = os.path.join(args.out, f"{window}.pins.saif")
        placed, missing = write_pin_saif(pin_saif, duration, nets, scope, levels)
        print(f"idle_power: {window}: {placed} driver pins annotated, {missing} driven nets without activity")
        if missing > 0.02 * placed:
            raise PowerError(f"{window}: {missing} driven nets have no activity")

        # Compute the window's power at the typical corner
        report = os.path.join(args.out, f"{window}.power.rpt")
        if os.path.exists(report):
            os.remove(report)
        with open(args.top_netlist) as handle:
            tree_built = re.search(r"^\s*\S+\s+clkbuf_\S+\s*\(", handle.read(), re.M) is not None
        environment = dict(os.environ, POWER_LIBS=args.libs, POWER_TOP=args.top, POWER_TILE=args.tile,
                           POWER_TOP_NETLIST=args.top_netlist, POWER_TILE_NETLIST=args.tile_netlist,
                           POWER_TOP_SPEF=args.top_spef, POWER_TILE_SPEF=args.tile_spef, POWER_SDC=args.sdc,
                           POWER_SAIF=pin_saif, POWER_SCOPE=args.scope, POWER_REPORT=report,
                           POWER_TOP_TREE="1" if tree_built else "0")
        log_path = os.path.join(args.out, f"{window}.power.log")
        with open(log_path, "w") as log:
            status = subprocess.call(shlex.split(args.power) + [os.path.join(HERE, "idle_power.tcl")],
                                     env=environment, stdout=log, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.isfile(report):
            raise PowerError(f"the {window} power run failed (status {status}), see {log_path}")
        with open(log_path) as handle:
            text = handle.read()
        annotated = re.search(r"^saif\s+(\d+)", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if annotated is None or unannotated is None:
            raise PowerError(f"{window}: no annotation counts in {log_path}")
        print(f"idle_power: {window}: {annotated.group(1)} pins annotated from the activity, "
              f"{unannotated.group(1)} propagated from them")
        reports[window] = standard_cell_power(report)

    # Compare the windows
    busy, busy_macro = reports["busy"]
    idle, idle_macro = reports["idle"]
    if busy <= 0:
        raise PowerError("busy power is not positive")
    ratio = 100.0 * idle / busy
    print(f"idle_power: SRAM macros, not counted: busy {busy_macro * 1000:.3f} mW, idle {idle_macro * 1000:.3f} mW")
    print(f"FIGURE idle_power_mw {idle * 1000:.3f}")
    print(f"FIGURE busy_power_mw {busy * 1000:.3f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    notes = ["activity comes from a zero-delay simulation, so glitches are not counted"]
    if args.top_spef_kind == "estimated":
        notes.append("top parasitics estimated from placement")
    if not tree_built:
        notes.append("the top has no clock tree yet, so the power of its tree is in neither window, "
                     "which counts most in the idle one, and clock slews are ideal")
    for note in notes:
        print(f"idle_power: estimate: {note}")
    status = 0
    if ratio > args.limit_pct:
        print(f"idle_power: FAIL idle power is {ratio:.2f}% of busy power, above {args.limit_pct:.0f}%")
        status = 1
    else:
        print(f"idle_power: PASS idle power is {ratio:.2f}% of busy power, within {args.limit_pct:.0f}%")
    if args.max_busy_mw is not None:
        if busy * 1000 > args.max_busy_mw:
            print(f"idle_power: FAIL busy power is {busy * 1000:.1f} mW, above {args.max_busy_mw:g} mW")
            status = 1
        else:
            print(f"idle_power: PASS busy power is {busy * 1000:.1f} mW, within {args.max_busy_mw:g} mW")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, OSError, ValueError, KeyError) as error:
        print(f"idle_power: FAIL {error}")
        sys.exit(1)

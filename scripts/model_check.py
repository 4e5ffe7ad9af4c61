#!/usr/bin/env python3
# Timing model check of the top

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Data ports are timed with both clocks at a fixed edge, so that each is judged on its own pin.
GROUPS = (
    ("stream", r"[sm]_axis_\w+(\[\d+\])?"),
    ("reset", r"rst_n"),
    ("scan", r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
    ("AHB", r"ahb_\w+(\[\d+\])?|hresetn"),
)

# Each clock port is judged by how far the model and the layout drift apart at every port when
# that clock alone is driven as sign-off drives it.
CLOCKS = ("clk", "hclk")
SETTINGS = ("",) + CLOCKS
ROWS = [group for group, _ in GROUPS] + list(CLOCKS)
CHECKS = (("setup", "setup"), ("hold", "hold"), ("max", "output max"), ("min", "output min"))
MODES = ("func", "free")


def write_wrapper(netlist, design, path):
    """Write a netlist that holds one instance of the design's model, with the design's ports."""
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^\s*(?:wire|\S+\s+\S+\s*\()" % re.escape(design),
                       text, re.S | re.M)
    if not header:
        return 0
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\s*(?:\[\d+:\d+\])?)\s*(\S+);", header.group(2), re.M)
    lines = [f"module {design}_wrapper ({', '.join(ports)});"]
    lines += [f"  {kind} {name};" for kind, name in declarations]
    lines.append(f"  {design} u_model ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports)


def read_slacks(path):
    slacks = {}
    if not os.path.isfile(path):
        return slacks
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4:
                mode, port, check, slack = words
                slacks[(mode, port, check)] = None if slack == "none" else float(slack)
    return slacks


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def differences(model, layout):
    """Return the model's slack minus the layout's at each timed key, the keys untimed on both
    sides, and the problems found."""
    result = {}
    untimed = set()
    problems = []
    for key in sorted(set(model) | set(layout)):
        mode, port, check = key
        if key not in model or key not in layout:
            problems.append((port, f"{mode} {port} {check}: timed in one session only"))
        elif model[key] is None and layout[key] is None:
            untimed.add(key)
        elif model[key] is None or layout[key] is None:
            side = "model" if model[key] is None else "layout"
            problems.append((port, f"{mode} {port} {check}: no path in the {side}"))
        else:
            result[key] = model[key] - layout[key]
    return result, untimed, problems


def keep_worst(rows, row, figure, port):
    current = rows.get(row)
    if current is None or abs(figure) > abs(current[0]):
        rows[row] = (figure, port)


def judge(slacks):
    """Return the worst figure of each group, mode and check, the untimed ports of each group and
    mode, and the problems of each group."""
    rows = {}
    untimed = {}
    problems = {group: [] for group, _ in GROUPS}
    problems.update({clock: [] for clock in CLOCKS})

    # Data ports with both clocks at a fixed edge
    base, base_untimed, base_problems = differences(*slacks[""])
    for port, problem in base_problems:
        problems.setdefault(group_of(port) or "ungrouped", []).append(problem)
    for mode, port, check in sorted(set(base) | base_untimed):
        group = group_of(port)
        if group is not None:
            rows.setdefault((group, mode, check), None)
    for (mode, port, check), figure in base.items():
        group = group_of(port)
        if group is not None:
            keep_worst(rows, (group, mode, check), figure, port)
    for mode, port, _ in base_untimed:
        if group_of(port) is not None:
            untimed.setdefault((group_of(port), mode), set()).add(port)

    # Change at every port when one clock is driven
    changes = {}
    for clock in CLOCKS:
        driven, _, driven_problems = differences(*slacks[clock])
        problems[clock] += [problem for _, problem in driven_problems]
        for key in sorted(set(base) ^ set(driven)):
            setting = "at a fixed edge" if key in base else f"with {clock} driven"
            problems[clock].append(f"{' '.join(key)}: timed only {setting}")
        for mode, port, check in sorted(set(base) & set(driven)):
            change = driven[(mode, port, check)] - base[(mode, port, check)]
            changes[(clock, mode, port, check)] = change
            keep_worst(rows, (clock, mode, check), change, port)

    for group in ROWS:
        if not any(row[0] == group for row in rows):
            problems[group].append("the group matched no port")
    for (group, mode, check), figure in rows.items():
        if figure is None:
            problems[group].append(f"{mode} {check}: figure missing, no port timed on both sides")
    return rows, untimed, problems, base, changes


def verdicts(corner, rows, problems, bound):
    """Return one verdict line per group, and the groups beyond the bound."""
    lines = []
    beyond = []
    for group in ROWS:
        worst = None
        for mode in MODES:
            for check, title in CHECKS:
                figure = rows.get((group, mode, check))
                if figure is not None and (worst is None or abs(figure[0]) > abs(worst[0])):
                    worst = (figure[0], title, figure[1], mode)
        if worst is None:
            lines.append(f"{corner:<8} {group:<7} FAIL  no figure")
            continue
        figure, check, port, mode = worst
        failed = abs(figure) > bound or bool(problems[group])
        lines.append(f"{corner:<8} {group:<7} {'FAIL' if failed else 'PASS'}  {figure:+6.1f} ps  "
                     f"{check} at {port}, {mode}")
        if abs(figure) > bound:
            beyond.append(f"{corner} {group}: {figure:+.1f} ps {check} at {port}, {mode}, beyond {bound:g} ps")
    return lines, beyond


def table(corner, rows, untimed):
    width = 26
    lines = [f"corner {corner}: model slack minus layout slack in ps, largest at each check; for clk and hclk,",
             "the largest change of that difference at any port when that clock alone is driven by BUFx4",
             f"{'group':<8} {'mode':<5} " + " ".join(f"{title:<{width}}" for _, title in CHECKS) + " untimed"]
    for group in ROWS:
        for mode in MODES:
            cells = []
            for check, _ in CHECKS:
                if (group, mode, check) not in rows:
                    cells.append("--")
                elif rows[(group, mode, check)] is None:
                    cells.append("missing")
                else:
                    figure, port = rows[(group, mode, check)]
                    cells.append(f"{figure:+.1f} {port}")
            count = "--" if group in CLOCKS else len(untimed.get((group, mode), ()))
            lines.append(f"{group:<8} {mode:<5} " + " ".join(f"{cell:<{width}}" for cell in cells) + f" {count}")
    return lines


def run_sessions(tasks, command, jobs):
    """Run the timing sessions, at most jobs at a time, and return the exit status of each."""
    waiting = list(tasks)
    running = {}
    status = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            name, environment, log_path = waiting.pop(0)
            log = open(log_path, "w")
            process = subprocess.Popen(shlex.split(command) + [os.path.join(HERE, "model_check.tcl")],
                                       env=dict(os.environ, **environment), stdout=log, stderr=subprocess.STDOUT)
            running[name] = (process, log, time.time())
        for name, (process, log, started) in list(running.items()):
            if process.poll() is not None:
                log.close()
                status[name] = process.returncode
                del running[name]
                print(f"model_check: {name} done in {time.time() - started:.0f} s, status {process.returncode}",
                      flush=True)
        time.sleep(0.2)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="timing tool and its options")
    parser.add_argument("--corner", action="append", required=True, help="NAME=CELL LIBERTY FILES")
    parser.add_argument("--design", default="attn_top")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--spef", required=True, help="the layout's SPEF, with {corner} for the corner's name")
    parser.add_argument("--model", required=True, help="the design's timing model, with {corner}")
    parser.add_argument("--reference-model", help="a model, with {corner}, timed in place of the layout")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty file, with {corner}")
    parser.add_argument("--bound", type=float, default=1.0, help="largest difference allowed, in ps")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at a time, one thread each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Wrap the model in the layout's ports
    wrapper = os.path.join(args.out, f"{args.design}_wrapper.v")
    if not os.path.isfile(args.netlist):
        print(f"model_check: FAIL netlist {args.netlist} is missing")
        return 1
    count = write_wrapper(args.netlist, args.design, wrapper)
    if not count:
        print(f"model_check: FAIL no module {args.design} in {args.netlist}")
        return 1
    print(f"model_check: wrapper with {count} ports written to {wrapper}", flush=True)

    # List the sessions: each corner times the model and the layout with both clocks at a fixed
    # edge, then with each clock driven in turn
    corners = []
    tasks = []
    for spec in args.corner:
        corner, cells = spec.split("=", 1)
        corners.append(corner)
        model = dict(MODEL_CHECK_LIBS=f"{cells} {args.model.format(corner=corner)}",
                     MODEL_CHECK_NETLIST=wrapper, MODEL_CHECK_DESIGN=f"{args.design}_wrapper")
        if args.reference_model:
            reference = dict(MODEL_CHECK_SIDE="reference",
                             MODEL_CHECK_LIBS=f"{cells} {args.reference_model.format(corner=corner)}",
                             MODEL_CHECK_NETLIST=wrapper, MODEL_CHECK_DESIGN=f"{args.design}_wrapper")
        else:
            macro_libs = " ".join(lib.format(corner=corner) for lib in args.macro_lib)
            reference = dict(MODEL_CHECK_SIDE="layout", MODEL_CHECK_LIBS=f"{cells} {macro_libs}",
                             MODEL_CHECK_NETLIST=args.netlist, MODEL_CHECK_DESIGN=args.design,
                             MODEL_CHECK_SPEF=args.spef.format(corner=corner))
        for setting in SETTINGS:
            for side, settings in (("model", dict(model, MODEL_CHECK_SIDE="model")), ("layout", reference)):
                name = f"{corner}_{setting or 'fixed'}_{side}"
                slacks = os.path.join(args.out, f"{name}.slacks")
                if os.path.exists(slacks):
                    os.remove(slacks)
                environment = dict(settings, MODEL_CHECK_CORNER=corner, MODEL_CHECK_DRIVEN_CLOCK=setting,
                                   MODEL_CHECK_FIGURES=slacks)
                tasks.append((name, environment, os.path.join(args.out, f"{name}.log")))
    print(f"model_check: {len(tasks)} sessions, {args.jobs} at a time; the layout side is "
          f"{'the model ' + args.reference_model if args.reference_model else 'the extracted layout'}", flush=True)
    status = run_sessions(tasks, args.command, args.jobs)

    report = []
    failures = []
    exceeded = []
    quoted = []
    for corner in corners:
        # Read each session's slacks
        slacks = {}
        broken = []
        for setting in SETTINGS:
            pair = []
            for side in ("model", "layout"):
                name = f"{corner}_{setting or 'fixed'}_{side}"
                figures = read_slacks(os.path.join(args.out, f"{name}.slacks"))
                if status[name] != 0 or not figures:
                    log = os.path.join(args.out, f"{name}.log")
                    with open(log) as handle:
                        reason = re.findall(r"^model_check: FAIL.*$", handle.read(), re.M)
                    broken.append(f"{corner}: session {name} ended with status {status[name]}"
                                  f"{': ' + reason[0][len('model_check: '):] if reason else ''}, see {log}")
                pair.append(figures)
            slacks[setting] = tuple(pair)
        if broken:
            failures += broken
            quoted += [f"{corner:<8} {group:<7} FAIL  a session failed" for group in ROWS]
            continue

        # Compare every port and check
        rows, untimed, problems, base, changes = judge(slacks)
        for group, texts in problems.items():
            failures += [f"{corner} {group}: {text}" for text in texts]
        with open(os.path.join(args.out, f"{corner}_ports.txt"), "w") as handle:
            handle.write("mode port check model_ps layout_ps difference_ps\n")
            model, layout = slacks[""]
            for key in sorted(model):
                difference = f"{base[key]:+.2f}" if key in base else "--"
                handle.write(f"{' '.join(key)} {model[key]} {layout.get(key)} {difference}\n")
        with open(os.path.join(args.out, f"{corner}_clock_ports.txt"), "w") as handle:
            handle.write("clock mode port check change_ps\n")
            for key in sorted(changes):
                handle.write(f"{' '.join(key)} {changes[key]:+.2f}\n")
        lines = table(corner, rows, untimed)
        for mode in MODES:
            names = sorted(set().union(*[ports for (_, each), ports in untimed.items() if each == mode]))
            if names:
                lines.append(f"untimed on both sides, {mode}: {' '.join(names)}")
        report += lines + [""]
        for line in lines:
            print(f"model_check: {line}")
        corner_verdicts, beyond = verdicts(corner, rows, problems, args.bound)
        quoted += corner_verdicts
        exceeded += beyond

    # Write one verdict line per corner and group, then the overall verdict
    with open(os.path.join(args.out, "model_check.rpt"), "w") as handle:
        handle.write("\n".join(report + [f"verdict {line}" for line in quoted] +
                               [f"FAIL {failure}" for failure in failures + exceeded]) + "\n")
    for line in quoted:
        print(f"model_check: verdict {line}")
    for failure in failures:
        print(f"model_check: FAIL {failure}")
    failed = failures or exceeded
    print(f"model_check: {'FAIL' if failed else 'PASS'}, bound {args.bound:g} ps, "
          f"report in {os.path.join(args.out, 'model_check.rpt')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

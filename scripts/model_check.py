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

GROUPS = (
    ("stream", r"[sm]_axis_\w+(\[\d+\])?"),
    ("AHB", r"ahb_\w+(\[\d+\])?|hresetn"),
    ("scan", r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
    ("reset", r"rst_n"),
)
CHECKS = (("setup", "setup"), ("hold", "hold"), ("max", "output max"), ("min", "output min"))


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


def compare(model, layout, modes, bound):
    """Return the worst difference per mode, group and check, and the problems found."""
    problems = []
    worst = {}
    untimed = {}
    keys = sorted(set(model) | set(layout))
    for key in keys:
        mode, port, check = key
        group = group_of(port)
        if group is None:
            continue
        worst.setdefault((mode, group, check), None)
        if key not in model or key not in layout:
            problems.append(f"{mode} {port} {check}: timed in one session only")
            continue
        if model[key] is None and layout[key] is None:
            untimed.setdefault((mode, group), set()).add(port)
            continue
        if model[key] is None or layout[key] is None:
            side = "model" if model[key] is None else "layout"
            problems.append(f"{mode} {port} {check}: no path in the {side}")
            continue
        difference = model[key] - layout[key]
        current = worst[(mode, group, check)]
        if current is None or abs(difference) > abs(current[0]):
            worst[(mode, group, check)] = (difference, port)
    for mode in modes:
        for group, _ in GROUPS:
            checks = [check for check, _ in CHECKS if (mode, group, check) in worst]
            if not checks:
                problems.append(f"{mode} {group}: the group matched no port")
                continue
            for check in checks:
                figure = worst[(mode, group, check)]
                if figure is None:
                    problems.append(f"{mode} {group} {check}: figure missing, no port timed on both sides")
                elif abs(figure[0]) > bound:
                    problems.append(f"{mode} {group} {check} {figure[0]:+.1f} ps at {figure[1]}, "
                                    f"beyond {bound:g} ps")
    return worst, untimed, problems


def table(corner, worst, untimed, modes):
    width = 26
    lines = [f"corner {corner}: model slack minus layout slack in ps, largest at each check",
             f"{'group':<8} {'mode':<5} " + " ".join(f"{title:<{width}}" for _, title in CHECKS) + " untimed"]
    for group, _ in GROUPS:
        for mode in modes:
            cells = []
            for check, _ in CHECKS:
                if (mode, group, check) not in worst:
                    cells.append("--")
                elif worst[(mode, group, check)] is None:
                    cells.append("missing")
                else:
                    difference, port = worst[(mode, group, check)]
                    cells.append(f"{difference:+.1f} {port}")
            count = len(untimed.get((mode, group), ()))
            lines.append(f"{group:<8} {mode:<5} " + " ".join(f"{cell:<{width}}" for cell in cells) + f" {count}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="timing tool and its options")
    parser.add_argument("--corner", action="append", required=True, help="NAME=CELL LIBERTY FILES")
    parser.add_argument("--design", default="attn_top")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--spef", required=True, help="the layout's SPEF, with {corner} for the corner's name")
    parser.add_argument("--model", required=True, help="the design's timing model, with {corner}")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty file, with {corner}")
    parser.add_argument("--bound", type=float, default=1.0, help="largest difference allowed, in ps")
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

    modes = ("func", "free")
    report = []
    failures = []
    for spec in args.corner:
        corner, cells = spec.split("=", 1)
        model_lib = args.model.format(corner=corner)
        macro_libs = " ".join(lib.format(corner=corner) for lib in args.macro_lib)
        sessions = {
            "model": dict(MODEL_CHECK_LIBS=f"{cells} {model_lib}", MODEL_CHECK_NETLIST=wrapper,
                          MODEL_CHECK_DESIGN=f"{args.design}_wrapper"),
            "layout": dict(MODEL_CHECK_LIBS=f"{cells} {macro_libs}", MODEL_CHECK_NETLIST=args.netlist,
                           MODEL_CHECK_DESIGN=args.design, MODEL_CHECK_SPEF=args.spef.format(corner=corner)),
        }

        # Time the model and the layout side by side, one thread each
        print(f"model_check: {corner}: timing {model_lib} and the layout", flush=True)
        started = time.time()
        running = {}
        for side, settings in sessions.items():
            slacks = os.path.join(args.out, f"{corner}_{side}.slacks")
            if os.path.exists(slacks):
                os.remove(slacks)
            environment = dict(os.environ, MODEL_CHECK_SIDE=side, MODEL_CHECK_CORNER=corner,
                               MODEL_CHECK_FIGURES=slacks, **settings)
            log = open(os.path.join(args.out, f"{corner}_{side}.log"), "w")
            process = subprocess.Popen(shlex.split(args.command) + [os.path.join(HERE, "model_check.tcl")],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT)
            running[side] = (process, log, slacks)
        results = {}
        for side, (process, log, slacks) in running.items():
            status = process.wait()
            log.close()
            results[side] = read_slacks(slacks)
            if status != 0 or not results[side]:
                with open(log.name) as handle:
                    reason = re.findall(r"^model_check: FAIL.*$", handle.read(), re.M)
                failures.append(f"{corner}: the {side} session ended with status {status}"
                                f"{': ' + reason[0][len('model_check: '):] if reason else ''}, see {log.name}")
        if len(results["model"]) == 0 or len(results["layout"]) == 0:
            continue
        print(f"model_check: {corner}: both sessions done in {time.time() - started:.0f} s", flush=True)

        # Compare every port and check
        worst, untimed, problems = compare(results["model"], results["layout"], modes, args.bound)
        failures += [f"{corner} {problem}" for problem in problems]
        with open(os.path.join(args.out, f"{corner}_ports.txt"), "w") as handle:
            handle.write("mode port check model_ps layout_ps difference_ps\n")
            for key in sorted(results["model"]):
                model, layout = results["model"][key], results["layout"].get(key)
                difference = "--" if model is None or layout is None else f"{model - layout:+.2f}"
                handle.write(f"{' '.join(key)} {model} {layout} {difference}\n")
        lines = table(corner, worst, untimed, modes)
        for mode in modes:
            names = sorted(set().union(*[ports for (each, _), ports in untimed.items() if each == mode]))
            if names:
                lines.append(f"untimed on both sides, {mode}: {' '.join(names)}")
        report += lines + [""]
        for line in lines:
            print(f"model_check: {line}")

    with open(os.path.join(args.out, "model_check.rpt"), "w") as handle:
        handle.write("\n".join(report + [f"FAIL {failure}" for failure in failures]) + "\n")
    for failure in failures:
        print(f"model_check: FAIL {failure}")
    print(f"model_check: {'FAIL' if failures else 'PASS'}, bound {args.bound:g} ps, "
          f"report in {os.path.join(args.out, 'model_check.rpt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Cells, flip-flops and area of each unit

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
STANDARD = "_ASAP7_75t_"
CELL_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE_LINE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
MODULE_START = re.compile(r"^module\s+(\\\S+|[\w$]+)")
INSTANCE_LINE = re.compile(r"^\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\($")


class ReportError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def base_name(module):
    module = re.sub(r"\$\d+$", "", module)
    return re.sub(r"__[0-9a-f]{8}$", "", module)


def read_modules(path):
    """Return {module: {"cells": {cell: (count, area)}, "submodules": {module: count}}} and the totals."""
    modules = {}
    totals = None
    current = None
    stated = {}
    for line in read_text(path).splitlines():
        heading = re.match(r"^=== (.+) ===$", line)
        if heading:
            name = heading.group(1)
            current = {"cells": {}, "submodules": {}}
            if name == "design hierarchy":
                totals = current
            else:
                modules[name] = current
            continue
        if current is None:
            continue
        cell = CELL_LINE.match(line)
        if cell:
            count, area, name = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            if name == "cells":
                stated[id(current)] = (count, area)
            else:
                current["cells"][name] = (count, area)
            continue
        submodule = SUBMODULE_LINE.match(line)
        if submodule and submodule.group(2) not in ("ports", "port", "submodules"):
            current["submodules"][submodule.group(2)] = int(submodule.group(1))
    if not modules or totals is None:
        raise ReportError(f"{path}: no module sections or no design totals")

    # each section must add up to its own cell line
    for name, module in list(modules.items()) + [("design hierarchy", totals)]:
        if id(module) not in stated:
            raise ReportError(f"{path}: module {name} has no cell count")
        count = sum(entry[0] for entry in module["cells"].values())
        if count != stated[id(module)][0]:
            raise ReportError(f"{path}: module {name} lists {count} cells, states {stated[id(module)][0]}")
    return modules, totals


def read_instances(path, modules):
    """Return {module: [(instance, module)]} for the kept modules of a netlist."""
    children = {}
    current = None
    for line in read_text(path).splitlines():
        start = MODULE_START.match(line)
        if start:
            current = start.group(1).lstrip("\\")
            children[current] = []
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        instance = INSTANCE_LINE.match(line)
        if current is not None and instance:
            master = instance.group(1).lstrip("\\")
            if master in modules:
                children[current].append((instance.group(2).lstrip("\\"), master))

    # the netlist must hold the modules of the report, with the same submodules
    for name, module in modules.items():
        if name not in children:
            raise ReportError(f"{path}: module {name} of the report is missing")
        found = {}
        for _, master in children[name]:
            found[master] = found.get(master, 0) + 1
        if found != module["submodules"]:
            raise ReportError(f"{path}: submodules of {name} differ from the report")
    return children


def read_total(path):
    """Return (cells, area) of the flat cell report, macros included."""
    for line in read_text(path).splitlines():
        cell = CELL_LINE.match(line)
        if cell and cell.group(3) == "cells":
            return int(cell.group(1)), float(cell.group(2))
    raise ReportError(f"{path}: no cell count")


def read_registers(path):
    match = re.search(r"^registers (\d+)$", read_text(path), re.M)
    if match is None:
        raise ReportError(f"{path}: no register count")
    return int(match.group(1))


def own_figures(module, unit_area):
    figures = {"cells": 0, "flops": 0, "area": 0.0, "macros": {}}
    for name, (count, _) in module["cells"].items():
        if STANDARD in name:
            figures["cells"] += count
            figures["area"] += count * unit_area[name]
            if FLOP.match(name):
                figures["flops"] += count
        else:
            figures["macros"][name] = figures["macros"].get(name, 0) + count
    return figures


def add(total, part):
    total["cells"] += part["cells"]
    total["flops"] += part["flops"]
    total["area"] += part["area"]
    for name, count in part["macros"].items():
        total["macros"][name] = total["macros"].get(name, 0) + count


def walk(module, path, parent, modules, children, unit_area, instances):
    """Add every instance below module to instances and return the inclusive figures."""
    figures = own_figures(modules[module], unit_area)
    unit = base_name(module)
    for name, master in children[module]:
        below = walk(master, f"{path}.{name}" if path else name, unit if path else None,
                     modules, children, unit_area, instances)
        add(figures, below)
    if path:
        instances.append({"path": path, "unit": unit, "within": parent, **figures})
    return figures


def measure(level, folder, record):
    print(f"unit_size: {level} from {folder}")
    modules, totals = read_modules(f"{folder}/modules.rpt")
    children = read_instances(f"{folder}/{level}.v", modules)
    if level not in modules:
        raise ReportError(f"{folder}/modules.rpt: no module {level}")

    # take each cell's area from the level's totals, which round once per cell type
    unit_area = {name: area / count for name, (count, area) in totals["cells"].items()}
    for module in modules.values():
        for name in module["cells"]:
            if name not in unit_area:
                raise ReportError(f"{folder}/modules.rpt: cell {name} is missing from the design totals")

    # walk the instance tree
    instances = []
    whole = walk(level, "", None, modules, children, unit_area, instances)
    own = own_figures(modules[level], unit_area)

    # the units must add up to the flat totals of the same run
    stated = own_figures(totals, unit_area)
    same_count = (whole["cells"], whole["flops"]) == (stated["cells"], stated["flops"])
    if not same_count or abs(whole["area"] - stated["area"]) > 0.01:
        raise ReportError(f"{level}: units add up to {whole['cells']} cells, the run states {stated['cells']}")
    registers = read_registers(f"{folder}/results.rpt")
    if whole["flops"] != registers:
        raise ReportError(f"{level}: {whole['flops']} flip-flops found, the run states {registers} registers")

    # against the netlist of record
    record_cells, _ = read_total(record)
    macros = sum(whole["macros"].values())
    gap = whole["cells"] - (record_cells - macros)
    print(f"unit_size: {level} {whole['cells']} cells, {whole['flops']} flip-flops, {whole['area']:.1f} um2, "
          f"{macros} macros; record {record_cells - macros} cells, gap {gap}")
    return {"level": level, "instances": instances, "own": own, "whole": whole,
            "record": record_cells - macros, "gap": gap}


def span(values, digits=0):
    low, high = min(values), max(values)
    text = f"{low:,.{digits}f}"
    return text if round(low, digits) == round(high, digits) else f"{text} to {high:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def macro_text(macros):
    return ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))


def write_level(result):
    level = result["level"]
    instances = result["instances"]

    # group the instances by unit and by the unit that holds them
    groups = {}
    for entry in instances:
        groups.setdefault((entry["unit"], entry["within"] or ""), []).append(entry)
    order = sorted(groups, key=lambda key: (key[1] != "", key[1], -sum(e["cells"] for e in groups[key])))
    rows = []
    nested = []
    for unit, within in order:
        group = groups[(unit, within)]
        macros = {}
        for entry in group:
            for name, count in entry["macros"].items():
                macros[name] = macros.get(name, 0) + count
        row = [f"``{unit}``", len(group),
               span([e["cells"] for e in group]), span([e["flops"] for e in group]),
               span([e["area"] for e in group], 1),
               f"{sum(e['cells'] for e in group):,}", f"{sum(e['flops'] for e in group):,}",
               f"{sum(e['area'] for e in group):,.1f}", macro_text(macros),
               f"``{within}``" if within else ""]
        (nested if within else rows).append(row)
    own, whole = result["own"], result["whole"]
    rows.append([f"``{level}`` own logic", 1, f"{own['cells']:,}", f"{own['flops']:,}", f"{own['area']:,.1f}",
                 f"{own['cells']:,}", f"{own['flops']:,}", f"{own['area']:,.1f}", macro_text(own["macros"]), ""])
    rows.append(["total", "", "", "", "", f"{whole['cells']:,}", f"{whole['flops']:,}", f"{whole['area']:,.1f}",
                 macro_text(whole["macros"]), ""])
    header = ["Unit", "Instances", "Cells each", "Flip-flops each", "Area each (um2)", "Cells", "Flip-flops",
              "Area (um2)", "Macros", "Within"]
    lines = [level, "-" * len(level), ""]
    lines += table(header, rows)
    lines += ["", f"Netlist of record: {result['record']:,} cells, difference {result['gap']:+,}.", ""]
    if nested:
        lines += ["Inside the units above:", ""] + table(header, nested) + [""]

    # every instance
    def natural(entry):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", entry["path"])]

    rows = [[f"``{e['path']}``", f"``{e['unit']}``", f"{e['cells']:,}", f"{e['flops']:,}", f"{e['area']:,.1f}",
             macro_text(e["macros"])] for e in sorted(instances, key=natural)]
    lines += table(["Instance", "Unit", "Cells", "Flip-flops", "Area (um2)", "Macros"], rows)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "FOLDER", "RECORD"),
                        help="level, folder of its synthesis with modules kept, cell report of record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        results = [measure(*level) for level in args.level]
    except ReportError as error:
        print(f"unit_size: FAIL {error}")
        return 1

    lines = ["Unit size", "=========", ""]
    for result in results:
        lines += write_level(result)

    # levels that hold hardened copies of other levels
    measured = {result["level"]: result["whole"] for result in results}
    for result in results:
        whole = result["whole"]
        for name, count in sorted(whole["macros"].items()):
            if name in measured:
                cells = whole["cells"] + count * measured[name]["cells"]
                flops = whole["flops"] + count * measured[name]["flops"]
                area = whole["area"] + count * measured[name]["area"]
                line = (f"{result['level']} with {count} {name}: {whole['cells']:,} + {count} x "
                        f"{measured[name]['cells']:,} = {cells:,} cells, {flops:,} flip-flops, {area:,.1f} um2.")
                print(f"unit_size: {line}")
                lines += [line, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"unit_size: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Hold buffer chains by the pin where they end

import argparse
import collections
import csv
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from netlist import read_lef_pins  # noqa: E402
from power_breakdown import HOLD, BreakdownError, Level, table, unit_of  # noqa: E402

LENGTH_BINS = (1, 2, 3, 4, 5, 6, 8, 10)


def end_class(level, name, pin):
    """Name the kind of pin that a chain ends at."""
    if name is None:
        return "output port"
    kind = level.kind[name]
    master = level.master(name)
    base = re.sub(r"\[\d+\]$", "", pin)
    if kind == "register":
        if pin == "SI":
            return "flop scan input (SI)"
        if pin == "D":
            return "flop data input (D)"
        return f"flop {pin}"
    if kind == "macro":
        return f"SRAM {base}"
    if kind == "tile":
        return f"tile {base}"
    if kind == "gate":
        return "clock-gate enable" if pin == "ENA" else f"clock gate {pin}"
    return "logic input"


def placed_holds(path):
    """Return the hold buffers in the COMPONENTS section of a DEF."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                if HOLD.match(name):
                    names.add(name)
    if not inside:
        raise BreakdownError(f"{path} has no COMPONENTS section")
    return names


def length_bin(length):
    for upper in LENGTH_BINS:
        if length <= upper:
            return upper
    return LENGTH_BINS[-1] + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and tile LEF files")
    parser.add_argument("--top", default="attn_top")
    parser.add_argument("--tile", default="attn_tile")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--goal", type=int, help="most hold buffers that the layout may hold")
    parser.add_argument("--pending", nargs="+", default=["tb/pending", "signoff/pending"],
                        help="lists of open items, where a miss of the goal may stand as hold_buffers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Check the inputs
    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    for path, what in ((args.netlist, "netlist"), (args.def_path, "DEF")):
        if not os.path.isfile(path):
            raise BreakdownError(f"{what} {path} is missing")
    if not lef_files:
        raise BreakdownError(f"no LEF file matches {' '.join(args.lef)}")
    os.makedirs(args.out, exist_ok=True)

    # Read the level and its clocks
    directions = read_lef_pins(lef_files)
    level = Level(args.netlist, args.top, directions, args.tile)
    clock_cells, sinks, _ = level.trace_clocks([(clock, clock, None) for clock in args.clocks])
    sink_clock = {name: clock for (name, pin), (clock, gate, net) in sinks.items()}
    holds = {name for name in level.instances if HOLD.match(name) and name not in clock_cells}
    print(f"hold_chains: {len(level.instances)} cells, {len(holds)} hold buffers", flush=True)

    # Check the netlist against the layout
    placed = placed_holds(args.def_path)
    if placed != holds:
        raise BreakdownError(f"the DEF places {len(placed)} hold buffers and the netlist has {len(holds)}, "
                             f"{len(placed ^ holds)} differ, for example {sorted(placed ^ holds)[0]}")
    print(f"hold_chains: the DEF places the same {len(placed)} hold buffers", flush=True)

    def input_net(name):
        nets = level.inputs[name]
        if len(nets) != 1:
            raise BreakdownError(f"hold buffer {name} has {len(nets)} input nets")
        return nets[0]

    def root_of(name):
        length = 1
        while True:
            source = level.driver.get(input_net(name))
            if source is None or source[0] is None or source[0] not in holds:
                return source, length
            name = source[0]
            length += 1

    def domain_of(name, pin, source):
        if name is not None:
            if name in sink_clock:
                return sink_clock[name]
            if name in clock_cells:
                return clock_cells[name][0]
            if level.kind[name] in ("gate", "macro", "tile"):
                return "unclocked"
        if source is not None and source[0] is not None and source[0] in sink_clock:
            return f"{sink_clock[source[0]]} (launch)"
        return "none"

    # Follow logic ends to the timing endpoints behind them
    path_ends = {}

    def behind(name):
        if name in path_ends:
            return path_ends[name]
        classes = collections.Counter()
        domains = collections.Counter()
        seen = {name}
        queue = collections.deque([name])
        while queue:
            current = queue.popleft()
            for net in level.outputs[current]:
                for load, pin in level.loads.get(net, []):
                    if load is not None and level.kind[load] in ("logic", "buffer") and load not in clock_cells:
                        if load not in seen:
                            seen.add(load)
                            queue.append(load)
                        continue
                    classes[end_class(level, load, pin)] += 1
                    domains[domain_of(load, pin, None)] += 1
        total = sum(classes.values()) or 1
        path_ends[name] = ({kind: count / total for kind, count in classes.items()} or {"unloaded": 1.0},
                           {domain: count / total for domain, count in domains.items()} or {"none": 1.0})
        return path_ends[name]

    # Trace every chain to its ends
    chains = []
    ends_of = collections.defaultdict(list)
    for name in sorted(holds):
        for net in level.outputs[name]:
            for load, pin in level.loads.get(net, []):
                if load is not None and load in holds:
                    continue
                source, length = root_of(name)
                kind = end_class(level, load, pin)
                if kind == "logic input":
                    beyond, domains = behind(load)
                else:
                    beyond, domains = {kind: 1.0}, {domain_of(load, pin, source): 1.0}
                chains.append({"end": f"{load}/{pin}" if load else pin, "class": kind, "length": length,
                               "unit": unit_of(load, "top") if load else "ports",
                               "beyond": beyond, "domains": domains, "last": name,
                               "cell": re.sub(r"x[0-9p]+.*$", "", level.master(load)) if load else "",
                               "root": f"{source[0]}/{source[1]}" if source and source[0] else (source[1] if source else "")})
                ends_of[name].append(len(chains) - 1)

    # Share each buffer among the ends that it reaches
    buffers = collections.Counter()
    reached = {}

    def downstream(name):
        if name in reached:
            return reached[name]
        found = list(ends_of.get(name, []))
        for net in level.outputs[name]:
            for load, _ in level.loads.get(net, []):
                if load is not None and load in holds:
                    found.extend(downstream(load))
        reached[name] = found
        return found

    sys.setrecursionlimit(max(10000, 4 * len(holds)))
    buffers_beyond = collections.Counter()
    for name in holds:
        found = downstream(name)
        if not found:
            buffers["no end"] += 1.0
            buffers_beyond["no end"] += 1.0
            continue
        for index in found:
            buffers[chains[index]["class"]] += 1.0 / len(found)
            for kind, part in chains[index]["beyond"].items():
                buffers_beyond[kind] += part / len(found)
    for counter in (buffers, buffers_beyond):
        if abs(sum(counter.values()) - len(holds)) > 0.5:
            raise BreakdownError(f"the buffers by end add up to {sum(counter.values()):.1f}, not {len(holds)}")

    # Tabulate by end pin
    by_class = collections.defaultdict(list)
    for chain in chains:
        by_class[chain["class"]].append(chain["length"])
    order = sorted(by_class, key=lambda kind: -len(by_class[kind]))

    def length_columns(lengths):
        lengths = sorted(lengths)
        if not lengths:
            return ["", "", ""]
        return [f"{sum(lengths) / len(lengths):.2f}", f"{lengths[len(lengths) // 2]}", f"{lengths[-1]}"]

    rows = [[kind, f"{len(by_class[kind]):,}", f"{buffers[kind]:,.0f}"] + length_columns(by_class[kind])
            for kind in order]
    if buffers["no end"]:
        rows.append(["no end", "0", f"{buffers['no end']:,.0f}", "", "", ""])
    rows.append(["All", f"{len(chains):,}", f"{len(holds):,}"] + length_columns(chain["length"] for chain in chains))
    text = ["Hold chains by end pin", "", table(["End pin", "Chains", "Buffers", "Mean length", "Median", "Longest"],
                                                rows)]
    gates = collections.Counter(chain["cell"] for chain in chains if chain["class"] == "logic input")
    if gates:
        text += ["", "Chains that end at a logic input end at these cells: "
                 + ", ".join(f"{cell} {count}" for cell, count in gates.most_common()) + "."]

    # Tabulate the flop ends by unit
    flop_classes = [kind for kind in order if kind.startswith("flop ")]
    units = collections.Counter((chain["unit"], chain["class"]) for chain in chains if chain["class"] in flop_classes)
    unit_names = sorted({unit for unit, _ in units}, key=lambda unit: -sum(units[(unit, kind)] for kind in flop_classes))
    rows = [[f"``{unit}``" if " " not in unit else unit] + [f"{units[(unit, kind)]}" for kind in flop_classes]
            for unit in unit_names]
    text += ["", "Flop ends by unit", "", table(["Unit"] + flop_classes, rows)]

    # Tabulate by the timing endpoint behind any logic
    beyond = collections.Counter()
    through = collections.Counter()
    domain_counts = collections.Counter()
    for chain in chains:
        for kind, part in chain["beyond"].items():
            beyond[kind] += part
            if chain["class"] == "logic input":
                through[kind] += part
            for domain, domain_part in chain["domains"].items():
                domain_counts[(kind, domain)] += part * domain_part
    # Endpoints that less than half a chain reaches are counted together.
    for kind in [kind for kind in beyond if beyond[kind] < 0.5]:
        for counter in (beyond, through, buffers_beyond):
            counter["other endpoints"] += counter.pop(kind, 0.0)
        for domain in {domain for _, domain in domain_counts}:
            domain_counts[("other endpoints", domain)] += domain_counts.pop((kind, domain), 0.0)
    beyond_order = sorted(beyond, key=lambda kind: (kind == "other endpoints", -beyond[kind]))
    domains = sorted({domain for _, domain in domain_counts}, key=lambda domain: (domain == "none", domain))
    rows = []
    for kind in beyond_order:
        rows.append([kind, f"{beyond[kind]:,.0f}", f"{through[kind]:,.0f}", f"{buffers_beyond[kind]:,.0f}"]
                    + [f"{domain_counts[(kind, domain)]:,.0f}" for domain in domains])
    rows.append(["All", f"{len(chains):,}", f"{sum(through.values()):,.0f}", f"{len(holds):,}"]
                + [f"{sum(domain_counts[(kind, domain)] for kind in beyond):,.0f}" for domain in domains])
    text += ["", "Hold chains by timing endpoint and clock", "",
             table(["Endpoint", "Chains", "Through logic", "Buffers"]
                   + [domain if domain != "none" else "no clock" for domain in domains], rows)]

    # Tabulate the lengths
    bins = collections.Counter((length_bin(chain["length"]), chain["class"]) for chain in chains)
    uppers = LENGTH_BINS + (LENGTH_BINS[-1] + 1,)
    labels = []
    previous = 0
    for upper in uppers:
        if upper > LENGTH_BINS[-1]:
            labels.append(f"{previous + 1}+")
        elif upper == previous + 1:
            labels.append(f"{upper}")
        else:
            labels.append(f"{previous + 1}-{upper}")
        previous = upper
    used = [index for index, upper in enumerate(uppers) if any(bins[(upper, kind)] for kind in order)]
    spread_rows = [[kind] + [f"{bins[(uppers[index], kind)]}" for index in used] for kind in order]
    text += ["", "Chains by length in buffers", "", table(["End pin"] + [labels[index] for index in used], spread_rows)]

    with open(os.path.join(args.out, "hold_chains.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(os.path.join(args.out, "hold_chains.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["end", "class", "unit", "cell", "length", "beyond", "domains", "root", "last"])
        writer.writeheader()
        for chain in chains:
            writer.writerow(dict(chain, beyond=" ".join(f"{kind}={part:.3f}" for kind, part in chain["beyond"].items()),
                                 domains=" ".join(f"{kind}={part:.3f}" for kind, part in chain["domains"].items())))
    print("\n".join(text))
    for kind in order:
        key = re.sub(r"[^a-z0-9]+", "_", kind.lower()).strip("_")
        print(f"FIGURE hold_chains_{key} {len(by_class[kind])}")
    print(f"FIGURE hold_buffers {len(holds)}")
    print(f"hold_chains: {len(chains)} chain ends, {len(holds)} buffers, written to {args.out}")
    if args.goal is None:
        return 0
    if len(holds) <= args.goal:
        print(f"hold_chains: PASS {len(holds)} hold buffers, within the goal of {args.goal}")
        return 0
    listed = set()
    for path in args.pending:
        if os.path.exists(path):
            with open(path) as handle:
                listed.update(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))
    if "hold_buffers" in listed:
        print(f"hold_chains: open {len(holds)} hold buffers, above the goal of {args.goal}, listed as hold_buffers")
        return 0
    print(f"hold_chains: FAIL {len(holds)} hold buffers, above the goal of {args.goal}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"hold_chains: FAIL {error}")
        sys.exit(1)

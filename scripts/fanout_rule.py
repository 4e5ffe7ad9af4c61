#!/usr/bin/env python3
# Fanout rule: no register or clock gate drives loads in more than one tile

import argparse
import collections
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_lef_pins  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CLOCK_GATE = ("ICG",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level Verilog of attn_top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--top", default="attn_top")
    parser.add_argument("--tile", default="attn_tile")
    args = parser.parse_args()

    # read the design
    lef_files = []
    for pattern in args.lef:
        lef_files.extend(sorted(glob.glob(pattern)))
    directions = read_lef_pins(lef_files)
    design = Netlist(args.netlist, args.top)
    print(f"fanout_rule: {len(design.instances)} instances in {args.netlist}")

    # index loads by net
    loads = collections.defaultdict(list)
    unknown = set()
    for name, (master, pins) in design.instances.items():
        if master not in directions:
            unknown.add(master)
            continue
        for pin, nets in pins.items():
            if directions[master].get(pin, "INPUT") == "INPUT":
                for net in nets:
                    loads[net].append(name)
    for target, source in design.assigns:
        loads[source].append(("assign", target))
    if unknown:
        print(f"fanout_rule: FAIL masters with no LEF: {', '.join(sorted(unknown))}")
        return 1

    def outputs(name):
        master, pins = design.instances[name]
        return [net for pin, nets in pins.items() if directions[master].get(pin) == "OUTPUT" for net in nets]

    def tiles_reached(start_nets):
        reached = set()
        seen = set()
        queue = collections.deque(start_nets)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load in loads[net]:
                if isinstance(load, tuple):
                    queue.append(load[1])
                    continue
                master = design.instances[load][0]
                if master == args.tile:
                    reached.add(load)
                elif master.startswith(SEQUENTIAL + CLOCK_GATE) or master.startswith("fakeram"):
                    continue
                else:
                    queue.extend(outputs(load))
        return reached

    # trace every register and clock gate
    histogram = collections.Counter()
    violations = []
    tiles_total = sum(1 for master, _ in design.instances.values() if master == args.tile)
    for name, (master, _) in sorted(design.instances.items()):
        if not master.startswith(SEQUENTIAL + CLOCK_GATE):
            continue
        reached = tiles_reached(outputs(name))
        histogram[len(reached)] += 1
        if len(reached) > 1:
            violations.append((name, sorted(reached)))

    # report the figures
    if tiles_total == 0:
        print(f"fanout_rule: FAIL no instance of {args.tile} in the netlist")
        return 1
    driving = sum(count for tiles, count in histogram.items() if tiles > 0)
    print(f"fanout_rule: {tiles_total} tiles, {sum(histogram.values())} registers and clock gates traced")
    for tiles in sorted(histogram):
        print(f"fanout_rule: {histogram[tiles]:7d} drive loads in {tiles} tile(s)")
    print(f"FIGURE fanout_registers_into_tiles {driving}")
    print(f"FIGURE fanout_max_tiles_per_register {max(histogram)}")
    if driving == 0:
        print("fanout_rule: FAIL no register drives a tile, so the netlist cannot be judged")
        return 1
    for name, reached in violations[:20]:
        print(f"fanout_rule: {name} drives {', '.join(reached)}")
    if violations:
        print(f"fanout_rule: FAIL {len(violations)} registers drive loads in more than one tile")
        return 1
    print("fanout_rule: PASS every register drives loads in one tile at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())

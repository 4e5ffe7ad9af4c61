#!/usr/bin/env python3
# Scan shift flush

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_lef_pins  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CELL_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")


class ChainError(Exception):
    pass


def port_widths(path, module):
    """Return {port: (direction, width)} from a module header of a gate-level netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if start is None:
        raise ChainError(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                             text[start.end():end], re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), width)
    return ports


class Level:
    """One level's netlist with its drivers, and the chains traced through it."""

    def __init__(self, path, module, directions, blocks):
        self.path = path
        self.module = module
        self.ports = port_widths(path, module)
        self.design = Netlist(path, module)
        self.blocks = blocks
        self.drivers = {}
        self.unknown = set()
        for name, (master, pins) in self.design.instances.items():
            if master in blocks:
                outputs = {pin for pin, (direction, _) in blocks[master].ports.items() if direction == "output"}
            elif master in directions:
                outputs = {pin for pin, direction in directions[master].items() if direction == "OUTPUT"}
            else:
                self.unknown.add(master)
                continue
            for pin, nets in pins.items():
                if pin not in outputs:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    self.drivers[net] = (name, pin, bit)
        for target, source in self.design.assigns:
            self.drivers[target] = ("assign", source, 0)
        if self.unknown:
            raise ChainError(f"{module}: masters with no pin directions: {', '.join(sorted(self.unknown))}")
        self.chains = []

    def pin_net(self, instance, pin, bit=0):
        nets = self.design.instances[instance][1].get(pin)
        if not nets:
            raise ChainError(f"{self.module}: {instance} has nothing on {pin}")
        return list(reversed(nets))[bit]

    def trace(self, chain):
        """Follow scan_out[chain] back to scan_in[chain] through buffers, inverters, SI and QN."""
        net = f"scan_out[{chain}]"
        flops = []
        length = 0
        inverts = 0
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net in seen:
                raise ChainError(f"{self.module} chain {chain}: loop at net {net}")
            seen.add(net)
            if re.match(r"^\d+'[bB][01]$", net) or net.startswith("1'b"):
                raise ChainError(f"{self.module} chain {chain}: tied to {net} after {length} flops")
            if net.split("[")[0] in self.ports and self.ports[net.split("[")[0]][0] == "input":
                raise ChainError(f"{self.module} chain {chain}: reaches input {net} instead of scan_in[{chain}]")
            if net not in self.drivers:
                raise ChainError(f"{self.module} chain {chain}: net {net} has no driver, after {length} flops")
            instance, pin, bit = self.drivers[net]
            if instance == "assign":
                net = pin
                continue
            master = self.design.instances[instance][0]
            if master in self.blocks:
                block = self.blocks[master]
                if pin != "scan_out":
                    raise ChainError(f"{self.module} chain {chain}: reaches {instance}/{pin}[{bit}]")
                segment = block.chains[bit]
                flops.append((instance, bit, segment["length"]))
                length += segment["length"]
                inverts ^= segment["inverts"]
                net = self.pin_net(instance, "scan_in", bit)
            elif SCAN_FLOP.match(master) and pin == "QN":
                flops.append(instance)
                length += 1
                inverts ^= 1
                net = self.pin_net(instance, "SI")
            elif PASS_THROUGH.match(master) and pin == "Y":
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master) and pin == "Y":
                inverts ^= 1
                net = self.pin_net(instance, "A")
            else:
                raise ChainError(f"{self.module} chain {chain}: broken at {instance} ({master}.{pin}), "
                                 f"after {length} flops")
        flops.reverse()
        return {"chain": chain, "length": length, "inverts": inverts, "members": flops}

    def trace_all(self):
        count = self.ports.get("scan_out", ("output", 0))[1]
        if count == 0 or self.ports.get("scan_in", ("input", 0))[1] != count:
            raise ChainError(f"{self.module}: scan_in and scan_out missing or of different widths")
        self.chains = [self.trace(chain) for chain in range(count)]

        # Check that every scan flop and every block chain is on exactly one chain
        on_chain = {}
        for chain in self.chains:
            for member in chain["members"]:
                key = member if isinstance(member, str) else f"{member[0]}/scan[{member[1]}]"
                if key in on_chain:
                    raise ChainError(f"{self.module}: {key} on chains {on_chain[key]} and {chain['chain']}")
                on_chain[key] = chain["chain"]
        problems = []
        for name, (master, _) in self.design.instances.items():
            if SCAN_FLOP.match(master) and name not in on_chain:
                problems.append(f"scan flop {name} is on no chain")
            if master in self.blocks:
                for bit in range(len(self.blocks[master].chains)):
                    if f"{name}/scan[{bit}]" not in on_chain:
                        problems.append(f"chain {bit} of {name} is on no top chain")
        if problems:
            raise ChainError(f"{self.module}: {len(problems)} left off the chains, first: {problems[0]}")


def read_directions(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise ChainError(f"no LEF file matches {pattern}")
        files.extend(found)
    return read_lef_pins(files)


def bench_text(level, chains, clocks, extra):
    """Return a shift bench for the level: every chain is flushed with its own pseudo-random bits."""
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + extra
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in chains)
    connections = []
    for port, (direction, width) in sorted(level.ports.items()):
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    connection_text = ",\n        ".join(connections)
    return f"""// Scan shift flush bench
`timescale 1ns/1ps

module scan_flush_bench;
    localparam int CHAINS = {count};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};
    localparam bit INVERTS [CHAINS] = '{{{inverts}}};

    logic shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CYCLES-1:0] pattern [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];

    {level.module} dut (
        {connection_text}
    );

    // Fill each chain's pattern from its own 31-bit LFSR
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [30:0] state;
            state = 31'h2545f491 ^ (31'(chain + 1) * 31'h9e3779b);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = state[0];
                state = {{state[29:0], state[30] ^ state[27]}};
            end
            compared[chain] = 0;
            mismatches[chain] = 0;
        end
    end

    // Compare each output bit with the bit that entered the chain LENGTH edges before
    task automatic check(int edges);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            if (edges < LENGTH[chain])
                continue;
            expected = pattern[chain][edges - LENGTH[chain]] ^ INVERTS[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
                if (mismatches[chain] <= 3)
                    $display("scan_flush: chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
        end
    endtask

    // Shift at 10 ns, inputs changed and outputs sampled away from the rising edge
    initial begin
        int failed;
        #1;
        $display("scan_flush: %0d chains, %0d shift cycles", CHAINS, CYCLES);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][cycle];
            #4 shift_clock = 1'b1;
            #4 check(cycle + 1);
            #1 shift_clock = 1'b0;
            #1;
            if ((cycle + 1) % 1000 == 0)
                $display("scan_flush: %0d cycles shifted", cycle + 1);
        end
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_flush: chain %0d length %0d inverts %0d compared %0d mismatches %0d",
                     chain, LENGTH[chain], INVERTS[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] <= LENGTH[chain])
                failed++;
        end
        if (failed != 0)
            $display("SCAN FLUSH FAIL: %0d chains", failed);
        else
            $display("SCAN FLUSH PASS");
        $finish;
    end
endmodule
"""


def trace_command(args):
    directions = read_directions(args.lef)
    blocks = {}
    for spec in args.block:
        module, path = spec.split("=", 1)
        if not os.path.isfile(path):
            raise ChainError(f"block netlist {path} is missing")
        print(f"scan_flush: tracing block {module} in {path}")
        block = Level(path, module, directions, {})
        block.trace_all()
        for chain in block.chains:
            print(f"scan_flush: {module} chain {chain['chain']}: {chain['length']} flops")
        blocks[module] = block
    if not os.path.isfile(args.netlist):
        raise ChainError(f"netlist {args.netlist} is missing")
    print(f"scan_flush: tracing {args.top} in {args.netlist}")
    level = Level(args.netlist, args.top, directions, blocks)
    level.trace_all()

    # Report the chains
    total = 0
    for chain in level.chains:
        through = [member for member in chain["members"] if not isinstance(member, str)]
        note = "".join(f", {member[2]} of them in {member[0]} chain {member[1]}" for member in through)
        print(f"scan_flush: chain {chain['chain']}: {chain['length']} flops{note}, "
              f"{'inverting' if chain['inverts'] else 'not inverting'}")
        total += chain["length"]
    print(f"scan_flush: {len(level.chains)} chains, {total} flops")
    if args.chains is not None and len(level.chains) != args.chains:
        raise ChainError(f"{len(level.chains)} chains where {args.chains} are expected")

    # Write the chain table and the bench
    os.makedirs(args.out, exist_ok=True)
    table = [{key: chain[key] for key in ("chain", "length", "inverts")} for chain in level.chains]
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"netlist": args.netlist, "module": args.top, "chains": table}, handle, indent=1)
    with open(os.path.join(args.out, "scan_flush_bench.sv"), "w") as handle:
        handle.write(bench_text(level, level.chains, set(args.clock), args.extra))
    print(f"scan_flush: bench written to {args.out}")
    return 0


def judge_command(args):
    with open(args.chains) as handle:
        table = json.load(handle)["chains"]
    if not os.path.isfile(args.log):
        raise ChainError(f"simulation log {args.log} is missing")
    with open(args.log) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"scan_flush: chain (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+)", text):
        found[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    failures = []
    for chain in table:
        result = found.get(chain["chain"])
        if result is None:
            failures.append(f"chain {chain['chain']}: no result in the log")
            continue
        length, inverts, compared, mismatches = result
        if length != chain["length"] or inverts != chain["inverts"]:
            failures.append(f"chain {chain['chain']}: simulated as {length} flops, traced as {chain['length']}")
        elif mismatches or compared <= length:
            failures.append(f"chain {chain['chain']}: {mismatches} of {compared} bits wrong")
    if "SCAN FLUSH PASS" not in text:
        failures.append("no pass line from the bench")
    lengths = sorted(chain["length"] for chain in table)
    print(f"scan_flush: {len(table)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{sum(found[c][2] for c in found)} bits compared")
    for failure in failures:
        print(f"scan_flush: {failure}")
    print("scan_flush: FAIL" if failures else "scan_flush: PASS")
    return 1 if failures else 0


def models_command(args):
    """Write the kit's cell models once for each Vt, with a delay on each register output."""
    modules = []
    primitives = {}
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", text, re.M | re.S):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0).strip())
            elif name.endswith(CELL_SUFFIX):
                modules.append((name, match.group(0).strip()))
    if not modules:
        raise ChainError("no cell models read")

    # Delay register outputs past the clock's zero-delay tree, so no flop sees its neighbour's new value
    delayed = []
    for name, body in modules:
        body = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({args.register_delay}) (\1,", body)
        for suffix in VT_SUFFIXES:
            delayed.append(body.replace(name, name[:-len(CELL_SUFFIX)] + suffix, 1))
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(primitives.values()))
        handle.write("\n\n")
        handle.write("\n\n".join(delayed))
        handle.write("\n")
    print(f"scan_flush: {len(modules)} cells in {len(VT_SUFFIXES)} flavours written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace the chains and write the bench")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    trace.add_argument("--lef", nargs="+", required=True)
    trace.add_argument("--clock", action="append", default=[])
    trace.add_argument("--chains", type=int)
    trace.add_argument("--extra", type=int, default=64)
    trace.add_argument("--out", required=True)

    judge = commands.add_parser("judge", help="read the bench's log")
    judge.add_argument("--chains", required=True)
    judge.add_argument("--log", required=True)

    models = commands.add_parser("models", help="write the cell models for simulation")
    models.add_argument("--out", required=True)
    models.add_argument("--register-delay", default="0.02")
    models.add_argument("models", nargs="+")

    args = parser.parse_args()
    try:
        return {"trace": trace_command, "judge": judge_command, "models": models_command}[args.command](args)
    except (ChainError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_flush: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

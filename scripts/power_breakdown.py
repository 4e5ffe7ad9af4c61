#!/usr/bin/env python3
# Power breakdown of the core by level and group

import argparse
import collections
import csv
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

TOLERANCE = 0.001
MISSING_SHARE = 0.02
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|max_fanout|wire|split|remap|clone)\d+$")
BOUNDARY = re.compile(r"^(pin_buffer_\w+|input\d+|output\d+|scan_out_buffer_\d+)$")
REPAIR_PATTERNS = "rebuffer*, load_slew*, max_length*, max_cap*, max_fanout*, wire*, split*, remap*, clone*"
BOUNDARY_PATTERNS = "pin_buffer_*, input*, output*, scan_out_buffer_*"
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DIVIDER|TIMESCALE|VENDOR|PROGRAM_NAME|VERSION|DATE)\b.*\)$")
POWER_LINE = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$")
GROUP_LINE = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+"
                        r"([-+0-9.eE]+)\s+([-+0-9.eE]+)")
VT_NAMES = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}


class BreakdownError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pattern_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def cell_kind(master, tile):
    if master == tile:
        return "tile"
    if master.startswith("fakeram") or master.startswith("fakeregfile"):
        return "macro"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "gate"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


class Level:
    """Connectivity of one module of a gate-level netlist."""

    def __init__(self, path, module, directions, tile):
        self.name = module
        self.netlist = Netlist(path, module)
        if not self.netlist.instances:
            raise BreakdownError(f"{path} has no module {module} or no cells in it")
        self.instances = self.netlist.instances
        self.kind = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        nets = set()
        for name, (master, pins) in self.instances.items():
            self.kind[name] = cell_kind(master, tile)
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise BreakdownError(f"no LEF or module for {master} (cell {name})")
            for pin, connected in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise BreakdownError(f"{master} has no pin {pin} in its LEF (cell {name})")
                for bit, net in self.bits(pin, connected):
                    if not net or "'" in net:
                        continue
                    nets.add(net)
                    if direction == "OUTPUT":
                        self.driver[net] = (name, bit)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, bit))
                        self.inputs[name].append(net)
        for net in nets:
            port = self.netlist.ports.get(re.sub(r"\[\d+\]$", "", net))
            if port == "input":
                self.driver[net] = (None, net)
            elif port == "output":
                self.loads[net].append((None, net))
        if self.netlist.assigns:
            target, source = self.netlist.assigns[0]
            raise BreakdownError(f"{path}: assign {target} = {source} is not handled")

    @staticmethod
    def bits(pin, connected):
        if len(connected) == 1:
            return [(pin, connected[0])]
        return [(f"{pin}[{bit}]", net) for bit, net in enumerate(reversed(connected))]

    def master(self, name):
        return self.instances[name][0]

    def trace_clocks(self, roots):
        """Follow each clock from its root nets through buffers and clock gates to its sinks."""
        cells = {}
        sinks = {}
        data_uses = []
        queue = collections.deque(roots)
        seen = set()
        while queue:
            net, clock, gate = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    continue
                kind = self.kind[name]
                if kind == "gate":
                    if pin != "CLK":
                        data_uses.append((name, pin, clock))
                        continue
                    cells[name] = (clock, "gate")
                    queue.extend((out, clock, name) for out in self.outputs[name])
                elif kind == "buffer":
                    cells[name] = (clock, "buffer")
                    queue.extend((out, clock, gate) for out in self.outputs[name])
                elif kind in ("register", "macro", "tile"):
                    if kind == "register" and pin != "CLK":
                        data_uses.append((name, pin, clock))
                        continue
                    sinks[(name, pin)] = (clock, gate, net)
                else:
                    cells[name] = (clock, "other")
                    queue.extend((out, clock, gate) for out in self.outputs[name])
        return cells, sinks, data_uses

    def neighbours(self, name, forward):
        if forward:
            return [load for net in self.outputs[name] for load in self.loads.get(net, [])]
        return [self.driver[net] for net in self.inputs[name] if net in self.driver]

    def cone_shares(self, label_of, transparent, forward=True):
        """Share each transparent cell among the labels of the endpoints that it reaches, or comes from."""
        shares = {}
        for start in transparent:
            if start in shares:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, expanded = stack.pop()
                if name in shares:
                    continue
                others = self.neighbours(name, forward)
                if not expanded:
                    active.add(name)
                    stack.append((name, True))
                    for other, _ in others:
                        if other is not None and other in transparent and other not in shares and other not in active:
                            stack.append((other, False))
                    continue
                active.discard(name)
                total = collections.Counter()
                for other, pin in others:
                    if other is not None and other in transparent:
                        for label, share in shares.get(other, {("combinational loop", None): 1.0}).items():
                            total[label] += share
                    else:
                        total[label_of(other, pin)] += 1.0
                count = sum(total.values())
                ending = ("cells without loads", None) if forward else ("constant inputs", None)
                shares[name] = {label: value / count for label, value in total.items()} if count else {ending: 1.0}
        return shares


def unit_of(name, level_kind):
    parts = name.split(".")
    if len(parts) == 1:
        return "tile's own" if level_kind == "tile" else "top's own"
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    first = re.sub(r"^u_(\w+)_sram_\d+(_[ab])?$", r"u_\1_sram_*", first)
    if first.startswith("g_") and len(parts) > 2:
        return first + "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return first


def register_name(name):
    return pattern_name(re.sub(r"\$_\w+$", "", name))


def read_pin_saif(path, scope):
    """Return the duration and {(instance path, pin): (T0, T1, TX, TC)} under a scope of a pin-level SAIF."""
    activity = {}
    duration = None
    path_stack = []
    kinds = []
    scope = tuple(scope)
    scopes_seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INSTANCE "):
                path_stack.append(unescape(text[len("(INSTANCE "):].strip()))
                kinds.append("instance")
                if len(path_stack) <= len(scope) + 1:
                    scopes_seen.add(tuple(path_stack))
            elif text == "(NET":
                kinds.append("net")
            elif text == "(SAIFILE":
                kinds.append("file")
            elif text == ")":
                if not kinds:
                    raise BreakdownError(f"{path}:{number}: unbalanced parenthesis")
                if kinds.pop() == "instance":
                    path_stack.pop()
            elif text.startswith("(DURATION"):
                duration = float(text.split()[1].rstrip(")"))
            elif SAIF_HEADER.match(text):
                continue
            elif kinds and kinds[-1] == "net":
                entry = SAIF_ENTRY.match(text)
                if entry is None:
                    raise BreakdownError(f"{path}:{number}: cannot read the net line '{text[:80]}'")
                if tuple(path_stack[:len(scope)]) == scope:
                    activity[(tuple(path_stack[len(scope):]), unescape(entry.group(1)))] = tuple(
                        int(entry.group(index)) for index in range(2, 6))
            else:
                raise BreakdownError(f"{path}:{number}: cannot read '{text[:80]}'")
    if duration is None:
        raise BreakdownError(f"{path} has no DURATION")
    if not activity:
        found = sorted("/".join(found) for found in scopes_seen if len(found) == len(scope))
        raise BreakdownError(f"the activity {path} has no scope {'/'.join(scope)} (it has {', '.join(found) or 'none'})")
    return duration, activity


def write_held_saif(source, target, scope, held):
    """Copy a pin-level SAIF with no toggles on the held pins."""
    path_stack = []
    kinds = []
    scope = tuple(scope)
    count = 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                path_stack.append(unescape(text[len("(INSTANCE "):].strip()))
                kinds.append("instance")
            elif text in ("(NET", "(SAIFILE"):
                kinds.append(text)
            elif text == ")":
                if kinds.pop() == "instance":
                    path_stack.pop()
            elif kinds and kinds[-1] == "(NET":
                entry = SAIF_ENTRY.match(text)
                key = (tuple(path_stack[len(scope):]), unescape(entry.group(1)))
                if tuple(path_stack[:len(scope)]) == scope and key in held:
                    line = f"({entry.group(1)} (T0 {entry.group(2)}) (T1 {entry.group(3)}) (TX {entry.group(4)}) (TC 0))\n"
                    count += 1
            writing.write(line)
    return count


def read_cell_power(path):
    """Return {cell: (internal, switching, leakage, total)} from a power report by cell."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = POWER_LINE.match(line)
            if match:
                cells[unescape(match.group(5))] = tuple(float(match.group(index)) for index in range(1, 5))
    if not cells:
        raise BreakdownError(f"no cell lines in {path}")
    return cells


def read_group_power(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = GROUP_LINE.match(line)
            if match:
                groups[match.group(1)] = tuple(float(match.group(index)) for index in range(2, 6))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups:
            raise BreakdownError(f"no {group} line in the group report {path}")
    return groups


def milliwatts(watts):
    return watts * 1000.0


def table(headings, rows, widths=None):
    """Return a reStructuredText simple table."""
    columns = list(zip(*([headings] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            continue
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


class Core:
    """The top linked with its tiles, with each cell classified."""

    def __init__(self, args, directions):
        self.clocks = list(args.clocks)
        tile_ports = Netlist(args.tile_netlist, args.tile).ports
        directions[args.tile] = {port: kind.upper() for port, kind in tile_ports.items()}
        self.tile = Level(args.tile_netlist, args.tile, directions, args.tile)
        self.top = Level(args.top_netlist, args.top, directions, args.tile)
        self.tiles = sorted((name for name, kind in self.top.kind.items() if kind == "tile"),
                            key=lambda name: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", name)])
        if not self.tiles:
            raise BreakdownError(f"no instance of {args.tile} in {args.top_netlist}")
        self.levels = {"top": self.top, "tile": self.tile}
        self.tile_pin_nets = {}
        for name in self.tiles:
            for pin, connected in self.top.instances[name][1].items():
                for bit, net in Level.bits(pin, connected):
                    self.tile_pin_nets[(name, bit)] = net

    def places(self, level_kind):
        return [None] if level_kind == "top" else self.tiles

    def trace(self):
        """Trace the clocks of both levels and classify every cell."""
        top_cells, top_sinks, top_data = self.top.trace_clocks([(clock, clock, None) for clock in self.clocks])
        tile_roots = collections.defaultdict(set)
        for (name, pin), (clock, gate, _) in top_sinks.items():
            if self.top.kind[name] == "tile":
                tile_roots[pin].add(clock)
        if not tile_roots:
            raise BreakdownError("no clock reaches a tile pin")
        for pin, clocks in tile_roots.items():
            if len(clocks) > 1:
                raise BreakdownError(f"tile pin {pin} takes the clocks {sorted(clocks)}")
        tile_cells, tile_sinks, tile_data = self.tile.trace_clocks(
            [(pin, clocks.pop(), None) for pin, clocks in tile_roots.items()])
        for level, data_uses in ((self.top, top_data), (self.tile, tile_data)):
            for name, pin, clock in data_uses:
                print(f"power_breakdown: note: {clock} reaches {level.name} {name} pin {pin} as data")
        self.clock_cells = {"top": top_cells, "tile": tile_cells}
        self.registers = {}
        for level_kind, sinks in (("top", top_sinks), ("tile", tile_sinks)):
            level = self.levels[level_kind]
            self.registers[level_kind] = {name: (clock, gate, net) for (name, pin), (clock, gate, net) in sinks.items()
                                          if level.kind[name] == "register"}
            unclocked = [name for name, kind in level.kind.items()
                         if kind == "register" and name not in self.registers[level_kind]]
            if unclocked:
                print(f"power_breakdown: note: {len(unclocked)} {level_kind} registers reached by no clock, "
                      f"for example {unclocked[0]}")
        self.classes = {level_kind: {name: self.classify(level_kind, name) for name in level.instances
                                     if level.kind[name] != "tile"}
                        for level_kind, level in self.levels.items()}
        self.group_of = {level_kind: self.register_groups(level_kind) for level_kind in self.levels}
        print(f"power_breakdown: clock cells: {len(top_cells)} in the top, {len(tile_cells)} in the tile", flush=True)

    def classify(self, level_kind, name):
        kind = self.levels[level_kind].kind[name]
        if kind == "macro":
            return "sram"
        if name in self.clock_cells[level_kind]:
            clock, role = self.clock_cells[level_kind][name]
            return f"clock {clock} {role}"
        if kind == "register":
            return "register"
        if HOLD.match(name):
            return "hold"
        if REPAIR.match(name):
            return "repair"
        if BOUNDARY.match(name):
            return "boundary"
        return "logic"

    def register_groups(self, level_kind):
        """Name the group of every register by unit, register, clock gate and clock."""
        found = {}
        for name, kind in self.levels[level_kind].kind.items():
            if kind != "register":
                continue
            clock, gate, _ = self.registers[level_kind].get(name, ("unclocked", None, None))
            if gate is None:
                gate_name = "tile root" if level_kind == "tile" else f"{clock} root"
            else:
                gate_name = pattern_name(re.sub(r"\.u_icg$", "", gate))
            found[name] = (level_kind, unit_of(name, level_kind), register_name(name), gate_name, clock)
        return found

    def cells(self):
        """Yield the level, tile, name, class and master of every cell of the core."""
        for level_kind, level in self.levels.items():
            for place in self.places(level_kind):
                for name, kind in self.classes[level_kind].items():
                    yield level_kind, place, name, kind, level.master(name)

    def output_keys(self):
        """Yield the activity key of every cell output pin of the core."""
        for level_kind, level in self.levels.items():
            for place in self.places(level_kind):
                prefix = (place,) if place else ()
                for name, pin in level.driver.values():
                    if name is not None and level.kind[name] != "tile":
                        yield (prefix + (name,), pin)

    def driver_key(self, level_kind, place, net):
        """Return the activity key of the pin or port that drives a net, across the tile boundary."""
        if level_kind == "tile":
            source = self.tile.driver.get(net)
            if source is None:
                return None
            if source[0] is None:
                top_net = self.tile_pin_nets.get((place, source[1]))
                return self.driver_key("top", None, top_net) if top_net else None
            return ((place, source[0]), source[1])
        source = self.top.driver.get(net)
        if source is None:
            return None
        if source[0] is None:
            return ((), source[1])
        if self.top.kind[source[0]] == "tile":
            return self.driver_key("tile", source[0], source[1])
        return ((source[0],), source[1])

    def register_pins(self):
        """Return the activity keys of each register's output and data input drivers, and all to hold."""
        held = set()
        pins_of = {}
        for level_kind, level in self.levels.items():
            for place in self.places(level_kind):
                prefix = (place,) if place else ()
                for name in self.group_of[level_kind]:
                    keys = {}
                    for pin, connected in level.instances[name][1].items():
                        if pin == "CLK":
                            continue
                        net = connected[0]
                        if level.driver.get(net) == (name, pin):
                            key = keys["Q"] = (prefix + (name,), pin)
                        else:
                            key = self.driver_key(level_kind, place, net)
                            if pin == "D":
                                keys["D"] = key
                        if key is not None:
                            held.add(key)
                    pins_of[(place, name)] = keys
        return pins_of, held

    def shares(self):
        """Share every logic cell among the register groups and units that it serves."""
        def endpoint_label(level_kind):
            level = self.levels[level_kind]

            def label(name, pin):
                if name is None:
                    return ("output ports", None)
                kind = level.kind[name]
                if kind == "register":
                    return (unit_of(name, level_kind), self.group_of[level_kind][name])
                if kind == "tile":
                    return ("tile inputs", None)
                if kind in ("gate", "macro"):
                    return (unit_of(name, level_kind), None)
                return ("clock network", None)
            return label

        def source_label(level_kind):
            level = self.levels[level_kind]

            def label(name, pin):
                if name is None:
                    return ("input ports", None)
                kind = level.kind[name]
                if kind == "tile":
                    return ("tile outputs", None)
                if kind in ("register", "gate", "macro"):
                    return (unit_of(name, level_kind), None)
                return ("clock network", None)
            return label

        # Logic that only feeds a tile or an output port is counted in the unit that drives it.
        groups = {}
        units = {}
        for level_kind, level in self.levels.items():
            transparent = {name for name, kind in self.classes[level_kind].items()
                           if kind in ("logic", "hold", "repair", "boundary")}
            groups[level_kind] = level.cone_shares(endpoint_label(level_kind), transparent)
            sources = level.cone_shares(source_label(level_kind), transparent, forward=False)
            units[level_kind] = {}
            for name, forward in groups[level_kind].items():
                found = collections.Counter()
                for (unit, _), part in forward.items():
                    if unit in ("tile inputs", "output ports"):
                        for (source, _), source_part in sources[name].items():
                            found[source] += part * source_part
                    else:
                        found[unit] += part
                units[level_kind][name] = found
        return groups, units


def cell_key(place, name):
    return f"{place}/{name}" if place else name


def compute_power(args, held_saif):
    """Run the power tool on the window's activity and on the held copy, and read its reports."""
    environment = dict(os.environ, BREAKDOWN_LIBS=args.libs, BREAKDOWN_TOP=args.top, BREAKDOWN_TILE=args.tile,
                       BREAKDOWN_TOP_NETLIST=args.top_netlist, BREAKDOWN_TILE_NETLIST=args.tile_netlist,
                       BREAKDOWN_TOP_SPEF=args.top_spef, BREAKDOWN_TILE_SPEF=args.tile_spef, BREAKDOWN_SDC=args.sdc,
                       BREAKDOWN_SAIF=args.saif, BREAKDOWN_HELD_SAIF=held_saif, BREAKDOWN_SCOPE=args.scope,
                       BREAKDOWN_OUT=args.out)
    for name in ("groups.rpt", "cells.rpt", "cells_held.rpt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    log_path = os.path.join(args.out, "power.log")
    print(f"power_breakdown: computing power, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(args.power) + [os.path.join(HERE, "power_breakdown.tcl")],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        log_text = handle.read()
    failure = re.search(r"^power_breakdown: FAIL (.*)$", log_text, re.M)
    if failure:
        raise BreakdownError(failure.group(1))
    if status != 0:
        raise BreakdownError(f"the power run failed (status {status}), see {log_path}")
    annotated = re.search(r"^saif\s+(\d+)", log_text, re.M)
    if annotated is None:
        raise BreakdownError(f"no annotation count in {log_path}")
    groups = read_group_power(os.path.join(args.out, "groups.rpt"))
    full = read_cell_power(os.path.join(args.out, "cells.rpt"))
    held = read_cell_power(os.path.join(args.out, "cells_held.rpt"))
    print(f"power_breakdown: {annotated.group(1)} pins annotated, {len(full)} cells reported", flush=True)
    return groups, full, held


def add_up(core, full, held, unit_shares):
    """Add the cells' power into groups, units and levels."""
    dynamic = collections.defaultdict(collections.Counter)
    leakage = collections.defaultdict(collections.Counter)
    unit_power = collections.defaultdict(collections.Counter)
    per_place = collections.defaultdict(collections.Counter)
    register_power = {}
    for level_kind, place, name, kind, master in core.cells():
        key = cell_key(place, name)
        internal, switching, leak, _ = full[key]
        column = "tiles" if place else "top"
        place = place or "top"
        if kind == "sram":
            dynamic[("sram",)][column] += internal + switching
            leakage[("sram",)][column] += leak
            continue
        vt = VT.search(master)
        if vt is None:
            raise BreakdownError(f"cell {key} ({master}) has no Vt suffix")
        leakage[("leakage", vt.group(1))][column] += leak
        per_place[place]["leakage"] += leak
        if kind.startswith("clock "):
            _, clock, role = kind.split()
            dynamic[("clock", clock, role)][column] += internal + switching
            per_place[place]["clock"] += internal + switching
        elif kind == "register":
            clock = core.group_of[level_kind][name][4]
            pin_part = held[key][0]
            if pin_part > internal * (1 + TOLERANCE) + 1e-12:
                raise BreakdownError(f"register {key} draws more internal power with its data held")
            dynamic[("clock", clock, "pins")][column] += pin_part
            dynamic[("registers",)][column] += internal + switching - pin_part
            per_place[place]["clock"] += pin_part
            per_place[place]["registers"] += internal + switching - pin_part
            register_power[key] = (pin_part, internal + switching - pin_part)
        elif kind == "logic":
            for unit, part in unit_shares[level_kind][name].items():
                unit_power[(level_kind, unit)][column] += part * (internal + switching)
            dynamic[("logic",)][column] += internal + switching
            per_place[place]["logic"] += internal + switching
        else:
            dynamic[(kind,)][column] += internal + switching
            per_place[place][kind] += internal + switching
    return dynamic, leakage, unit_power, per_place, register_power


def check_sum(what, parts, total):
    if abs(parts - total) > TOLERANCE * max(abs(total), 1e-12):
        raise BreakdownError(f"the {what} add up to {milliwatts(parts):.3f} mW, not {milliwatts(total):.3f} mW")


def rate_groups(core, activity, cycles, full, register_power, pins_of, group_shares):
    """Rate every register group and estimate what an RTL enable would save."""
    def toggles(key):
        values = activity.get(key) if key else None
        return values[3] if values else 0

    found = collections.defaultdict(collections.Counter)
    words = collections.defaultdict(list)
    for level_kind, level in core.levels.items():
        for place in core.places(level_kind):
            for name, group_key in core.group_of[level_kind].items():
                clock = group_key[4]
                per_cycle = 1.0 / cycles.get(clock, 1.0)
                clock_net = core.registers[level_kind].get(name, (None, None, None))[2]
                clock_driver = core.driver_key(level_kind, place, clock_net) if clock_net else None
                keys = pins_of[(place, name)]
                pin_part, rest = register_power[cell_key(place, name)]
                edges = toggles(clock_driver) / 2.0 * per_cycle
                q_rate = toggles(keys.get("Q")) * per_cycle
                leaf = 0.0
                if clock_driver is not None and clock_driver[0]:
                    driver_power = full.get("/".join(clock_driver[0]))
                    if driver_power:
                        leaf = driver_power[1] / (len(level.loads.get(clock_net, [])) or 1)
                entry = found[group_key]
                entry["count"] += 1
                entry["edges"] += edges
                entry["q"] += q_rate
                entry["d"] += toggles(keys.get("D")) * per_cycle
                entry["pins"] += pin_part
                entry["leaf"] += leaf
                entry["rest"] += rest
                word = re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+$", "", name))
                words[(group_key, place, word)].append((edges, q_rate, pin_part + leaf))

    # Estimate how often each word must load
    # A word is taken to load at twice the toggle rate of its busiest bit, which holds for random
    # data and gives a smaller saving for counters and flags.
    for (group_key, _, _), bits in words.items():
        entry = found[group_key]
        edges = max(bit[0] for bit in bits)
        loads = min(edges, 2.0 * max(bit[1] for bit in bits))
        entry["words"] += 1
        entry["loads"] += loads * len(bits)
        if edges > 0:
            entry["clock_saving"] += sum(bit[2] for bit in bits) * (1.0 - loads / edges)

    # Add each group's share of the logic ahead of it
    per_cycle = 1.0 / cycles[core.clocks[0]]
    for level_kind, level in core.levels.items():
        for place in core.places(level_kind):
            prefix = (place,) if place else ()
            for name, kind in core.classes[level_kind].items():
                if kind != "logic":
                    continue
                internal, switching, _, _ = full[cell_key(place, name)]
                outputs = [level.driver[net][1] for net in level.outputs[name]]
                rate = sum(toggles((prefix + (name,), pin)) for pin in outputs) / max(len(outputs), 1) * per_cycle
                for (_, group_key), part in group_shares[level_kind][name].items():
                    if group_key is not None:
                        found[group_key]["cone"] += part * (internal + switching)
                        found[group_key]["cone_toggles"] += part * (internal + switching) * rate

    # Estimate what an enable would save
    # The logic ahead of a group is taken to evaluate at twice its mean toggle rate, at most once a
    # cycle, and only evaluations that load a word are needed. A datapath shared by several words
    # is judged against each word's loads alone, so its figure is an upper bound.
    candidates = []
    for key, entry in found.items():
        count = entry["count"]
        load_rate = entry["loads"] / count
        cone_rate = entry["cone_toggles"] / entry["cone"] if entry["cone"] > 0 else 0.0
        evaluations = min(1.0, 2.0 * cone_rate)
        data_saving = entry["cone"] * max(0.0, 1.0 - load_rate / evaluations) if evaluations > 0 else 0.0
        candidates.append({"level": key[0], "unit": key[1], "register": key[2], "gate": key[3], "clock": key[4],
                           "count": count, "words": entry["words"], "clock_rate": entry["edges"] / count,
                           "load_rate": load_rate, "q_rate": entry["q"] / count, "d_rate": entry["d"] / count,
                           "cone_rate": cone_rate, "pins_mw": milliwatts(entry["pins"]),
                           "leaf_mw": milliwatts(entry["leaf"]), "rest_mw": milliwatts(entry["rest"]),
                           "cone_mw": milliwatts(entry["cone"]),
                           "saving_mw": milliwatts(entry["clock_saving"] + data_saving),
                           "clock_saving_mw": milliwatts(entry["clock_saving"]), "data_saving_mw": milliwatts(data_saving)})
    candidates.sort(key=lambda entry: -entry["saving_mw"])
    return candidates


def write_tables(core, sums, standard_total, candidates, count):
    """Return the breakdown as reStructuredText tables."""
    dynamic, leakage, unit_power, per_place, _ = sums

    def cell(value):
        return f"{milliwatts(value):.2f}"

    def share(value):
        return f"{100.0 * value / standard_total:.1f}%"

    role_names = {"buffer": "buffers and inverters", "gate": "clock gates", "other": "other cells",
                  "pins": "register clock pins"}
    kind_rows = []
    for clock in core.clocks:
        counter = collections.Counter()
        for role in role_names:
            counter.update(dynamic.get(("clock", clock, role), {}))
        kind_rows.append((f"``{clock}`` network", counter))
    kind_rows.append(("Registers, data and outputs", dynamic[("registers",)]))
    kind_rows.append(("Logic", dynamic[("logic",)]))
    buffers = collections.Counter()
    for kind in ("hold", "repair", "boundary"):
        buffers.update(dynamic[(kind,)])
    kind_rows.append(("Hold, repair and boundary buffers", buffers))
    leaks = collections.Counter()
    for vt in VT_NAMES:
        leaks.update(leakage[("leakage", vt)])
    kind_rows.append(("Leakage", leaks))

    group_rows = []
    for clock in core.clocks:
        for role in role_names:
            counter = dynamic.get(("clock", clock, role))
            if counter is not None and sum(counter.values()) > 0:
                group_rows.append((f"``{clock}`` network, {role_names[role]}", counter))
    group_rows.append(("Registers, data and outputs", dynamic[("registers",)]))
    small_units = []
    small = collections.Counter()
    for level_kind in ("top", "tile"):
        units = sorted(((unit, counter) for (kind, unit), counter in unit_power.items() if kind == level_kind),
                       key=lambda item: -sum(item[1].values()))
        for unit, counter in units:
            if sum(counter.values()) < 0.005e-3:
                small_units.append(unit)
                small.update(counter)
            else:
                group_rows.append((f"Logic, {unit}" if " " in unit else f"Logic, ``{unit}``", counter))
    if small_units:
        group_rows.append(("Logic, other units", small))
    group_rows.append(("Hold buffers", dynamic[("hold",)]))
    group_rows.append(("Setup and repair buffers", dynamic[("repair",)]))
    group_rows.append(("Boundary buffers", dynamic[("boundary",)]))
    for vt in VT_NAMES:
        group_rows.append((f"Leakage, {VT_NAMES[vt]}", leakage[("leakage", vt)]))

    top_total = sum(per_place["top"].values())
    sram = dynamic[("sram",)]["top"] + leakage[("sram",)]["top"]
    text = []
    for title, rows in (("Power by kind", kind_rows), ("Power by group", group_rows)):
        body = [[label, cell(counter["top"]), cell(counter["tiles"]), cell(counter["top"] + counter["tiles"]),
                 share(counter["top"] + counter["tiles"])] for label, counter in rows]
        body.append(["Standard cells", cell(top_total), cell(standard_total - top_total), cell(standard_total),
                     "100.0%"])
        body.append(["SRAMs, estimate", cell(sram), "", cell(sram), ""])
        text += [title, "", table(["Group", "Top (mW)", "Tiles (mW)", "Core (mW)", "Share"], body), ""]
    text.append(f"Setup and repair buffers are the cells named {REPAIR_PATTERNS}. Boundary buffers are "
                f"{BOUNDARY_PATTERNS}, outside the clock networks. Other units: {', '.join(small_units) or 'none'}.")

    level_rows = []
    for place in ["top"] + core.tiles:
        counter = per_place[place]
        level_rows.append([place if place != "top" else "top's own", cell(counter["clock"]),
                           cell(counter["registers"]), cell(counter["logic"]),
                           cell(counter["hold"] + counter["repair"] + counter["boundary"]), cell(counter["leakage"]),
                           cell(sum(counter.values())), share(sum(counter.values()))])
    text += ["", "Power by level", "", table(["Level", "Clock", "Registers", "Logic", "Buffers", "Leakage",
                                              "Total (mW)", "Share"], level_rows)]

    candidate_rows = []
    for entry in candidates[:count]:
        candidate_rows.append([entry["level"], f"``{entry['register']}``", f"``{entry['gate']}``",
                               f"{entry['count']}", f"{entry['clock_rate']:.2f}", f"{entry['load_rate']:.3f}",
                               f"{entry['q_rate']:.3f}", f"{entry['cone_rate']:.3f}",
                               f"{entry['pins_mw'] + entry['leaf_mw']:.2f}", f"{entry['cone_mw']:.2f}",
                               f"{entry['clock_saving_mw']:.2f}", f"{entry['data_saving_mw']:.2f}"])
    text += ["", "Register groups", "",
             table(["Level", "Register", "Clock gate", "Flops", "Clock", "Load", "Q", "Logic", "Clock (mW)",
                    "Logic (mW)", "Saved clock", "Saved logic"], candidate_rows)]
    return text, top_total, len(group_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power tool and its options")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="attn_top")
    parser.add_argument("--tile", default="attn_tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--saif", required=True, help="pin-level activity of the workload window")
    parser.add_argument("--scope", default="attn_top_tb/dut")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--candidates", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    inputs = [(args.top_netlist, "top netlist"), (args.tile_netlist, "tile netlist"), (args.top_spef, "top SPEF"),
              (args.tile_spef, "tile SPEF"), (args.sdc, "constraints"), (args.saif, "activity")]
    inputs += [(path, "Liberty file") for path in args.libs.split()]
    for path, what in inputs:
        if not os.path.isfile(path):
            raise BreakdownError(f"{what} {path} is missing")
    if not lef_files:
        raise BreakdownError(f"no LEF file matches {' '.join(args.lef)}")
    os.makedirs(args.out, exist_ok=True)

    # Read both levels
    core = Core(args, read_lef_pins(lef_files))
    print(f"power_breakdown: {len(core.top.instances) - len(core.tiles)} top cells, {len(core.tiles)} tiles of "
          f"{len(core.tile.instances)} cells", flush=True)

    # Read the window's activity
    scope = args.scope.split("/")
    duration, activity = read_pin_saif(args.saif, scope)
    cycles = {}
    for clock in args.clocks:
        values = activity.get(((), clock))
        if values is None or values[3] == 0:
            raise BreakdownError(f"the activity has no toggles on the clock port {clock}")
        cycles[clock] = values[3] / 2.0
    print(f"power_breakdown: {len(activity)} pins with activity over {duration / 1000:.1f} ns, "
          + ", ".join(f"{count:.0f} {clock} cycles" for clock, count in cycles.items()), flush=True)

    # Check that the activity covers the cell outputs
    # A net-level file, or one from another netlist, leaves most outputs without activity.
    outputs = list(core.output_keys())
    bare = sum(1 for key in outputs if key not in activity)
    if bare > MISSING_SHARE * len(outputs):
        raise BreakdownError(f"{bare} of {len(outputs)} cell outputs have no activity in {args.saif}, "
                             f"which must be the pin-level activity of this netlist")
    print(f"power_breakdown: {len(outputs) - bare} of {len(outputs)} cell outputs have activity", flush=True)

    # Trace the clocks and classify the cells
    core.trace()

    # Hold every register's data pins and outputs
    pins_of, held = core.register_pins()
    missing = sum(1 for key in held if key not in activity)
    held_saif = os.path.join(args.out, "held.pins.saif")
    count = write_held_saif(args.saif, held_saif, scope, held)
    print(f"power_breakdown: {count} pins held still in {held_saif}, {missing} held pins without activity", flush=True)

    # Compute the power of every cell twice
    groups, full, held_power = compute_power(args, held_saif)

    # Match the reported cells to the netlists
    expected = {cell_key(place, name) for _, place, name, _, _ in core.cells()}
    unknown = [name for name in full if name not in expected]
    absent = [name for name in expected if name not in full or name not in held_power]
    if unknown or absent:
        raise BreakdownError(f"the power report and the netlists disagree: {len(unknown)} reported cells unknown "
                             f"({', '.join(unknown[:3])}), {len(absent)} cells not reported ({', '.join(absent[:3])})")

    # Check the cells against the report's total
    macro = groups["Macro"][3] + groups.get("Pad", (0, 0, 0, 0))[3]
    standard_total = groups["Total"][3] - macro
    check_sum("cells", sum(power[3] for power in full.values()), groups["Total"][3])
    check_sum("SRAMs", sum(full[cell_key(place, name)][3] for _, place, name, kind, _ in core.cells()
                           if kind == "sram"), macro)
    print(f"power_breakdown: standard cells {milliwatts(standard_total):.3f} mW, SRAMs {milliwatts(macro):.3f} mW, "
          f"total {milliwatts(groups['Total'][3]):.3f} mW", flush=True)

    # Add up the groups
    group_shares, unit_shares = core.shares()
    sums = add_up(core, full, held_power, unit_shares)
    dynamic, leakage, unit_power, per_place, register_power = sums

    # Check that the parts add up
    check_sum("groups", sum(sum(counter.values()) for key, counter in list(dynamic.items()) + list(leakage.items())
                            if key != ("sram",)), standard_total)
    check_sum("units", sum(sum(counter.values()) for counter in unit_power.values()),
              sum(dynamic[("logic",)].values()))
    check_sum("levels", sum(sum(counter.values()) for counter in per_place.values()), standard_total)
    clock_cells = sum(sum(full[cell_key(place, name)][:3]) for _, place, name, kind, _ in core.cells()
                      if kind.startswith("clock "))
    print(f"power_breakdown: clock cells {milliwatts(clock_cells):.3f} mW, the report's clock group "
          f"{milliwatts(groups['Clock'][3]):.3f} mW")

    # Rate every register group
    candidates = rate_groups(core, activity, cycles, full, register_power, pins_of, group_shares)
    with open(os.path.join(args.out, "register_groups.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(candidates[0]))
        writer.writeheader()
        for entry in candidates:
            writer.writerow({field: (f"{value:.5f}" if isinstance(value, float) else value)
                             for field, value in entry.items()})

    # Write the tables
    text, top_total, group_count = write_tables(core, sums, standard_total, candidates, args.candidates)
    with open(os.path.join(args.out, "breakdown.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"FIGURE standard_cell_mw {milliwatts(standard_total):.3f}")
    print(f"FIGURE sram_mw {milliwatts(macro):.3f}")
    print(f"FIGURE tiles_mw {milliwatts(standard_total - top_total):.3f}")
    print(f"FIGURE top_mw {milliwatts(top_total):.3f}")
    print(f"power_breakdown: PASS {len(expected)} cells in {group_count} groups add up to "
          f"{milliwatts(standard_total):.3f} mW within {100 * TOLERANCE:.1f}%, in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BreakdownError, OSError, ValueError, KeyError) as error:
        print(f"power_breakdown: FAIL {error}")
        sys.exit(1)

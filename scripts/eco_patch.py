#!/usr/bin/env python3
"""Functional patch of a routed netlist from the synthesized netlist of the changed RTL"""

import argparse
import functools
import gzip
import random
import re
import subprocess
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    print(f"eco_patch: FAIL {message}", flush=True)
    sys.exit(1)


# Cell functions from Liberty
def brace_pairs(text):
    pairs = {}
    stack = []
    for match in re.finditer(r"[{}]", text):
        if match.group() == "{":
            stack.append(match.start())
        elif stack:
            pairs[stack.pop()] = match.start()
    return pairs


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        pairs = brace_pairs(text)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():pairs[match.end() - 1]]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pairs[match.end() + pin.end() - 1]]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


@functools.lru_cache(maxsize=None)
def compile_function(text):
    expression = text.strip().replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), "<liberty>", "eval")


# Structural Verilog
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit[1:] if bit.startswith("\\") else bit
            elif net:
                connections[pin] = net[1:] if net.startswith("\\") else net
        if connections:
            instances[name] = (master, connections)
    return module, ports, instances


class Design:
    """One netlist with its nets' drivers and a simulated value for each net"""

    def __init__(self, netlist, cells, path):
        self.module, self.ports, self.instances = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            pins = cells.get(master, {}).get("pins")
            if pins is None:
                fail(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in connections.items():
                direction = pins.get(pin, pins.get(pin.split("[")[0], ("input", None)))[0]
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def is_register(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def start_key(self, net):
        """Start point that a net stands for, or None for a combinational net"""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        cell = self.cells[master]
        function = cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0], ("output", None)))[1]
        if cell["sequential"] or function is None or re.search(r"\bI?Q", function or ""):
            return ("pin", f"{name}/{pin}")
        return None

    def evaluate(self, net, start_values):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.start_key(current)
            if key is not None:
                self.values[current] = start_values(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            pins = self.cells[master]["pins"]
            inputs = [p for p, (direction, _) in pins.items() if direction == "input"]
            missing = [connections[p] for p in inputs if p in connections and connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = pins[pin][1]
            variables = {p: self.values[connections[p]] if p in connections else 0 for p in inputs}
            self.values[current] = eval(compile_function(function), {}, {"v": variables}) & MASK
            stack.pop()
        return self.values[net]


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Liberty functions as SMT-LIB terms
def smt_function(text, variables):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()]|'", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            take()
        elif token == "!":
            value = f"(not {primary()})"
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = variables[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Equivalence of nets by the SMT solver, from the start points up"""

    def __init__(self, solver):
        self.solver = solver
        self.calls = 0

    def cone(self, view, net, prefix, lines, names, starts):
        if (prefix, net) in names:
            return names[(prefix, net)]
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in names:
                stack.pop()
                continue
            gate = view(current)
            if gate[0] == "start":
                symbol = "s" + str(len(starts) + 1) if gate[1] not in starts else starts[gate[1]]
                starts[gate[1]] = symbol
                names[(prefix, current)] = symbol
                stack.pop()
                continue
            _, function, inputs = gate
            missing = [n for n in inputs.values() if (prefix, n) not in names]
            if missing:
                stack.extend(missing)
                continue
            symbol = f"{prefix}{len(names) + 1}"
            term = smt_function(function, {pin: names[(prefix, n)] for pin, n in inputs.items()})
            lines.append(f"(define-fun {symbol} () Bool {term})")
            names[(prefix, current)] = symbol
            stack.pop()
        return names[(prefix, net)]

    def holds(self, nets, formula):
        """True when the formula over the nets' symbols {0}, {1}, ... holds for every start state"""
        lines, names, starts = [], {}, {}
        symbols = [self.cone(view, net, f"n{index}_", lines, names, starts)
                   for index, (view, net) in enumerate(nets)]
        text = "".join(f"(declare-const {symbol} Bool)\n" for symbol in starts.values())
        text += "\n".join(lines) + f"\n(assert (not {formula.format(*symbols)}))\n(check-sat)\n"
        self.calls += 1
        result = subprocess.run([self.solver, "-in", "-smt2"], input=text, capture_output=True, text=True,
                                timeout=600)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            fail(f"the solver gave no answer ({answer[:200] or result.stderr.strip()[:200]})")
        return answer == "unsat"

    def equal(self, view_a, net_a, view_b, net_b):
        return self.holds([(view_a, net_a), (view_b, net_b)], "(= {0} {1})")

    def patterns(self, nets, formula, count):
        """Up to count start-point assignments that satisfy the formula, each a different one"""
        found = []
        blocks = []
        for _ in range(count):
            blocked = formula if not blocks else f"(and {formula} {' '.join(blocks)})"
            lines, names, starts = [], {}, {}
            symbols = [self.cone(view, net, f"n{index}_", lines, names, starts)
                       for index, (view, net) in enumerate(nets)]
            keys = {symbol: key for key, symbol in starts.items()}
            text = "".join(f"(declare-const {symbol} Bool)\n" for symbol in starts.values())
            text += "\n".join(lines) + f"\n(assert {blocked.format(*symbols)})\n(check-sat)\n"
            text += "(get-value (" + " ".join(keys) + "))\n"
            self.calls += 1
            result = subprocess.run([self.solver, "-in", "-smt2"], input=text, capture_output=True, text=True,
                                    timeout=600)
            answer = result.stdout.split("\n")[0].strip()
            if answer == "unsat":
                break
            if answer != "sat":
                fail(f"the solver gave no answer ({result.stdout.strip()[:200] or result.stderr.strip()[:200]})")
            values = dict(re.findall(r"\((s\d+) (true|false)\)", result.stdout))
            assignment = {keys[symbol]: value == "true" for symbol, value in values.items()}
            found.append(assignment)
            clause = " ".join(f"(not (= {symbol} {values[symbol]}))" for symbol in values)
            blocks.append(f"(or {clause})".replace("{", "{{").replace("}", "}}"))
        return found


def pattern_value(view, net, patterns, cache):
    """Value of a net under packed start-point patterns, one bit a pattern"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        gate = view(current)
        if gate[0] == "start":
            cache[current] = patterns.get(gate[1], 0)
            stack.pop()
            continue
        _, function, inputs = gate
        missing = [n for n in inputs.values() if n not in cache]
        if missing:
            stack.extend(missing)
            continue
        variables = {pin: cache[n] for pin, n in inputs.items()}
        cache[current] = eval(compile_function(function), {}, {"v": variables}) & MASK
        stack.pop()
    return cache[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the places of reused nets")
    parser.add_argument("--beside", action="append", default=[], help="NEW=OLD: a new register's neighbour")
    parser.add_argument("--register-cell", required=True, help="scan flop for new registers")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--candidates", type=int, default=8, help="reused nets tried for each new net")
    parser.add_argument("--examples", type=int, default=16, help="solver examples of an added case")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--and-or-cell", default="AO21x1_ASAP7_75t_R")
    parser.add_argument("--inverter-cell", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco", help="first word of the names of new cells and nets")
    parser.add_argument("--substitute", action="store_true",
                        help="first mend next states by giving one base net, or one load of it, a new function")
    parser.add_argument("--substitute-reach", type=int, default=64,
                        help="most end points that a substituted net may reach")
    parser.add_argument("--substitute-refinements", type=int, default=200,
                        help="most counterexamples that the substitution search takes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlists = [read_netlist(arguments.base), read_netlist(arguments.changed)]
    wanted = {master for _, _, instances in netlists for master, _ in instances.values()}
    wanted.update([arguments.register_cell, arguments.or_cell, arguments.and_or_cell])
    if arguments.substitute:
        wanted.update([arguments.inverter_cell, arguments.and_cell])
    cells = read_liberty(arguments.liberty, wanted)
    log(f"{len(cells)} cells read from {len(arguments.liberty)} libraries")
    base = Design(netlists[0], cells, arguments.base)
    changed = Design(netlists[1], cells, arguments.changed)
    log(f"base {len(base.instances)} instances, changed RTL {len(changed.instances)} instances")
    prover = Prover(arguments.solver)

    # Start points by RTL name, so that both netlists share them
    def normal(key):
        kind, name = key
        if kind == "pin":
            instance, pin = name.rsplit("/", 1)
            name = f"{register_name(instance)}/{pin}"
        return (kind, name)

    generator = random.Random(arguments.seed)
    start_cache = {}

    def start_values(key):
        key = normal(key)
        if key not in start_cache:
            start_cache[key] = generator.getrandbits(WIDTH)
        return start_cache[key]

    def view_of(design, extra=None, rewired_pins=None):
        def view(net):
            if extra and net in extra:
                return extra[net]
            key = design.start_key(net)
            if key is not None:
                return ("start", normal(key))
            name, pin = design.driver[net]
            master, connections = design.instances[name]
            pins = design.cells[master]["pins"]
            inputs = {p: connections[p] for p, (d, _) in pins.items() if d == "input" and p in connections}
            if rewired_pins:
                inputs = {p: rewired_pins.get((name, p), n) for p, n in inputs.items()}
            return ("gate", pins[pin][1], inputs)
        return view

    base_view = view_of(base)
    changed_view = view_of(changed)

    # Registers of each netlist by RTL name
    base_registers = {register_name(n): n for n in base.instances if base.is_register(n)}
    changed_registers = {register_name(n): n for n in changed.instances if changed.is_register(n)}
    new_registers = sorted(set(changed_registers) - set(base_registers))
    lost_registers = sorted(set(base_registers) - set(changed_registers))
    if lost_registers:
        fail(f"registers missing from the changed netlist: {' '.join(lost_registers[:10])}")
    log(f"new registers: {' '.join(new_registers) or 'none'}")

    # End points: next states, macro inputs and output ports
    def endpoints(design, registers):
        points = {}
        for rtl_name, name in registers.items():
            connections = design.instances[name][1]
            if "D" in connections:
                points[("D", rtl_name)] = connections["D"]
        for name, (master, connections) in design.instances.items():
            pins = design.cells[master]["pins"]
            if design.cells[master]["sequential"] or not pins:
                continue
            if all(f is None for d, f in pins.values() if d == "output"):
                for pin, net in connections.items():
                    if pin.startswith("scan_"):
                        continue
                    if pins.get(pin, pins.get(pin.split("[")[0], ("input",)))[0] == "input":
                        points[("macro", f"{name}/{pin}")] = net
        for port, direction in design.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    # Nets of the changed netlist that a new register reaches
    new_outputs = set()
    for rtl_name in new_registers:
        new_outputs.update(net for pin, net in changed.instances[changed_registers[rtl_name]][1].items()
                           if pin in ("Q", "QN"))
    reached = set(new_outputs)
    frontier = list(new_outputs)
    while frontier:
        net = frontier.pop()
        for name, pin in changed.loads.get(net, []):
            master = changed.instances[name][0]
            if changed.cells[master]["sequential"]:
                continue
            for out_pin, out_net in changed.instances[name][1].items():
                if changed.cells[master]["pins"].get(out_pin, ("input",))[0] == "output" and out_net not in reached:
                    reached.add(out_net)
                    frontier.append(out_net)

    # Compare every end point: by simulation, and by proof where a new register reaches it
    base_points = endpoints(base, base_registers)
    changed_points = endpoints(changed, changed_registers)
    changed_ends = []
    proved = 0
    for key, net in sorted(changed_points.items()):
        if key[0] == "D" and key[1] in new_registers:
            changed_ends.append(key)
            continue
        if key not in base_points:
            fail(f"{key[0]} {key[1]} has no counterpart in the base netlist")
        if changed.evaluate(net, start_values) != base.evaluate(base_points[key], start_values):
            changed_ends.append(key)
        elif net in reached:
            proved += 1
            if not prover.equal(changed_view, net, base_view, base_points[key]):
                changed_ends.append(key)
    log(f"{len(changed_points)} end points compared by simulation, {proved} of them reached by a new register "
        f"also by proof; new or changed: " + " ".join(f"{kind}:{name}" for kind, name in changed_ends))
    if any(kind != "D" for kind, _ in changed_ends):
        fail("a port or macro input changed, which this patch cannot do")

    # Places of the base cells
    places = {}
    with open(arguments.def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    # Signatures of the base nets that a new gate may read
    # Clock nets and output ports are left out, so that no new load lands on a tree or a pin.
    signatures = {}
    signatures_of_nets = []
    for net in list(base.driver) + [p for p, d in base.ports.items() if d == "input"]:
        if net.startswith("clknet") or net in ("clk", "hclk") or base.ports.get(net) == "output":
            continue
        signatures.setdefault(base.evaluate(net, start_values), []).append(net)
        signatures_of_nets.append(net)

    def distance(net, anchor):
        place = places.get(base.driver[net][0]) if net in base.driver else None
        if place is None or anchor is None:
            return (1, 0, net)
        return (0, abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net)

    # Rebuild each new or changed next state from the changed netlist's gates
    # A net whose function the base already computes, by simulation and then by proof, is taken
    # from the base, the one nearest to the register's neighbour. Only the other gates are created.
    beside = dict(item.split("=", 1) for item in arguments.beside)
    created = []
    resolved = {}
    patched_drivers = {}
    excluded = set()

    def resolve(net, anchor):
        if net in resolved:
            return resolved[net]
        key = changed.start_key(net)
        if key is not None and key[0] == "pin":
            instance, pin = key[1].rsplit("/", 1)
            if register_name(instance) in new_registers:
                resolved[net] = f"{arguments.prefix}_{register_name(instance)}_{pin.lower()}"
                patched_drivers[resolved[net]] = ("start", normal(key))
                return resolved[net]
        value = changed.evaluate(net, start_values)
        reusable = [n for n in signatures.get(value, []) if n not in excluded]
        for candidate in sorted(reusable, key=lambda n: distance(n, anchor))[:arguments.candidates]:
            if prover.equal(changed_view, net, base_view, candidate):
                resolved[net] = candidate
                return candidate
        if key is not None:
            fail(f"start point {key[1]} of the changed netlist has no net in the base")
        name, pin = changed.driver[net]
        master, pins = changed.instances[name]
        inputs = {}
        for input_pin, input_net in pins.items():
            if cells[master]["pins"][input_pin][0] == "input":
                inputs[input_pin] = resolve(input_net, anchor)
        output = f"{arguments.prefix}_net_{len(created) + 1}"
        resolved[net] = output
        function = cells[master]["pins"][pin][1]
        created.append({"name": f"{arguments.prefix}_cell_{len(created) + 1}", "master": master, "inputs": inputs,
                        "output": {pin: output}, "anchor": anchor})
        patched_drivers[output] = ("gate", function, inputs)
        return output

    def create(master, inputs, pin, anchor):
        output = f"{arguments.prefix}_net_{len(created) + 1}"
        created.append({"name": f"{arguments.prefix}_cell_{len(created) + 1}", "master": master, "inputs": inputs,
                        "output": {pin: output}, "anchor": anchor})
        patched_drivers[output] = ("gate", cells[master]["pins"][pin][1], inputs)
        return output

    # A next state that only gains terms keeps its old cone
    # Where the old next state implies the new one, the new one is sought as the old one OR a net,
    # or OR the AND of two nets, of the changed netlist's cone, and only that term is built. The
    # candidates must be 1 wherever the new next state is 1 and the old one 0, which the solver's
    # examples of that case sift before each proof.
    def added_term(old, new, anchor):
        pair = [(base_view, old), (changed_view, new)]
        if not prover.holds(pair, "(=> {0} {1})"):
            return None
        examples = prover.patterns(pair, "(and (not {0}) {1})", arguments.examples)
        packed = {}
        for index, example in enumerate(examples):
            for key, value in example.items():
                if value:
                    packed[key] = packed.get(key, 0) | (1 << index)
        everywhere = (1 << len(examples)) - 1
        cone = []
        seen = set()
        frontier = [new]
        while frontier:
            net = frontier.pop(0)
            if net in seen:
                continue
            seen.add(net)
            cone.append(net)
            gate = changed_view(net)
            if gate[0] == "gate":
                frontier.extend(gate[2].values())
        cache = {}
        new_value = changed.evaluate(new, start_values)
        candidates = [net for net in cone[1:]
                      if pattern_value(changed_view, net, packed, cache) & everywhere == everywhere]
        value = {net: changed.evaluate(net, start_values) for net in candidates}

        # Try the smallest cones first, since their terms are the cheapest to build
        def cone_size(net):
            seen = set()
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                gate = changed_view(current)
                if gate[0] == "gate":
                    frontier.extend(gate[2].values())
            return len(seen)

        size = {net: cone_size(net) for net in candidates}
        candidates.sort(key=lambda net: (size[net], net))
        log(f"{len(examples)} examples of the added case, {len(cone)} nets in the new cone, "
            f"{len(candidates)} nets true in every example")
        for net in candidates:
            if value[net] & ~new_value:
                continue
            if prover.holds(pair + [(changed_view, net)], "(= {1} (or {0} {2}))"):
                return create(arguments.or_cell, {"A": resolve(net, anchor), "B": old}, "Y", anchor)
        pairs = sorted(((first, second) for index, first in enumerate(candidates) for second in candidates[index + 1:]),
                       key=lambda item: (size[item[0]] + size[item[1]], item))
        for first, second in pairs:
            if value[first] & value[second] & ~new_value:
                continue
            nets = [(changed_view, first), (changed_view, second)]
            if prover.holds(pair + nets, "(= {1} (or {0} (and {2} {3})))"):
                inputs = {"A1": resolve(first, anchor), "A2": resolve(second, anchor), "B": old}
                return create(arguments.and_or_cell, inputs, "Y", anchor)
        return None

    # Mend several next states at one net of the base
    # A base net, or one load of it, takes a changed net, its complement, or itself ANDed or ORed with
    # one, where that makes every end point it reaches equal to the changed netlist's. The simulated
    # patterns in which only one forced value serves pick the cheapest candidate, and the solver
    # proves it at every end point. A failed proof adds its counterexample to the patterns.
    substitutions = []
    mended = set()
    changed_keys = [key for key in changed_ends if key[1] not in new_registers]
    if arguments.substitute and changed_keys:
        examples = []
        for key in changed_keys:
            pair = [(base_view, base_points[key]), (changed_view, changed_points[key])]
            examples.extend(prover.patterns(pair, "(not (= {0} {1}))", arguments.examples))
        wide = {}

        def restart():
            wide.update(mask=(1 << (WIDTH + len(examples))) - 1, starts={}, base={}, changed={})

        def wide_start(key):
            key = normal(key)
            if key not in wide["starts"]:
                value = start_values(key)
                for index, example in enumerate(examples):
                    if example.get(key, (value >> index) & 1):
                        value |= 1 << (WIDTH + index)
                wide["starts"][key] = value
            return wide["starts"][key]

        def wide_value(view, net, cache, forced=None, fan=()):
            # Forced maps (instance, pin) of the base to a value, which only the nets in fan see
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                if forced is not None and current not in fan:
                    cache[current] = wide_value(base_view, current, wide["base"])
                    stack.pop()
                    continue
                gate = view(current)
                if gate[0] == "start":
                    cache[current] = wide_start(gate[1])
                    stack.pop()
                    continue
                _, function, inputs = gate
                if forced is not None:
                    name = base.driver[current][0]
                    inputs = {p: forced.get((name, p), n) for p, n in inputs.items()}
                missing = [n for n in inputs.values() if isinstance(n, str) and n not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                variables = {p: n if isinstance(n, int) else cache[n] for p, n in inputs.items()}
                cache[current] = eval(compile_function(function), {}, {"v": variables}) & wide["mask"]
                stack.pop()
            return cache[net]

        keys_of_net = {}
        for key, net in base_points.items():
            keys_of_net.setdefault(net, []).append(key)
        point_of_pin = {}
        for key in base_points:
            if key[0] == "D":
                point_of_pin[(base_registers[key[1]], "D")] = key
            elif key[0] == "macro":
                point_of_pin[tuple(key[1].rsplit("/", 1))] = key

        def is_gate(name):
            master = base.instances[name][0]
            return not cells[master]["sequential"] and any(
                d == "output" and f is not None for d, f in cells[master]["pins"].values())

        def outputs_of(name):
            pins = cells[base.instances[name][0]]["pins"]
            return [n for p, n in base.instances[name][1].items() if pins.get(p, ("input",))[0] == "output"]

        def cone_of(view, nets):
            seen = set()
            frontier = list(nets)
            while frontier:
                net = frontier.pop()
                if net in seen:
                    continue
                seen.add(net)
                gate = view(net)
                if gate[0] == "gate":
                    frontier.extend(gate[2].values())
            return seen

        def reach_of(pins):
            # Nets after the pins and the end points that they reach, or None where a scan, clock or
            # unlisted pin is reached
            fan = set()
            points = set(point_of_pin[pin] for pin in pins if pin in point_of_pin)
            frontier = []
            for name, pin in pins:
                if pin in ("SI", "SE", "CLK") or pin.startswith("scan_"):
                    return None
                if is_gate(name):
                    frontier.extend(outputs_of(name))
                elif (name, pin) not in point_of_pin:
                    return None
            while frontier:
                net = frontier.pop()
                if net in fan:
                    continue
                fan.add(net)
                points.update(keys_of_net.get(net, []))
                for name, pin in base.loads.get(net, []):
                    if pin in ("SI", "SE", "CLK") or pin.startswith("scan_"):
                        return None
                    if is_gate(name):
                        frontier.extend(outputs_of(name))
                    elif (name, pin) not in point_of_pin:
                        return None
            return fan, points

        # Candidates: the base nets of the old cones, whole or one load at a time
        clock_nets = {net for net, items in base.loads.items()
                      if any(pin in ("CLK", "SE") for _, pin in items) or net.startswith("clknet")}
        base_cone = sorted(cone_of(base_view, [base_points[key] for key in changed_keys]) - clock_nets)
        changed_cone = sorted(cone_of(changed_view, [changed_points[key] for key in changed_keys]))
        candidates = []
        for net in base_cone:
            pins = sorted((name, pin) for name, pin in base.loads.get(net, []) if pin != "SI")
            for choice in [tuple(pins)] + ([(pin,) for pin in pins] if len(pins) > 1 else []):
                direct = {point_of_pin[pin] for pin in choice if pin in point_of_pin}
                if not choice or len(direct) == len(choice):
                    continue
                reach = reach_of(choice)
                if reach is None or len(reach[1]) > arguments.substitute_reach:
                    continue
                if any(point in changed_keys for point in reach[1]):
                    candidates.append({"net": net, "pins": choice, "fan": reach[0], "points": reach[1],
                                       "direct": direct})
        log(f"substitution: {len(base_cone)} base nets in the old cones, {len(candidates)} nets or pins "
            f"that reach a changed next state, {len(changed_cone)} changed nets")

        def needs(candidate):
            # Patterns in which only one value of the candidate serves, and that value
            serves = {}
            for value in (0, wide["mask"]):
                forced = {pin: value for pin in candidate["pins"]}
                cache = {}
                good = wide["mask"]
                for point in candidate["points"]:
                    if point in candidate["direct"]:
                        got = value
                    else:
                        got = wide_value(base_view, base_points[point], cache, forced, candidate["fan"])
                    want = wide_value(changed_view, changed_points[point], wide["changed"])
                    good &= ~(got ^ want)
                serves[value] = good & wide["mask"]
            if serves[0] | serves[wide["mask"]] != wide["mask"]:
                return None
            care = serves[0] ^ serves[wide["mask"]]
            return care, serves[wide["mask"]] & care

        def new_gates(net, signatures_now):
            # Gates that resolve would create for a changed net, judged by signature
            seen = set()
            count = 0
            frontier = [net]
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if changed.start_key(current) is not None:
                    continue
                value = wide_value(changed_view, current, wide["changed"])
                if any(n not in excluded for n in signatures_now.get(value, [])):
                    continue
                count += 1
                frontier.extend(changed_view(current)[2].values())
            return count

        def combined_view(pins, substitute):
            # The base with the pins reading the substitute, beside the changed netlist
            def view(current):
                if current == "substitute:":
                    return substitute
                if current.startswith("changed:"):
                    gate = changed_view(current[8:])
                    if gate[0] == "start":
                        return gate
                    return ("gate", gate[1], {p: "changed:" + n for p, n in gate[2].items()})
                gate = base_view(current)
                if gate[0] == "start":
                    return gate
                name = base.driver[current][0]
                return ("gate", gate[1], {p: "substitute:" if (name, p) in pins else n for p, n in gate[2].items()})
            return view

        forms = [("net", False), ("net", True), ("and", False), ("and", True), ("or", False), ("or", True)]
        refinements = 0
        tries = 0
        stale = True
        while True:
            if stale:
                restart()
                signatures_now = {}
                for net in signatures_of_nets:
                    signatures_now.setdefault(wide_value(base_view, net, wide["base"]), []).append(net)
                changed_values = [(net, wide_value(changed_view, net, wide["changed"])) for net in changed_cone]
                rebuild_cost = {key: new_gates(changed_points[key], signatures_now) for key in changed_keys}
                for candidate in candidates:
                    candidate["needs"] = needs(candidate)
                stale = False
            best = None
            for candidate in candidates:
                if candidate["needs"] is None or candidate["fan"] & excluded or candidate["net"] in excluded:
                    continue
                fixes = sorted(point for point in candidate["points"] if point in changed_keys and point not in mended)
                if not fixes:
                    continue
                care, need = candidate["needs"]
                saving = sum(rebuild_cost[point] for point in fixes)
                old = wide_value(base_view, candidate["net"], wide["base"])
                for net, value in changed_values:
                    for form, inverted in forms:
                        image = ~value & wide["mask"] if inverted else value
                        if form == "and":
                            image &= old
                        elif form == "or":
                            image |= old
                        if (image ^ need) & care:
                            continue
                        cost = new_gates(net, signatures_now) + inverted + (form != "net")
                        key = (cost - saving, len(candidate["points"]), cost, candidate["net"], candidate["pins"],
                               net, form, inverted)
                        if cost < saving and (best is None or key < best[0]):
                            best = (key, {"candidate": candidate, "target": net, "form": form, "inverted": inverted,
                                          "cost": cost, "fixes": fixes})
            if best is None:
                break
            option = best[1]
            candidate = option["candidate"]
            term = "!B" if option["inverted"] else "B"
            function = {"net": term, "and": f"A&{term}", "or": f"A|{term}"}[option["form"]]
            view = combined_view(candidate["pins"], ("gate", function, {"A": candidate["net"],
                                                                          "B": "changed:" + option["target"]}))
            tries += 1
            failed = None
            for point in sorted(candidate["points"]):
                mine = "substitute:" if point in candidate["direct"] else base_points[point]
                if not prover.equal(changed_view, changed_points[point], view, mine):
                    failed = (point, mine)
                    break
            if failed is not None:
                counterexample = prover.patterns([(changed_view, changed_points[failed[0]]), (view, failed[1])],
                                                 "(not (= {0} {1}))", 1)
                if not counterexample:
                    fail(f"the solver gave no counterexample at {failed[0][1]}")
                examples.extend(counterexample)
                refinements += 1
                stale = True
                if refinements > arguments.substitute_refinements:
                    log(f"substitution: stopped after {refinements} counterexamples")
                    break
                continue
            substitutions.append({"net": candidate["net"], "pins": candidate["pins"], "target": option["target"],
                                  "form": option["form"], "inverted": option["inverted"],
                                  "points": candidate["points"]})
            excluded.update(candidate["fan"])
            mended.update(option["fixes"])
            term = ("NOT " if option["inverted"] else "") + option["target"]
            shown = {"net": term, "and": f"{candidate['net']} AND {term}", "or": f"{candidate['net']} OR {term}"}
            log(f"substitute {' '.join(f'{n}/{p}' for n, p in candidate['pins'])} (net {candidate['net']}) by "
                f"{shown[option['form']]} of the changed netlist, about {option['cost']} new gates: "
                f"{len(candidate['points'])} end points proved, mending "
                + " ".join(f"{kind}:{name}" for kind, name in option["fixes"]))
        log(f"substitution: {len(substitutions)} taken after {tries} tries and {refinements} counterexamples, "
            f"{len(mended)} of {len(changed_keys)} changed next states mended")

    registers = []
    rewired = []
    inverters = {}
    for substitution in substitutions:
        anchor = places.get(substitution["pins"][0][0])
        target = resolve(substitution["target"], anchor)
        if substitution["inverted"]:
            if target not in inverters:
                inverters[target] = create(arguments.inverter_cell, {"A": target}, "Y", anchor)
            target = inverters[target]
        if substitution["form"] != "net":
            master = arguments.and_cell if substitution["form"] == "and" else arguments.or_cell
            target = create(master, {"A": substitution["net"], "B": target}, "Y", anchor)
        for name, pin in substitution["pins"]:
            rewired.append({"instance": name, "pin": pin, "net": target, "old_net": substitution["net"]})
    for kind, rtl_name in changed_ends:
        if (kind, rtl_name) in mended:
            continue
        anchor_name = beside.get(rtl_name, rtl_name)
        anchor_instance = base_registers.get(anchor_name)
        if anchor_instance is None:
            fail(f"{rtl_name} has no neighbour in the base (give --beside)")
        anchor = places.get(anchor_instance)
        instance = changed_registers[rtl_name]
        target = None
        if rtl_name not in new_registers:
            target = added_term(base.instances[base_registers[rtl_name]][1]["D"],
                                changed.instances[instance][1]["D"], anchor)
        if target is None:
            target = resolve(changed.instances[instance][1]["D"], anchor)
        if rtl_name in new_registers:
            registers.append({"name": instance, "rtl": rtl_name, "master": arguments.register_cell,
                              "d": target, "qn": f"{arguments.prefix}_{rtl_name}_qn", "beside": anchor_instance,
                              "anchor": anchor})
        else:
            rewired.append({"instance": base_registers[rtl_name], "pin": "D", "net": target,
                            "old_net": base.instances[base_registers[rtl_name]][1]["D"]})

    # Cells of the base left without loads by the rewiring
    loads = {net: list(items) for net, items in base.loads.items()}
    for item in rewired:
        loads[item["old_net"]] = [l for l in loads.get(item["old_net"], []) if l != (item["instance"], item["pin"])]
    for cell in created:
        for net in cell["inputs"].values():
            loads.setdefault(net, []).append((cell["name"], None))
    unloaded = []
    frontier = [item["old_net"] for item in rewired]
    while frontier:
        net = frontier.pop()
        if loads.get(net) or net in base.ports or net not in base.driver:
            continue
        name = base.driver[net][0]
        master, connections = base.instances[name]
        if base.cells[master]["sequential"] or name in unloaded:
            continue
        unloaded.append(name)
        for pin, input_net in connections.items():
            if base.cells[master]["pins"].get(pin, ("output",))[0] == "input":
                loads[input_net] = [l for l in loads.get(input_net, []) if l[0] != name]
                frontier.append(input_net)

    # Prove each rebuilt next state against the changed netlist's
    # End points that a substitution reaches are proved again, with the nets as built.
    rewired_pins = {(item["instance"], item["pin"]): item["net"] for item in rewired}
    patched_view = view_of(base, patched_drivers, rewired_pins)
    for kind, rtl_name in changed_ends:
        want = changed.instances[changed_registers[rtl_name]][1]["D"]
        target = next((r["d"] for r in registers if r["rtl"] == rtl_name), None)
        if target is None:
            register = base_registers[rtl_name]
            target = rewired_pins.get((register, "D"), base.instances[register][1]["D"])
        if not prover.equal(changed_view, want, patched_view, target):
            fail(f"the rebuilt next state of {rtl_name} differs from the changed netlist's")
    reached_points = sorted(set().union(*[s["points"] for s in substitutions]) - set(changed_ends)) if substitutions else []
    for key in reached_points:
        pin = (base_registers[key[1]], "D") if key[0] == "D" else tuple(key[1].rsplit("/", 1))
        target = rewired_pins.get(pin, base_points[key]) if key[0] != "port" else base_points[key]
        if not prover.equal(changed_view, changed_points[key], patched_view, target):
            fail(f"{key[0]} {key[1]}, reached by a substitution, differs from the changed netlist's")
    if reached_points:
        log(f"{len(reached_points)} unchanged end points reached by the substitutions proved unchanged")
    log(f"patch: {len(registers)} registers, {len(created)} gates, {len(rewired)} pins rewired, "
        f"{len(unloaded)} base cells left unloaded; each next state proved equal to the changed netlist's "
        f"({prover.calls} proofs)")

    for register in registers:
        log(f"register {register['rtl']} ({register['master']}) beside {register['beside']}, D from {register['d']}")
    for cell in created:
        log(f"gate {cell['name']} {cell['master']} "
            + " ".join(f"{p}={n}" for p, n in cell["inputs"].items())
            + " -> " + " ".join(f"{p}={n}" for p, n in cell["output"].items()))
    for item in rewired:
        log(f"rewire {item['instance']}/{item['pin']} from {item['old_net']} to {item['net']}")
    for name in unloaded:
        log(f"left in place without loads: {name} ({base.instances[name][0]})")

    # Write the patch for the layout stage
    def tcl_list(pairs):
        return " ".join(f"{key} {{{value}}}" for key, value in pairs)

    with open(arguments.out, "w") as handle:
        handle.write("# Functional patch, generated by scripts/eco_patch.py from the synthesized netlist of the\n"
                     "# changed RTL and the routed netlist. Do not edit: make writes it again.\n\n")
        handle.write("set eco_registers {\n")
        for register in registers:
            handle.write(f"    {{{tcl_list([('name', register['name']), ('master', register['master']), ('d', register['d']), ('qn', register['qn']), ('beside', register['beside'])])}}}\n")
        handle.write("}\n\nset eco_gates {\n")
        for cell in created:
            inputs = " ".join(f"{pin} {{{net}}}" for pin, net in cell["inputs"].items())
            (pin, net), = cell["output"].items()
            handle.write(f"    {{{tcl_list([('name', cell['name']), ('master', cell['master']), ('inputs', inputs), ('output', f'{pin} {{{net}}}')])}}}\n")
        handle.write("}\n\nset eco_rewire {\n")
        for item in rewired:
            handle.write(f"    {{{tcl_list([('instance', item['instance']), ('pin', item['pin']), ('net', item['net']), ('old_net', item['old_net'])])}}}\n")
        handle.write("}\n")
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand-off constraints of one level and mode"""

import argparse
import json
import re
import sys
import textwrap

CLOCK_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
                  "set_clock_transition"}
WIDTH = 100


def read_record(path):
    text = open(path).read()
    decoder = json.JSONDecoder()
    items = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            return items
        item, at = decoder.raw_decode(text, at)
        items.append(item)


class Corner:
    def __init__(self, name, path):
        self.name = name
        self.ports = {}
        self.clocks = {}
        self.calls = []
        self.arrivals = {}
        for item in read_record(path):
            kind = item.get("type")
            if kind == "port":
                self.ports[item["name"]] = item["direction"]
            elif kind == "clock":
                self.clocks[item["name"]] = item
            elif kind == "call":
                self.calls.append(item)
            elif kind == "arrival":
                self.arrivals.setdefault(item["clock"], {})[item["pin"]] = (item["early"], item["late"])

    def references(self):
        found = {}
        for call in self.calls:
            clock = None
            args = call["args"]
            for at, arg in enumerate(args):
                if arg.get("text") == "-clock" and at + 1 < len(args):
                    clock = args[at + 1].get("text")
                if arg.get("text") == "-reference_pin" and at + 1 < len(args):
                    pin = args[at + 1]["names"][0]
                    if found.setdefault(clock, pin) != pin:
                        sys.exit(f"handoff_sdc: {clock} has two reference pins at the {self.name} corner")
        return found


def without_references(calls):
    plain = []
    for call in calls:
        args = []
        skip = False
        for arg in call["args"]:
            if skip:
                args.append({"type": "Pin", "names": ["reference"]})
                skip = False
                continue
            args.append(arg)
            skip = arg.get("text") == "-reference_pin"
        plain.append((call["line"], call["command"], json.dumps(args, sort_keys=True)))
    return plain


def nearest_register(clock, corners):
    """The register whose early and late arrivals come closest to those of sign-off's own
    reference register at every corner."""
    targets = {}
    for corner in corners:
        pin = corner.references()[clock]
        targets[corner.name] = corner.arrivals[clock][pin]
    common = set.intersection(*(set(corner.arrivals[clock]) for corner in corners))
    best = None
    for pin in sorted(common):
        gap = 0.0
        for corner in corners:
            early, late = corner.arrivals[clock][pin]
            target_early, target_late = targets[corner.name]
            gap = max(gap, abs(early - target_early), abs(late - target_late))
        if best is None or gap < best[0]:
            best = (gap, pin)
    return best


def number(text):
    if not re.fullmatch(r"-?\d+(\.\d*)?([eE][+-]?\d+)?", text):
        return text
    return f"{float(text):.6f}".rstrip("0").rstrip(".")


def compact_ports(names, ports):
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            base = match.group(1)
            if base not in buses:
                buses[base] = set()
                order.append(("bus", base))
            buses[base].add(int(match.group(2)))
        else:
            order.append(("scalar", name))
    patterns = []
    for kind, name in order:
        if kind == "scalar":
            patterns.append(name)
            continue
        bits = {int(match.group(1)) for port in ports
                for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)] if match}
        if buses[name] == bits:
            starred = {port for port in ports if port.startswith(name)}
            patterns.append(name + "*" if starred == {f"{name}[{bit}]" for bit in bits} else name + "[*]")
        else:
            patterns.extend(f"{name}[{bit}]" for bit in sorted(buses[name]))
    return patterns


def braced(items, command):
    if len(items) == 1 and re.fullmatch(r"[A-Za-z0-9_*]+", items[0]):
        return f"[{command} {items[0]}]"
    return f"[{command} {{{' '.join(items)}}}]"


class Writer:
    def __init__(self, ports, clocks):
        self.ports = ports
        self.inputs = {name for name, direction in ports.items() if direction in ("input", "bidirect")}
        self.outputs = {name for name, direction in ports.items() if direction in ("output", "bidirect", "tristate")}
        self.clock_ports = {source for clock in clocks.values() for source in clock["sources"]}

    def objects(self, kind, names):
        if kind == "Port":
            chosen = set(names)
            if chosen == self.inputs:
                return ("all_inputs", [])
            if chosen == self.inputs - self.clock_ports:
                return ("all_inputs -no_clocks", [])
            if chosen == self.outputs:
                return ("all_outputs", [])
            return ("get_ports", compact_ports(names, self.ports))
        if kind == "Clock":
            return ("get_clocks", names)
        if kind == "Pin":
            return ("get_pins", names)
        if kind == "LibertyCell":
            return ("get_lib_cells", sorted({"*/" + name for name in names}))
        if kind == "Instance":
            return ("get_cells", names)
        if kind == "Net":
            return ("get_nets", names)
        sys.exit(f"handoff_sdc: no way to write objects of type {kind}")

    def command(self, name, args, references):
        words = [name]
        clock = None
        for at, arg in enumerate(args):
            if "text" in arg:
                text = arg["text"]
                if at and args[at - 1].get("text") == "-clock":
                    clock = text
                words.append(number(text) if re.fullmatch(r"[^\s{}\[\]$\\\"]+", text) else "{" + text + "}")
                continue
            names = arg["names"]
            if at and args[at - 1].get("text") == "-reference_pin":
                names = [references[clock]]
            command, items = self.objects(arg["type"], names)
            words.append((command, items))
        # Move the reference pin next to the ports, on a line of its own when the command is long
        if "-reference_pin" in words:
            at = words.index("-reference_pin")
            pair = f"-reference_pin {braced(words[at + 1][1], words[at + 1][0])}"
            del words[at:at + 2]
            words.insert(len(words) - 1, pair)
        return self.lines(words)

    def lines(self, words):
        flat = [word if isinstance(word, str) else (f"[{word[0]}]" if not word[1] else braced(word[1], word[0]))
                for word in words]
        if len(" ".join(flat)) <= WIDTH:
            return [" ".join(flat)]
        lines = []
        current = ""
        for word, text in zip(words, flat):
            separator = " " if current else ""
            if current and len(current) + 1 + len(text) > WIDTH - 2:
                lines.append(current + " \\")
                current = "    "
                separator = ""
            if len(current) + len(separator) + len(text) > WIDTH and isinstance(word, tuple) and word[1]:
                pieces = self.split_list(current + separator, word)
                lines.extend(pieces[:-1])
                current = pieces[-1]
            else:
                current = current + separator + text
        lines.append(current)
        return lines

    @staticmethod
    def split_list(start, word):
        command, items = word
        lines = []
        current = start + f"[{command} {{"
        first = True
        for item in items:
            if not first and len(current) + 1 + len(item) > WIDTH:
                lines.append(current)
                current = "        " + item
            else:
                current = current + ("" if first else " ") + item
            first = False
        lines.append(current + "}]")
        return lines


def main():
    parser = argparse.ArgumentParser(description="Write a level's hand-off SDC from sign-off's, as read at each corner.")
    parser.add_argument("--sdc", required=True, help="sign-off SDC")
    parser.add_argument("--record", action="append", required=True, help="CORNER=FILE, one per corner")
    parser.add_argument("--out", required=True, help="file name with {corner} in it")
    options = parser.parse_args()

    corners = [Corner(*entry.split("=", 1)) for entry in options.record]
    first = corners[0]
    for corner in corners[1:]:
        if corner.ports != first.ports:
            sys.exit(f"handoff_sdc: the {corner.name} corner has other ports than the {first.name}")
        if without_references(corner.calls) != without_references(first.calls):
            sys.exit(f"handoff_sdc: the {corner.name} corner reads other constraints than the {first.name}")
    print(f"handoff_sdc: {len(first.calls)} constraint commands, alike at the {', '.join(c.name for c in corners)} corners")

    # Report how far one register for all corners would be from sign-off's
    for clock in first.references():
        gap, pin = nearest_register(clock, corners)
        means = ", ".join(f"{corner.clocks[clock]['mean']:.1f} ps {corner.name}" for corner in corners)
        print(f"handoff_sdc: {clock} mean insertion delay {means}")
        print(f"handoff_sdc: {clock} one register for all corners ({pin}) would be {gap:.2f} ps from sign-off's")

    source = open(options.sdc).read().split("\n")
    by_line = {}
    for call in first.calls:
        by_line.setdefault(call["line"], []).append(call)
    title = source[0].strip() if source and source[0].startswith("#") else "# constraints"
    writer = Writer(first.ports, first.clocks)
    for corner in corners:
        references = corner.references()

        # Note each clock's mean insertion delay and reference register
        notes = {}
        for clock, pin in references.items():
            early, late = corner.arrivals[clock][pin]
            delays = [f"{other.clocks[clock]['mean']:.1f} ps at the {other.name} corner" for other in corners]
            note = (f"Budgets count from the mean arrival of {clock} at its registers, a mean insertion delay of "
                    f"{', '.join(delays[:-1])} and {delays[-1]}. Sign-off gives the delays against the register "
                    f"nearest that mean at each corner, and so does this file for the {corner.name} corner. That "
                    f"register's clock arrives at {early:.1f} ps early and {late:.1f} ps late.")
            notes[clock] = [f"# Reference register of {clock}"] + textwrap.wrap(
                note, WIDTH - 2, initial_indent="# ", subsequent_indent="# ", break_on_hyphens=False)
            print(f"handoff_sdc: {corner.name} {clock} reference {pin}, {early:.1f} ps early, {late:.1f} ps late")

        # Write the calls in the order and under the comments of the sign-off SDC
        out = [f"{title}, {corner.name} corner, hand-off",
               f"# Written by make views from {options.sdc} and the final layout.", ""]
        pending = []
        propagated = False
        noted = set()
        for line_number, text in enumerate(source[1:], 2):
            stripped = text.strip()
            if stripped.startswith("#") or not stripped:
                pending.append(stripped)
                continue
            calls = by_line.get(line_number)
            if not calls:
                continue
            gap = "" in pending
            comments = [line for line in pending if line]
            pending = []
            block = []
            if not propagated and any(call["command"] not in CLOCK_COMMANDS for call in calls):
                block += ["# Built clock trees", "set_propagated_clock [all_clocks]", ""]
                propagated = True
            for call in calls:
                words = [arg.get("text") for arg in call["args"]]
                for clock in notes:
                    if "-reference_pin" in words and clock in words and clock not in noted:
                        block += notes[clock] + [""]
                        noted.add(clock)
            if block:
                out += [""] + block
            elif gap:
                out.append("")
            out += comments
            for call in calls:
                out += writer.command(call["command"], call["args"], references)
        while out and out[-1] == "":
            out.pop()
        path = options.out.format(corner=corner.name)
        with open(path, "w") as handle:
            handle.write(re.sub(r"\n{3,}", "\n\n", "\n".join(out) + "\n"))
        print(f"handoff_sdc: wrote {path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hand-off port slack against sign-off's"""

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]

# Port groups: name, ports (a name, or a bus as name[*]), and whether paths start or end there
GROUPS = {
    "attn_top": [
        ("stream inputs", "from", ["s_axis_tvalid", "s_axis_tdata[*]", "s_axis_tlast", "m_axis_tready"]),
        ("stream outputs", "to", ["s_axis_tready", "m_axis_tvalid", "m_axis_tdata[*]", "m_axis_tlast"]),
        ("rst_n", "from", ["rst_n"]),
        ("core scan ports", "both",
         ["scan_en"] + [f"scan_in[{chain}]" for chain in range(36)] + [f"scan_out[{chain}]" for chain in range(36)]),
        ("AHB inputs, hresetn", "from", ["ahb_hsel", "ahb_haddr[*]", "ahb_htrans[*]", "ahb_hwrite", "ahb_hsize[*]",
                                         "ahb_hwdata[*]", "ahb_hready", "hresetn"]),
        ("AHB outputs", "to", ["ahb_hreadyout", "ahb_hrdata[*]", "ahb_hresp"]),
        ("scan chain 36", "both", ["scan_in[36]", "scan_out[36]"]),
    ],
    "attn_tile": [
        ("inputs", "from", ["*"]),
        ("outputs", "to", ["*"]),
    ],
}


def member(port, patterns):
    for pattern in patterns:
        if pattern == "*" or pattern == port:
            return True
        if pattern.endswith("[*]") and re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", port):
            return True
    return False


def read_slacks(path):
    """Per-endpoint worst paths of a timing session: (side, is_port, slack_ps, end, start)."""
    if not os.path.isfile(path):
        return None
    paths = []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                paths.append((fields[1], fields[3] == "1", float(fields[4]) * 1000.0, fields[5], fields[6]))
            elif fields[0] == "end":
                ended = True
    return paths if ended else None


def group_worst(paths, level):
    worst = {}
    for side, is_port, slack, end, start in paths:
        start_port = "/" not in start
        for name, kind, patterns in GROUPS[level]:
            hit = (kind in ("from", "both") and start_port and member(start, patterns)) or \
                  (kind in ("to", "both") and is_port and member(end, patterns))
            if hit and ((name, side) not in worst or slack < worst[(name, side)]):
                worst[(name, side)] = slack
    return worst


def read_constraints(path):
    """Constraint lines as write_sdc gave them, joined, and each clock's reference pin."""
    if not os.path.isfile(path):
        return None, {}
    text = open(path).read().replace("\\\n", " ")
    lines = []
    pins = {}
    for line in text.split("\n"):
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]*)\}\]", line)
        if match:
            pins[match.group(1)] = match.group(2)
        lines.append(line)
    return sorted(lines), pins


def show(value):
    return "--" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off set's port slack with sign-off's final timing.")
    parser.add_argument("--check", required=True, help="folder of the hand-off timing runs, LEVEL/MODE/CORNER")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, with LEVEL/timing/MODE/CORNER")
    parser.add_argument("--level", action="append", help="default: both")
    parser.add_argument("--mode", action="append", help="default: both")
    parser.add_argument("--corner", action="append", help="default: all three")
    parser.add_argument("--bound", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--rst", help="write the table as reStructuredText to this file")
    options = parser.parse_args()

    failures = []
    largest = (None, "")
    rows = []
    for level in options.level or ["attn_tile", "attn_top"]:
        for mode in options.mode or MODES:
            for corner in options.corner or list(CORNERS):
                here = os.path.join(options.check, level, mode, corner)
                there = os.path.join(options.signoff, level, "timing", mode, CORNERS[corner])
                where = f"{level} {mode} {corner}"

                # Compare the constraints as each timer holds them
                ours, our_pins = read_constraints(os.path.join(here, "effective.sdc"))
                theirs, their_pins = read_constraints(os.path.join(there, "effective.sdc"))
                if ours is None or theirs is None:
                    failures.append(f"{where}: no effective constraints from {'hand-off' if ours is None else 'sign-off'}")
                else:
                    extra = sorted(set(ours) - set(theirs))
                    missing = sorted(set(theirs) - set(ours))
                    if len(ours) != len(theirs) or extra or missing:
                        failures.append(f"{where}: constraints differ, {len(extra)} lines only in the hand-off set, "
                                        f"{len(missing)} only in sign-off's")
                        for kind, lines in (("hand-off", extra), ("sign-off", missing)):
                            for line in lines[:3]:
                                short = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", line)
                                print(f"handoff_check: {where} {kind} only: {short}")
                    else:
                        print(f"handoff_check: {where} constraints alike, {len(ours)} lines")
                    for clock in sorted(set(our_pins) | set(their_pins)):
                        print(f"handoff_check: {where} {clock} reference {our_pins.get(clock, '--')}, "
                              f"sign-off {their_pins.get(clock, '--')}")

                # Compare each port group's worst setup and hold slack
                our_paths = read_slacks(os.path.join(here, "slack.tsv"))
                their_paths = read_slacks(os.path.join(there, "sta.tsv"))
                if our_paths is None:
                    failures.append(f"{where}: no complete hand-off timing in {here}")
                if their_paths is None:
                    failures.append(f"{where}: no complete sign-off timing in {there}")
                ours = group_worst(our_paths or [], level)
                theirs = group_worst(their_paths or [], level)
                for name, kind, patterns in GROUPS[level]:
                    row = [level, mode, corner, name]
                    for side, check in (("max", "setup"), ("min", "hold")):
                        mine = ours.get((name, side))
                        signoff = theirs.get((name, side))
                        difference = None
                        if mine is None or signoff is None:
                            failures.append(f"{where} {name} {check}: no figure from "
                                            f"{'the hand-off set' if mine is None else 'sign-off'}")
                        else:
                            difference = mine - signoff
                            if largest[0] is None or abs(difference) > abs(largest[0]):
                                largest = (difference, f"{where} {name} {check}")
                            if abs(difference) > options.bound:
                                failures.append(f"{where} {name} {check}: hand-off {mine:+.2f} ps, "
                                                f"sign-off {signoff:+.2f} ps, {difference:+.2f} ps apart")
                        row += [mine, signoff, difference]
                    rows.append(row)
                    print(f"handoff_check: {where} {name:20s} setup {show(row[4]):>8} against {show(row[5]):>8}"
                          f"  hold {show(row[7]):>8} against {show(row[8]):>8} ps")

    if options.rst:
        header = ["Level", "Mode", "Corner", "Ports", "Setup", "Sign-off", "Diff.", "Hold", "Sign-off", "Diff."]
        cells = [header] + [[row[0], row[1], row[2], row[3]] +
                            [show(row[4]), show(row[5]), "--" if row[6] is None else f"{row[6]:+.2f}",
                             show(row[7]), show(row[8]), "--" if row[9] is None else f"{row[9]:+.2f}"]
                            for row in rows]
        widths = [max(len(cell[column]) for cell in cells) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
        lines.append(rule)
        with open(options.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if largest[0] is not None:
        print(f"handoff_check: largest difference {largest[0]:+.3f} ps ({largest[1]}), bound {options.bound} ps")
    for failure in failures:
        print(f"handoff_check: FAIL {failure}")
    if failures:
        print(f"handoff_check: FAIL, {len(failures)} findings")
        sys.exit(1)
    print(f"handoff_check: PASS, {len(rows)} port groups within {options.bound} ps of sign-off")


if __name__ == "__main__":
    main()

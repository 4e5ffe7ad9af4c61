#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import re
import sys

TILE_UTILIZATION = 0.68
UTILIZATION_TOLERANCE = 0.01
TOP_UTILIZATION = 0.62
CHANNEL_MAX_UM = 12.0
TILE_CHAINS = 4
TOP_CHAINS = 37
TOP_TILE_CHAINS = 32
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")


def read_lef(paths):
    """Cell sizes and the routing layers in their order."""
    sizes, layers = {}, []
    for path in paths:
        macro = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer:
                if layer not in layers:
                    layers.append(layer)
    return sizes, layers


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        where = None
        if place:
            where = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[words[1]] = (words[2], where)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*- (\S+)", entry)
            if head:
                nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_config(path):
    """Plain assignments of a flow settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def cell_area(design, sizes, skip=re.compile(r"^(TAPCELL|FILLER|DECAP)")):
    total = 0.0
    for master, _ in design["components"].values():
        if not skip.match(master) and master in sizes:
            width, height = sizes[master]
            total += width * height
    return total


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def trace_chains(design, expected, check, ports=None):
    """Follow each chain from scan_in through SI and QN pins, and buffers, to scan_out."""
    components = design["components"]
    pins_of_net = design["nets"]
    net_of_pin = {pin: net for net, pins in pins_of_net.items() for pin in pins}
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain = [name for name, (master, _) in components.items() if master.startswith("DFF")]
    check.expect(not plain, f"every flop is a scan flop ({len(flops)} scan, {len(plain)} plain)")

    def step(net, target):
        # Search behind buffers and inverters for the next SI pin or the scan output
        frontier = [net]
        for _ in range(4):
            pins = [pin for n in frontier for pin in pins_of_net[n]]
            if ("PIN", target) in pins:
                return "end"
            for instance, pin in pins:
                if instance in flops and pin == "SI":
                    return instance
            frontier = [net_of_pin.get((instance, "Y")) for instance, pin in pins
                        if pin == "A" and instance in components and PASS_CELLS.match(components[instance][0])]
            frontier = [n for n in frontier if n and n in pins_of_net]
        return None

    seen = set()
    if ports is None:
        ports = sorted(name for name in design["pins"] if name.startswith("scan_in"))
    check.expect(len(ports) == expected, f"{len(ports)} scan chains, {expected} planned")
    for port in ports:
        target = port.replace("scan_in", "scan_out")
        net = net_of_pin.get(("PIN", port))
        length = 0
        found = None
        last = None
        while net is not None:
            found = step(net, target)
            if found in (None, "end") or found in seen:
                break
            seen.add(found)
            last = found
            length += 1
            net = net_of_pin.get((found, "QN"))
        check.expect(found == "end" and length > 0, f"chain {port} to {target}: {length} flops")
        if last and "first_stage" in last:
            check.expect(False, f"chain {port} ends on the synchronizer stage {last}")
    check.expect(seen == flops, f"chains hold all {len(flops)} scan flops once ({len(seen)} stitched)")


def check_tile(args, settings, sizes, layers, check):
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    x0, y0, x1, y1 = core_box(floorplan)
    core = (x1 - x0) * (y1 - y0)
    utilization = cell_area(floorplan, sizes) / core
    check.expect(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {100 * utilization:.1f}% of the scan netlist, target "
                 f"{100 * TILE_UTILIZATION:.0f}%")
    print(f"      placed utilization {100 * cell_area(placed, sizes) / core:.1f}%, "
          f"core {x1 - x0:.2f} x {y1 - y0:.2f} um")
    die = placed["die"]
    height = float(settings["TILE_HEIGHT"])
    check.expect(abs(die[3] - die[1] - height) < 1e-3,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, height {height:g} um")

    middle = (die[1] + die[3]) / 2
    top_layer = settings["MAX_ROUTING_LAYER"]
    check.expect(top_layer == "M6", f"signal routing ends on {top_layer}")
    allowed = layers[:layers.index(top_layer) + 1]
    for name, pin in sorted(placed["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "M6", f"supply pin {name} on {pin['layer']}")
            continue
        x, y = pin["at"]
        where = f"pin {name} at ({x:.2f}, {y:.2f}) on {pin['layer']}"
        if abs(x - die[2]) > 0.5:
            check.expect(False, where + ": not on the east edge")
        elif pin["layer"] not in allowed:
            check.expect(False, where + ": above the routing layers")
        elif name.startswith("key_") and y < middle:
            check.expect(False, where + ": key pins belong on the upper half")
        elif re.match(r"(value_|result_|scale|drain_start)", name) and y > middle:
            check.expect(False, where + ": value and result pins belong on the lower half")
    signal_pins = [p for p in placed["pins"].values() if p["use"] not in ("POWER", "GROUND")]
    print(f"      {len(signal_pins)} signal pins checked against the east edge")
    trace_chains(placed, TILE_CHAINS, check)


def check_top(args, settings, sizes, layers, check):
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    die = placed["die"]
    components = placed["components"]
    tiles = {n: c for n, c in components.items() if c[0] == "attn_tile"}
    rams = {n: c for n, c in components.items() if c[0].startswith("fakeram")}
    check.expect(len(tiles) == 8, f"{len(tiles)} tiles placed")
    check.expect(len(rams) == 10, f"{len(rams)} SRAMs placed")

    # Tile columns, orientation and channels
    width, height = sizes["attn_tile"]
    middle = (die[0] + die[2]) / 2
    left = sorted((c[1] for c in tiles.values() if c[1] and c[1][0] < middle), key=lambda w: w[1])
    right = sorted((c[1] for c in tiles.values() if c[1] and c[1][0] >= middle), key=lambda w: w[1])
    check.expect(len(left) == 4 and len(right) == 4, f"tiles in two columns of {len(left)} and {len(right)}")
    check.expect(all(w[2] == "N" for w in left), "west column tiles stand as R0, pins to the spine")
    check.expect(all(w[2] == "FN" for w in right), "east column tiles stand as MY, pins to the spine")
    for column in (left, right):
        for lower, upper in zip(column, column[1:]):
            gap = upper[1] - lower[1] - height
            check.expect(0 <= gap <= CHANNEL_MAX_UM, f"channel of {gap:.3f} um between tiles, at most {CHANNEL_MAX_UM:g}")
    for name, (master, where) in sorted(rams.items()):
        check.expect(bool(where) and where[2] in ("N", "FN"), f"{name} stands as {where[2] if where else None}, "
                     "R0 or MY")

    # Utilization of the spine, on the floorplan with its scan flops
    spine_low = max(w[0] + width for w in left)
    spine_high = min(w[0] for w in right)
    spine = (spine_high - spine_low) * (die[3] - die[1])
    ram_area = sum(sizes[m][0] * sizes[m][1] for m, _ in rams.values())
    skip = re.compile(r"^(TAPCELL|FILLER|DECAP|attn_tile|fakeram)")
    utilization = (cell_area(floorplan, sizes, skip) + ram_area) / spine
    check.expect(abs(utilization - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan utilization {100 * utilization:.1f}% of the spine with its SRAMs, target "
                 f"{100 * TOP_UTILIZATION:.0f}%")
    placed_utilization = (cell_area(placed, sizes, skip) + ram_area) / spine
    print(f"      placed utilization {100 * placed_utilization:.1f}%, spine {spine_high - spine_low:.3f} x "
          f"{die[3] - die[1]:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Keep-outs: rows and cells only in the spine, rows clear of the SRAMs
    rows_outside = [r for r in placed["rows"] if r[0] < spine_low - 1e-3 or r[2] > spine_high + 1e-3]
    check.expect(not rows_outside, f"{len(rows_outside)} rows outside the spine")
    ram_boxes = []
    for master, where in rams.values():
        ram_width, ram_height = sizes[master]
        ram_boxes.append((where[0], where[1], where[0] + ram_width, where[1] + ram_height))
    halo = 1.0 - 1e-3
    rows_near = [r for r in placed["rows"] for x0, y0, x1, y1 in ram_boxes
                 if r[0] < x1 + halo and r[2] > x0 - halo and r[1] < y1 + halo and r[1] + 0.27 > y0 - halo]
    check.expect(not rows_near, f"{len(rows_near)} rows within 1 um of an SRAM")
    stray = [n for n, (master, where) in components.items()
             if where and not skip.match(master) and not spine_low - 1e-3 <= where[0] <= spine_high + 1e-3]
    check.expect(not stray, f"{len(stray)} standard cells outside the spine" + (f", such as {stray[0]}" if stray else ""))

    # Routing layers and pin sides
    top_layer = settings["MAX_ROUTING_LAYER"]
    check.expect(top_layer == "M7", f"signal routing ends on {top_layer}")
    allowed = layers[:layers.index(top_layer) + 1]
    misplaced = []
    for name, pin in sorted(placed["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x, y = pin["at"]
        west = re.match(r"(ahb_|hclk|hresetn)", name)
        on_edge = abs(x - die[0]) < 0.5 if west else abs(y - die[1]) < 0.5
        if not on_edge or pin["layer"] not in allowed:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f}) on {pin['layer']}")
    signal_pins = [p for p in placed["pins"].values() if p["use"] not in ("POWER", "GROUND")]
    check.expect(not misplaced, f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their "
                 "edge, AHB west and the rest south" + (f"; {misplaced[0]}" if misplaced else ""))

    # Scan chains: the tiles' chains pass through the tiles, the top's own are stitched
    nets = placed["nets"]
    net_of_pin = {pin: net for net, pins in nets.items() for pin in pins}

    def reach(pin):
        # Pins that a port or tile pin reaches through buffers and inverters
        found, frontier = set(), [net_of_pin.get(pin)]
        for _ in range(8):
            pins = {p for net in frontier if net in nets for p in nets[net]}
            found |= pins
            frontier = [net_of_pin.get((instance, "Y")) for instance, name in pins
                        if name == "A" and instance in components and PASS_CELLS.match(components[instance][0])]
        return found

    through = 0
    for chain in range(TOP_TILE_CHAINS):
        tile, index = f"u_tile_{chain // TILE_CHAINS}", chain % TILE_CHAINS
        if (tile, f"scan_in[{index}]") in reach(("PIN", f"scan_in[{chain}]")) and \
                ("PIN", f"scan_out[{chain}]") in reach((tile, f"scan_out[{index}]")):
            through += 1
        else:
            check.expect(False, f"chain {chain} does not pass through {tile} chain {index}")
    check.expect(through == TOP_TILE_CHAINS, f"{through} tile chains pass through their tiles")
    ports = [f"scan_in[{chain}]" for chain in range(TOP_TILE_CHAINS, TOP_CHAINS)]
    trace_chains(placed, len(ports), check, ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes, layers = read_lef(args.lef)
    settings = read_config(args.config)
    check = Check()
    print(f"check_floorplan: {args.level} from {args.placed}")
    if args.level == "tile":
        check_tile(args, settings, sizes, layers, check)
    else:
        check_top(args, settings, sizes, layers, check)
    print(f"check_floorplan: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()

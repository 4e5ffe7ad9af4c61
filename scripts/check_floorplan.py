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
ROW_HEIGHT = 0.27
ROW_KEEP_OUT_UM = 1.0
WEST_PORTS = re.compile(r"(ahb_|hclk|hresetn)")

# Top inputs held to one fixed boundary buffer in the south band, by group
# The AHB inputs, hresetn and hclk stay off the list, because the tile column leaves no place for a cell
# within 10 um of their pins on the west edge.
BOUNDARY_INPUTS = {
    "clock": ["clk"],
    "reset": ["rst_n"],
    "input stream": ["s_axis_tvalid", "s_axis_tdata[0:255]", "s_axis_tlast"],
    "output ready": ["m_axis_tready"],
    "scan enable": ["scan_en"],
    "tile chains": ["scan_in[0:31]"],
    "top chains": ["scan_in[32:36]"],
}
CLOCK_INPUTS = {"clk"}
FIRST_CELL_WIRE_UM = 10.0
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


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


def read_cells(paths):
    """Class, size, origin and pin shapes of every macro in the LEF files."""
    cells = {}
    for path in paths:
        name = macro = pin = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                name, pin = words[1], None
                macro = cells[name] = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                macro = None
            elif pin is not None:
                if words[0] == "END" and words[1:] == [pin_name]:
                    pin = None
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif re.match(r"-?[\d.]+$", words[0]):
                    pin["unparsed"] = line.strip()
                elif words[0] in ("RECT", "POLYGON"):
                    numbers = words[3:] if words[1] == "MASK" else words[1:]
                    try:
                        values = [float(v) for v in numbers]
                    except ValueError:
                        values = []
                    if len(values) < 4 or len(values) % 2:
                        pin["unparsed"] = line.strip()
                    else:
                        pin["boxes"].append((min(values[0::2]), min(values[1::2]),
                                             max(values[0::2]), max(values[1::2])))
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = macro["pins"][pin_name] = {"direction": None, "boxes": [], "unparsed": None}
    return cells


def read_def(path, wiring=()):
    """Die, rows, components, pins and nets of a DEF file, with the wiring of the given ports' nets."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components, status, halos = {}, {}, {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        where = None
        if place:
            where = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
            status[words[1]] = place.group(1)
        components[words[1]] = (words[2], where)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        if halo:
            halos[words[1]] = tuple(float(v) / units for v in halo.groups())
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if re.match(r"\s*- PLACEMENT", entry):
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append(tuple(float(v) / units for v in box))
                if "POLYGON" in entry:
                    points = [float(v) / units for v in re.findall(r"-?\d+", entry.split("POLYGON", 1)[1])]
                    blockages.append((min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        shape = re.search(r"\+ LAYER \S+ [^()+]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "ports": entry.count("+ PORT"),
            "shape": tuple(float(v) / units for v in shape.groups()) if shape else None,
            "orient": place.group(4) if place else None,
        }
    nets, wires = {}, {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*- (\S+)", entry)
            if head:
                members = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
                nets[head.group(1)] = members
                if wiring and any(instance == "PIN" and pin in wiring for instance, pin in members):
                    wires[head.group(1)] = entry
    return {"die": die, "rows": rows, "components": components, "status": status, "halos": halos,
            "blockages": blockages, "pins": pins, "nets": nets, "wires": wires, "units": units}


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
            max(r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)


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
    width = float(settings["TILE_WIDTH"])
    check.expect(abs(die[3] - die[1] - height) < 1e-3 and abs(die[2] - die[0] - width) < 1e-3,
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, outline {width:g} x {height:g} um")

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


def expand(patterns):
    """Port names of a list of names and buses written as name[low:high]."""
    names = []
    for pattern in patterns:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if bus:
            low, high = sorted((int(bus.group(2)), int(bus.group(3))))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(pattern)
    return names


def boundary_inputs(patterns=None):
    """Listed inputs and their groups, in the order of the list."""
    groups = {name: group for group, members in BOUNDARY_INPUTS.items() for name in expand(members)}
    names = expand(patterns) if patterns else list(groups)
    return [(name, groups.get(name, "other")) for name in names]



def cell_box(where, size):
    left, bottom, orient = where
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return left, bottom, left + width, bottom + height


def cell_point(x, y, where, size):
    """A point of a cell, given in its LEF coordinates, on the die."""
    left, bottom, orient = where
    width, height = size
    turned = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
              "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    dx, dy = turned[orient]
    return left + dx, bottom + dy


def port_point(pin):
    """Centre of a port's pin shape on the die."""
    x0, y0, x1, y1 = pin["shape"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    turned = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
              "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}
    dx, dy = turned[pin["orient"]]
    return pin["at"][0] + dx, pin["at"][1] + dy


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and a[2] > b[0] + margin and a[1] < b[3] - margin and a[3] > b[1] + margin


def wire_length(entry, units):
    """Length in um of a net's routed wiring, and what could not be read."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    length, wired, wiring, last, virtual = 0.0, False, False, None, False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            wired = wired or wiring
            last = None
            index += 3 if wiring else 2
        elif not wiring:
            index += 1
        elif token == "NEW":
            last = None
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or ("*" in values[:2] and last is None):
                return None, "routing point " + " ".join(tokens[index:close + 1])
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last and not virtual:
                length += abs(x - last[0]) + abs(y - last[1])
            last, virtual = (x, y), False
            index = close + 1
        elif re.fullmatch(r"-?[\d.]+", token):
            return None, f"number {token} outside a routing point"
        else:
            index += 1
    return (length, None) if wired else (None, "no wiring")


def boundary_band(floorplan, cells, check):
    """Rowed band under the south SRAM row, held clear of blockages and halos."""
    rams = [where for master, where in floorplan["components"].values() if master.startswith("fakeram") and where]
    rows = floorplan["rows"]
    check.expect(bool(rams) and bool(rows), f"{len(rams)} SRAMs and {len(rows)} rows in the floorplan bound the band")
    if not rams or not rows:
        return None
    ram_bottom = min(where[1] for where in rams)
    low, high = min(r[0] for r in rows), max(r[2] for r in rows)
    band = (low, floorplan["die"][1], high, ram_bottom - ROW_KEEP_OUT_UM)
    print(f"      band {band[0]:.3f} to {band[2]:.3f} um across and {band[1]:.3f} to {band[3]:.3f} um up, "
          f"under the south SRAM row at {ram_bottom:.3f} um")

    # Placement blockages and halos
    blocked = [box for box in floorplan["blockages"] if overlaps(box, band)]
    check.expect(not blocked, f"{len(blocked)} of {len(floorplan['blockages'])} placement blockages cover the band"
                 + (f"; ({blocked[0][0]:.3f}, {blocked[0][1]:.3f}) to ({blocked[0][2]:.3f}, {blocked[0][3]:.3f})"
                    if blocked else ""))
    haloed = []
    for name, (left, bottom, right, top) in sorted(floorplan["halos"].items()):
        master, where = floorplan["components"][name]
        if where is None or master not in cells or cells[master]["size"] is None:
            haloed.append(f"{name} (halo not measured)")
            continue
        x0, y0, x1, y1 = cell_box(where, cells[master]["size"])
        if overlaps((x0 - left, y0 - bottom, x1 + right, y1 + top), band):
            haloed.append(name)
    check.expect(not haloed, f"{len(haloed)} of {len(floorplan['halos'])} macro halos cover the band"
                 + (f"; {haloed[0]}" if haloed else ""))

    # Whole rows from the south edge up
    count = int((band[3] - band[1]) / ROW_HEIGHT + 1e-6)
    broken = []
    for index in range(count):
        y = band[1] + index * ROW_HEIGHT
        reach = low
        for start, end in sorted((r[0], r[2]) for r in rows if abs(r[1] - y) < 1e-3):
            if start > reach + 1e-3:
                break
            reach = max(reach, end)
        if reach < high - 1e-3:
            broken.append((y, reach))
    check.expect(not broken, f"{count - len(broken)} of {count} rows of the band whole across the spine"
                 + (f"; the row at {broken[0][0]:.2f} um stops at {broken[0][1]:.3f} um" if broken else ""))
    return band


def find_loads(design, net, cells):
    """Every other pin on a port's net, with its cell and where its pin stands."""
    loads = []
    for instance, name in design["nets"].get(net, []):
        load = {"instance": instance, "pin": name, "master": None, "problem": None, "point": None, "box": None,
                "status": design["status"].get(instance)}
        loads.append(load)
        if instance == "PIN":
            load["problem"] = f"port {name}"
            continue
        if instance not in design["components"]:
            load["problem"] = f"{instance} is not among the components"
            continue
        master, where = design["components"][instance]
        load["master"] = master
        cell = cells.get(master)
        if cell is None:
            load["problem"] = f"no LEF for {master} of {instance}"
            continue
        lef_pin = cell["pins"].get(name)
        if lef_pin is None:
            load["problem"] = f"no pin {name} in the LEF of {master}"
            continue
        if lef_pin["unparsed"] or not lef_pin["boxes"] or cell["size"] is None:
            load["problem"] = f"pin {name} of {master} not read from its LEF"
            continue
        if where is not None and where[2] in ORIENTATIONS:
            x0 = min(b[0] for b in lef_pin["boxes"]) + cell["origin"][0]
            y0 = min(b[1] for b in lef_pin["boxes"]) + cell["origin"][1]
            x1 = max(b[2] for b in lef_pin["boxes"]) + cell["origin"][0]
            y1 = max(b[3] for b in lef_pin["boxes"]) + cell["origin"][1]
            load["point"] = cell_point((x0 + x1) / 2, (y0 + y1) / 2, where, cell["size"])
            load["box"] = cell_box(where, cell["size"])
        if cell["class"] != "CORE":
            load["problem"] = f"{instance} {name} is a pin of {master}, class {cell['class']}, not a standard cell"
        elif lef_pin["direction"] != "INPUT":
            load["problem"] = f"{instance} {name} is not an input of {master}"
        elif load["point"] is None:
            load["problem"] = f"{instance} is not placed"
    return loads


def worst(results, key):
    """The input with the largest figure, or the first without one."""
    unmeasured = [r for r in results if r[key] is None]
    return unmeasured[0] if unmeasured else max(results, key=lambda r: r[key])


def measure_first_cells(design, port, cells, band, routed):
    """Loads of one listed input, where they stand and what they break."""
    result = {"port": port, "found": False, "loads": [], "names": "", "faults": [], "single": False,
              "distance": None, "fixed": False, "top": None, "inside": False, "x": None, "length": None}
    pin = design["pins"].get(port)
    if pin is None:
        result["faults"].append("not in the DEF")
        return result
    if pin["direction"] != "INPUT" or pin["ports"] > 1 or pin["at"] is None or pin["shape"] is None \
            or pin["orient"] not in ORIENTATIONS or pin["net"] is None:
        result["faults"].append("pin not read as one placed input shape on a net")
        return result
    result["found"] = True
    start = result["start"] = port_point(pin)
    loads = result["loads"] = [load for load in find_loads(design, pin["net"], cells)
                               if (load["instance"], load["pin"]) != ("PIN", port)]
    if not loads:
        result["faults"].append("no load")
        return result
    result["names"] = ", ".join(f"{load['instance']} ({load['master']})" for load in loads[:2]) + \
        (", ..." if len(loads) > 2 else "")
    problems = [load["problem"] for load in loads if load["problem"]]
    result["single"] = len(loads) == 1 and not problems
    if len(loads) > 1:
        result["faults"].append(f"{len(loads)} loads")
    elif problems:
        result["faults"].append(problems[0])

    # Wire from the pin
    if all(load["point"] for load in loads):
        result["distance"] = max(abs(load["point"][0] - start[0]) + abs(load["point"][1] - start[1])
                                 for load in loads)
        if result["distance"] > FIRST_CELL_WIRE_UM:
            result["faults"].append(f"{result['distance']:.2f} um of wire from the pin")
    else:
        result["faults"].append("wire not measured")
    if len(loads) == 1 and loads[0]["point"]:
        result["x"] = loads[0]["point"][0]

    # Fixed, in the band
    loose = [load for load in loads if load["status"] != "FIXED"]
    result["fixed"] = not loose
    if loose:
        result["loose"] = f"{loose[0]['instance']} {loose[0]['status'] or 'not placed'}, not FIXED"
        result["faults"].append(result["loose"])
    if all(load["box"] for load in loads):
        result["top"] = max(load["box"][3] for load in loads)
        outside = [load["box"] for load in loads if band is None or not (
            load["box"][0] >= band[0] - 1e-3 and load["box"][1] >= band[1] - 1e-3 and
            load["box"][2] <= band[2] + 1e-3 and load["box"][3] <= band[3] + 1e-3)]
        result["inside"] = not outside
        if outside:
            result["faults"].append(f"outside the band at ({outside[0][0]:.3f}, {outside[0][1]:.3f})")
    else:
        result["faults"].append("band not measured")

    # Routed length of the net
    if routed:
        entry = design["wires"].get(pin["net"])
        length, problem = wire_length(entry, design["units"]) if entry else (None, "no wiring read")
        result["length"] = length
        if problem:
            result["faults"].append(f"route not measured, {problem}")
        elif length > FIRST_CELL_WIRE_UM:
            result["faults"].append(f"routed {length:.2f} um")
    return result


def in_um(value, lead="at "):
    return f"{lead}{value:.2f} um" if value is not None else "not measured"


def check_first_cells(design, stage, inputs, cells, band, check, routed=False):
    """Hold each listed input to one first cell near its pin, fixed, in the band and in pin order."""
    print(f"check_floorplan: first cells of {len(inputs)} listed inputs, {stage}")
    results = []
    for port, group in inputs:
        result = measure_first_cells(design, port, cells, band, routed)
        result["group"] = group
        results.append(result)
    total = len(results)

    # Listed inputs against the DEF
    missing = [r for r in results if not r["found"]]
    check.expect(not missing, f"{stage}: {total - len(missing)} of {total} listed inputs on the DEF as placed "
                 "input pins" + (f"; {missing[0]['port']} {missing[0]['faults'][0]}" if missing else ""))
    listed = {r["port"] for r in results}
    unlisted = sorted(name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"
                      and pin["use"] not in ("POWER", "GROUND") and name not in listed and not WEST_PORTS.match(name))
    west = sorted(name for name in listed if WEST_PORTS.match(name))
    check.expect(not unlisted and not west, f"{stage}: every south input listed, and no AHB, hresetn or hclk port"
                 + (f"; {unlisted[0]} not listed" if unlisted else "") + (f"; {west[0]} listed" if west else ""))

    # One load, a standard-cell input
    single = sum(r["single"] for r in results)
    message = f"{stage}: {single} of {total} listed inputs drive exactly one load, a standard-cell input"
    most = max(results, key=lambda r: len(r["loads"]))
    odd = [r for r in results if r["found"] and not r["single"]]
    if len(most["loads"]) > 1:
        message += f"; worst {most['port']} with {len(most['loads'])} loads"
    elif odd:
        message += f"; {odd[0]['port']}: {odd[0]['faults'][0]}"
    check.expect(single == total, message)

    # Wire from the pin to the first cell
    near = sum(r["distance"] is not None and r["distance"] <= FIRST_CELL_WIRE_UM for r in results)
    far = worst(results, "distance")
    check.expect(near == total, f"{stage}: {near} of {total} first cells within {FIRST_CELL_WIRE_UM:g} um of wire "
                 f"of their pin; worst {far['port']} {in_um(far['distance'])}")

    # Fixed cells in the band
    loose = [r for r in results if not r["fixed"]]
    check.expect(not loose, f"{stage}: {total - len(loose)} of {total} first cells FIXED"
                 + (f"; {loose[0]['port']}: " + loose[0].get("loose", loose[0]["faults"][0]) if loose else ""))
    outside = [r for r in results if not r["inside"]]
    high = worst(outside, "top") if outside else None
    limit = f"{band[3]:.2f} um" if band else "an unknown height"
    check.expect(not outside, f"{stage}: {total - len(outside)} of {total} first cells in the band below {limit}"
                 + (f"; worst {high['port']} {in_um(high['top'], 'reaching ')}" if high else ""))

    # Pin order along the south edge
    data = [r for r in results if r["port"] not in CLOCK_INPUTS]
    ordered = sorted((r for r in data if r["x"] is not None), key=lambda r: r["start"][0])
    turns = []
    for previous, current in zip(ordered, ordered[1:]):
        step = previous["x"] - current["x"]
        if step > 1e-3:
            turns.append((step, current, previous))
            current["faults"].append(f"{step:.2f} um west of the cell of {previous['port']}, out of pin order")
    message = f"{stage}: {len(ordered) - len(turns)} of {len(data)} first cells of data inputs in pin order along x"
    if turns:
        step, current, previous = max(turns, key=lambda turn: turn[0])
        message += f"; worst {current['port']}, {step:.2f} um west of the cell of {previous['port']}"
    elif len(ordered) < len(data):
        message += f"; {len(data) - len(ordered)} without one placed first cell"
    check.expect(not turns and len(ordered) == len(data), message)

    # Routed length of the net
    if routed:
        short = sum(r["length"] is not None and r["length"] <= FIRST_CELL_WIRE_UM for r in results)
        long = worst(results, "length")
        check.expect(short == total, f"{stage}: {short} of {total} listed nets routed within "
                     f"{FIRST_CELL_WIRE_UM:g} um; worst {long['port']} {in_um(long['length'])}")

    # Figures by group, then every input that fails
    for group in dict.fromkeys(r["group"] for r in results):
        members = [r for r in results if r["group"] == group]
        far = worst(members, "distance")
        line = f"      {group}: {len(members)} inputs, worst wire {far['port']} {in_um(far['distance'], '')}"
        if routed:
            long = worst(members, "length")
            line += f", longest route {long['port']} {in_um(long['length'], '')}"
        print(line)
    for r in results:
        if r["faults"]:
            print(f"      {r['port']}: " + (f"{r['names']}: " if r["names"] else "") + "; ".join(r["faults"]))


def check_boundary_inputs(args, floorplan, placed, check):
    cells = read_cells(args.lef)
    inputs = boundary_inputs(args.inputs)
    print(f"check_floorplan: band for the boundary buffers in {args.floorplan}")
    band = boundary_band(floorplan, cells, check)
    check_first_cells(placed, "placed", inputs, cells, band, check)
    if args.routed:
        print(f"check_floorplan: reading {args.routed}")
        routed = read_def(args.routed, wiring={port for port, _ in inputs})
        check_first_cells(routed, "routed", inputs, cells, band, check, routed=True)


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
                 if r[0] < x1 + halo and r[2] > x0 - halo and r[1] < y1 + halo and r[1] + ROW_HEIGHT > y0 - halo]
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
        west = WEST_PORTS.match(name)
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

    # First cells of the south inputs
    check_boundary_inputs(args, floorplan, placed, check)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", help="routed DEF of the top, whose first cells and wires are checked too")
    parser.add_argument("--only", choices=("first-cells",), help="run only these rules of the top")
    parser.add_argument("--inputs", nargs="+", help="inputs held to one first cell, in place of the list")
    args = parser.parse_args()
    if args.level == "top" and not args.floorplan:
        parser.error("the top needs its floorplan DEF")
    sizes, layers = read_lef(args.lef)
    settings = read_config(args.config)
    check = Check()
    print(f"check_floorplan: {args.level} from {args.placed}")
    if args.level == "tile":
        check_tile(args, settings, sizes, layers, check)
    elif args.only == "first-cells":
        check_boundary_inputs(args, read_def(args.floorplan), read_def(args.placed), check)
    else:
        check_top(args, settings, sizes, layers, check)
    print(f"check_floorplan: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()

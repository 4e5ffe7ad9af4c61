#!/usr/bin/env python3
"""Labelled floorplan picture"""

import argparse
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

# Pin groups of each level, in lane order outward from the edge
PIN_GROUPS = {
    "attn_top": [
        ("input stream", r"s_axis_\w+", 0x1f77b4),
        ("output stream", r"m_axis_\w+", 0xd62728),
        ("clock and reset", r"clk|rst_n", 0x2ca02c),
        ("scan", r"scan_\w+", 0x9467bd),
        ("AHB", r"hclk|hresetn|ahb_\w+", 0x8c564b),
    ],
    "attn_tile": [
        ("key", r"key_\w+", 0xe08214),
        ("value", r"value_\w+", 0x2ca02c),
        ("result", r"result_\w+", 0x9467bd),
        ("scale", r"scale\w*", 0x1f77b4),
        ("drain", r"drain_\w+", 0x8c564b),
        ("clock and reset", r"clk|rst_n", 0xd62728),
        ("scan", r"scan_\w+", 0x555555),
    ],
}

# Names shown for the regions, beside the instance that most of their cells belong to
REGION_LABELS = {"ahb_island": "AHB slave", "weight_unit": "weight unit fence"}

STORE_COLOURS = {"key": 0xf5b971, "value": 0x9fd89f, "result": 0xc9b3e6}
TILE_COLOUR = 0xcfe2f3

# Sizes in pixels of the finished picture
TITLE_TEXT_PX = 15
TEXT_PX = 13
SMALL_TEXT_PX = 11
TICK_PX = 7
LANE_PX = 34
PAD_PX = 14
CHARACTER_WIDTH = 0.9
LINE_SPACING = 1.5


def statements(lines):
    text = []
    for line in lines:
        if not text and line.lstrip().startswith("END"):
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_lef(paths):
    """Size and signal pin box of every block macro"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"block": False, "size": None, "pins": None}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                box = db.DBox(*(float(value) for value in words[1:5]))
                macros[macro]["pins"] = box if macros[macro]["pins"] is None else macros[macro]["pins"] + box
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return {name: macro for name, macro in macros.items() if macro["block"]}


def read_def(path, sections):
    """Die, rows and the named sections of a DEF file"""
    design = {"rows": [], "components": [], "pins": [], "regions": {}, "groups": []}
    units = 1000.0
    section = None
    with open(path) as lines:
        for statement in statements(lines):
            words = statement.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
                    design["die"] = db.DBox(*(float(value) / units for corner in corners[:2] for value in corner))
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x / units, y / units, (x + count * step) / units))
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                region = re.search(r"\+ REGION (\S+)", statement)
                design["components"].append({
                    "name": words[1], "master": words[2],
                    "at": (float(place[1]) / units, float(place[2]) / units) if place else None,
                    "orient": place[3] if place else None,
                    "region": region[1] if region else None})
            elif section == "PINS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if place and (use is None or use[1] == "SIGNAL"):
                    design["pins"].append((words[1], float(place[1]) / units, float(place[2]) / units))
            elif section == "REGIONS":
                corners = [(float(x) / units, float(y) / units)
                           for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", statement.split("+")[0])]
                design["regions"][words[1]] = [db.DBox(*corners[index], *corners[index + 1])
                                               for index in range(0, len(corners) - 1, 2)]
            elif section == "GROUPS":
                region = re.search(r"\+ REGION (\S+)", statement)
                members = statement.split("+")[0].split()[2:]
                if region:
                    design["groups"].append((region[1], members))
    if "die" not in design:
        sys.exit(f"floorplan picture: {path} has no DIEAREA")
    return design


def placed_box(component, macro):
    """Outline and pin edge of a placed macro"""
    width, height = macro["size"]
    x, y = component["at"]
    mirror_x = component["orient"] in ("FN", "S")
    mirror_y = component["orient"] in ("FS", "S")
    pins = macro["pins"]
    if pins is not None:
        left, right = (width - pins.right, width - pins.left) if mirror_x else (pins.left, pins.right)
        bottom, top = (height - pins.top, height - pins.bottom) if mirror_y else (pins.bottom, pins.top)
        pins = db.DBox(x + left, y + bottom, x + right, y + top)
    return db.DBox(x, y, x + width, y + height), pins


def sram_role(name):
    """Store, half and side from a name such as u_key_sram_1_b.u_macro"""
    found = re.search(r"(key|value|result)_sram_(\d+)(?:_([ab]))?(?:\.|$)", name.lower())
    if not found:
        return None, None
    store, half, side = found.groups()
    return store, f"{store} {half}" + (f" {side.upper()}" if side else "")


def pin_edge(die, x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def strip_boxes(rows, srams):
    """Spine strips beside the SRAM columns, one box for each SRAM row"""
    if not rows or not srams:
        return []
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    columns = sorted({(box.left, box.right) for box, _ in srams})
    edges = [left] + [edge for column in columns for edge in column] + [right]
    gaps = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)
            if edges[index + 1] - edges[index] > 1.0]
    names = ["west strip"] + ["central strip"] * (len(gaps) - 2) + ["east strip"] if len(gaps) > 1 else ["strip"]
    strips = []
    for bottom, top in sorted({(box.bottom, box.top) for box, _ in srams}):
        beside = [box for box, _ in srams if box.bottom == bottom]
        for (gap_left, gap_right), name in zip(gaps, names):
            if any(abs(box.right - gap_left) < 1e-3 or abs(box.left - gap_right) < 1e-3 for box in beside):
                strips.append((db.DBox(gap_left, bottom, gap_right, top), name))
    return strips


class Picture:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def um(self, pixels):
        return pixels / self.scale

    def layer(self, fill, frame, dither=0, width=1):
        index = len(self.styles)
        self.styles.append((index, fill, frame, dither, width))
        return self.cell.shapes(self.layout.layer(index, 0))

    def text(self, shapes, string, x, y, pixels=TEXT_PX, rotate=False, halign=1, valign=1):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        text.size = self.um(pixels)
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    def text_box(self, string, x, y, pixels=TEXT_PX, halign=1, valign=1):
        lines = string.split("\n")
        width = self.um(pixels) * CHARACTER_WIDTH * max(len(line) for line in lines)
        height = self.um(pixels) * LINE_SPACING * len(lines)
        left = x - width * halign / 2
        top = y + height * valign / 2
        return db.DBox(left, top - height, left + width, top)

    def place_text(self, shapes, string, candidates, obstacles, within, pixels=TEXT_PX):
        """Write the text at the first candidate place inside the box that overlaps nothing"""
        for x, y, halign, valign in candidates:
            box = self.text_box(string, x, y, pixels, halign, valign)
            if box.inside(within) and not any(box.overlaps(obstacle) for obstacle in obstacles):
                self.text(shapes, string, x, y, pixels, halign=halign, valign=valign)
                obstacles.append(box)
                return True
        return False

    def save(self, path, box):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                            ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, dither, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = round(box.width() * self.scale)
        height = round(box.height() * self.scale)
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        return width, height


def main():
    parser = argparse.ArgumentParser(description="Draw a labelled floorplan picture of a level from its DEF files.")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the regions and their members")
    parser.add_argument("--final", required=True, help="final DEF, for the rows, macros and pins")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Read the design
    macros = read_lef(args.lef)
    final = read_def(args.final, {"COMPONENTS", "PINS"})
    floorplan = read_def(args.floorplan, {"COMPONENTS", "REGIONS", "GROUPS"})
    name = final.get("name")
    if name not in PIN_GROUPS:
        sys.exit(f"floorplan picture: no pin groups for design {name}")
    die = final["die"]
    print(f"floorplan picture: {name}, die {die.width():.3f} x {die.height():.3f} um, "
          f"{len(final['pins'])} signal pins, {len(floorplan['regions'])} regions")

    # Sort the macros into tiles and SRAMs by their names
    tiles, srams = [], []
    for component in final["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            continue
        if component["at"] is None:
            sys.exit(f"floorplan picture: macro {component['name']} is not placed")
        outline, pins = placed_box(component, macro)
        store, role = sram_role(component["name"])
        if store:
            srams.append((outline, (component["name"], store, role, pins)))
        else:
            tiles.append((outline, (component["name"], pins)))
    print(f"floorplan picture: {len(tiles)} tiles and {len(srams)} SRAMs")

    # Give every pin its group and edge
    groups = PIN_GROUPS[name]
    edges = {}
    for pin, x, y in final["pins"]:
        base = re.sub(r"\[\d+\]$", "", pin)
        index = next((index for index, group in enumerate(groups) if re.fullmatch(group[1], base)), None)
        if index is None:
            sys.exit(f"floorplan picture: pin {pin} is in no pin group of {name}")
        edge = pin_edge(die, x, y)
        along = x if edge in ("south", "north") else y
        edges.setdefault(edge, {}).setdefault(index, []).append(along)
    for edge, lanes in edges.items():
        print(f"floorplan picture: {edge} edge, " + ", ".join(
            f"{groups[index][0]} {len(lanes[index])}" for index in sorted(lanes)))

    # Fit the die and the pin lanes into the width
    margins = {edge: PAD_PX + LANE_PX * len(edges.get(edge, {})) for edge in ("west", "east", "south", "north")}
    margins["south"] = max(margins["south"], PAD_PX + 2 * TEXT_PX + 8)
    scale = (args.width - margins["west"] - margins["east"]) / die.width()
    picture = Picture(scale)
    view = db.DBox(die.left - picture.um(margins["west"]), die.bottom - picture.um(margins["south"]),
                   die.right + picture.um(margins["east"]), die.top + picture.um(margins["north"]))

    # Draw the strips and macros, or the level itself when it holds none
    tile_shapes = picture.layer(TILE_COLOUR, 0x3d6b99)
    if not tiles and not srams:
        tile_shapes.insert(die)
    for box, _ in tiles:
        tile_shapes.insert(box)
    strip_shapes = picture.layer(0xe6e6e6, 0x9a9a9a, 5)
    strips = strip_boxes(final["rows"], srams)
    for box, _ in strips:
        strip_shapes.insert(box)
    store_shapes = {store: picture.layer(colour, 0x555555) for store, colour in STORE_COLOURS.items()}
    for box, (_, store, _, _) in srams:
        store_shapes[store].insert(box)
    edge_shapes = picture.layer(0x333333, 0x333333)
    edge_width = picture.um(3)
    for box, details in tiles + srams:
        pins = details[-1]
        if pins is None:
            continue
        if pins.left - box.left < box.right - pins.right:
            edge_shapes.insert(db.DBox(box.left, pins.bottom, box.left + edge_width, pins.top))
        else:
            edge_shapes.insert(db.DBox(box.right - edge_width, pins.bottom, box.right, pins.top))

    # Draw the regions
    region_shapes = picture.layer(0xf4c7c3, 0xc0392b, 9, 2)
    owners = {}
    for component in floorplan["components"]:
        if component["region"]:
            owners.setdefault(component["region"], []).append(component["name"])
    for region, members in floorplan["groups"]:
        owners.setdefault(region, []).extend(members)
    region_labels = []
    for region, boxes in floorplan["regions"].items():
        for box in boxes:
            region_shapes.insert(box)
        named = [member.split(".")[0] for member in owners.get(region, []) if "." in member]
        owner = statistics.mode(named) if named else None
        print(f"floorplan picture: region {region}, {len(owners.get(region, []))} cells, mostly {owner}")
        if region in REGION_LABELS:
            region_labels.append((boxes[0], REGION_LABELS[region] + (f"\n{owner}" if owner else "")))

    # Outline the die
    die_shapes = picture.layer(0xffffff, 0x000000, 1, 2)
    die_shapes.insert(die)

    # Draw each pin group in a lane of its own outside its edge
    guide_shapes = picture.layer(0xbbbbbb, 0xbbbbbb)
    tick_shapes = [picture.layer(colour, colour) for _, _, colour in groups]
    # A text layer of width 0 leaves out the marker that is otherwise drawn at every text origin
    text_shapes = picture.layer(0x000000, 0x000000, 1, 0)
    tick = picture.um(TICK_PX)
    tick_width = picture.um(1.2)
    for edge, lanes in edges.items():
        start = min(min(values) for values in lanes.values())
        end = max(max(values) for values in lanes.values())
        for lane, index in enumerate(sorted(lanes)):
            near = picture.um(PAD_PX / 2 + lane * LANE_PX)
            label_at = near + tick + picture.um(3 + TEXT_PX / 2)
            centre = (min(lanes[index]) + max(lanes[index])) / 2
            half = picture.text_box(groups[index][0], 0, 0).width() / 2
            if edge in ("south", "north"):
                centre = min(max(centre, die.left + half), die.right - half)
                sign, base = (-1, die.bottom) if edge == "south" else (1, die.top)
                guide_shapes.insert(db.DBox(start, base + sign * near, end, base + sign * (near + tick_width)))
                for along in lanes[index]:
                    tick_shapes[index].insert(db.DBox(along - tick_width / 2, base + sign * near,
                                                      along + tick_width / 2, base + sign * (near + tick)))
                picture.text(text_shapes, groups[index][0], centre, base + sign * label_at)
            else:
                centre = min(max(centre, die.bottom + half), die.top - half)
                sign, base = (-1, die.left) if edge == "west" else (1, die.right)
                guide_shapes.insert(db.DBox(base + sign * near, start, base + sign * (near + tick_width), end))
                for along in lanes[index]:
                    tick_shapes[index].insert(db.DBox(base + sign * near, along - tick_width / 2,
                                                      base + sign * (near + tick), along + tick_width / 2))
                picture.text(text_shapes, groups[index][0], base + sign * label_at, centre, rotate=True)

    # Label the macros, strips and regions
    obstacles = [box for box, _ in tiles + srams]
    for box, (instance, _) in tiles:
        picture.text(text_shapes, instance, box.center().x, box.center().y, TITLE_TEXT_PX)
    if not tiles and not srams:
        picture.text(text_shapes, name, die.center().x, die.center().y, TITLE_TEXT_PX)
    for box, (instance, _, role, _) in srams:
        gap = picture.um(TEXT_PX * 0.75)
        picture.text(text_shapes, role, box.center().x - gap, box.center().y, rotate=True)
        wrapper = instance.rsplit(".", 1)[0]
        picture.text(text_shapes, wrapper, box.center().x + gap, box.center().y, SMALL_TEXT_PX, rotate=True)
    if strips:
        top = max(box.top for box, _ in strips)
        label_y = (top + die.top) / 2
        for box, strip in strips:
            if box.top == top:
                halign = 0 if strip.startswith("west") else 2 if strip.startswith("east") else 1
                x = (box.left, box.center().x, box.right)[halign]
                picture.text(text_shapes, strip.replace(" ", "\n"), x, label_y, SMALL_TEXT_PX, halign=halign)
    for box, label in region_labels:
        gap = picture.um(4)
        candidates = []
        if picture.text_box(label, box.center().x, box.center().y, SMALL_TEXT_PX).inside(box):
            candidates.append((box.center().x, box.center().y, 1, 1))
        for y, valign in ((box.top + gap, 2), (box.bottom - gap, 0)):
            candidates += [(box.center().x, y, 1, valign), (box.left + gap, y, 0, valign),
                           (box.right - gap, y, 2, valign)]
        if not picture.place_text(text_shapes, label, candidates, obstacles, die, SMALL_TEXT_PX):
            sys.exit(f"floorplan picture: no room for the label {label!r}")

    # Add a scale bar
    length = min((1, 2, 5, 10, 20, 50, 100), key=lambda value: abs(value - die.width() / 6))
    bar_y = die.bottom - picture.um(margins["south"] - PAD_PX / 2 - TEXT_PX / 2)
    guide_shapes.insert(db.DBox(die.left, bar_y - picture.um(1.5), die.left + length, bar_y + picture.um(1.5)))
    picture.text(text_shapes, f"{length} um", die.left + length + picture.um(6), bar_y, SMALL_TEXT_PX, halign=0)

    width, height = picture.save(args.png, view)
    print(f"floorplan picture: wrote {args.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()

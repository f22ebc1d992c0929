#!/usr/bin/env python3
# ====================================================================
# placement_picture.py    Floorplan picture of units, macros and trunk
# ====================================================================

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

FLOW_DIR = Path(__file__).resolve().parent

# Unit colours in the order of the floorplan's [units] table
PALETTE = [0x1f77b4, 0x8c564b, 0x2ca02c, 0xff7f0e, 0x9467bd, 0xd62728,
           0xbcbd22, 0x17becf, 0xe377c2, 0x393b79, 0x637939, 0x843c39]
NO_UNIT = 0x8a8a8a
MACRO_FILL = 0xe4e4e4
SPARE = 0xffd700
INK = 0x000000
PAPER = 0xffffff
TINT = 0.22

# Pin groups by port-name prefix, first match wins, and the unit whose
# colour their ticks take
PIN_GROUPS = [
    ("srs",  ["srs_"],                     "input"),
    ("rpt",  ["rpt_"],                     "report"),
    ("apb",  ["apb_", "pclk", "presetn"],  "apb"),
    ("scan", ["scan_", "test_mode"],       None),
    ("clk",  ["clk", "rst_n"],             None),
]

# Cells of no logic, left out of the picture
PHYSICAL_CLASSES = {"WELLTAP", "ENDCAP", "SPACER"}

# Picture geometry in pixels, text by the height of its capitals
TITLE_PX = 22
TEXT_PX = 19
SMALL_PX = 16
MARGIN_PX = 50
LEGEND_PX = 300
HEAD_PX = 80
FOOT_PX = 50


def fail(message):
    sys.exit(f"placement_picture: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text file")


def mix(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(share * value + (1.0 - share) * 255) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# --------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------

def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif name and words[:1] == ["CLASS"] and name not in classes:
                classes[name] = words[1:]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    if not sizes:
        fail(f"no cell sizes in the LEF files {' '.join(paths)}")
    return sizes, classes


def points(words):
    """Words inside each '( ... )' group"""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            found.append(words[index + 1:end])
            index = end
        index += 1
    return found


def read_def(path, sections, keep=None):
    """Die, units and the statements of the sections asked for"""
    design = {"path": path, "dbu": None, "die": None}
    statements = {name: [] for name in sections}
    section, words = None, []
    for line in read_lines(path):
        tokens = line.split()
        if not tokens:
            continue
        if section is None:
            if tokens[0] == "UNITS" and len(tokens) >= 4:
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in points(tokens)]
                xs, ys = [x for x, _ in corners], [y for _, y in corners]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] in statements:
                section = tokens[0]
                design[section] = True
            continue
        if tokens[0] == "END" and tokens[1:2] == [section]:
            section = None
            continue
        words += tokens
        if words[-1].endswith(";"):
            if keep is None or keep(section, words):
                statements[section].append(words)
            words = []
    if design["dbu"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA line; is it a DEF?")
    for name in sections:
        if name not in design:
            fail(f"{path} has no {name} section")
    scale = 1.0 / design["dbu"]
    design["die"] = kdb.DBox(*(value * scale for value in design["die"]))
    design.update(statements)
    return design


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def components(design, sizes):
    """Name, master and box of each placed component"""
    scale = 1.0 / design["dbu"]
    placed = []
    for words in design["COMPONENTS"]:
        name, master = words[1].replace("\\", ""), words[2]
        where = placement(words)
        if where is None:
            fail(f"{design['path']}: {name} is not placed")
        if master not in sizes:
            fail(f"{design['path']}: no LEF size for {master} of {name}")
        width, height = sizes[master]
        if where[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = where[0] * scale, where[1] * scale
        placed.append((name, master, kdb.DBox(x, y, x + width, y + height)))
    return placed


def group_members(design):
    """{instance: unit} of the placement groups, which follow the regions

    Read mux cells that synthesis named after another unit sit in the
    group of the registers they read, so the group decides the colour.
    """
    found = {}
    for words in design["GROUPS"]:
        if len(words) < 2 or words[0] != "-":
            fail(f"{design['path']}: unreadable group statement {' '.join(words[:3])}")
        for word in words[2:]:
            if word in ("+", ";") or word.startswith("+"):
                break
            found[word.replace("\\", "")] = words[1]
    if not found:
        fail(f"{design['path']}: the GROUPS section is empty")
    return found


def regions(design):
    scale = 1.0 / design["dbu"]
    found = {}
    for words in design["REGIONS"]:
        corners = points(words[:words.index("+")] if "+" in words else words)
        if len(corners) < 2 or len(corners) % 2:
            fail(f"{design['path']}: region {words[1]} has an odd corner list")
        boxes = []
        for low, high in zip(corners[0::2], corners[1::2]):
            boxes.append(kdb.DBox(int(low[0]) * scale, int(low[1]) * scale,
                                  int(high[0]) * scale, int(high[1]) * scale))
        found[words[1]] = boxes
    if not found:
        fail(f"{design['path']}: the REGIONS section is empty")
    return found


def pins(design):
    scale = 1.0 / design["dbu"]
    found = []
    for words in design["PINS"]:
        if "SPECIAL" in words:
            continue
        name = words[1].replace("\\", "")
        where = placement(words)
        if where is None:
            fail(f"{design['path']}: pin {name} is not placed")
        found.append((name, where[0] * scale, where[1] * scale))
    if not found:
        fail(f"{design['path']}: no signal pins")
    return found


def route_segments(words, scale):
    """Wire centre lines of a routed net, vias and patches left out"""
    segments = []
    start = next((index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), None)
    if start is None:
        return segments
    last = None
    index = start + 1
    while index < len(words):
        word = words[index]
        if word in ("NEW", "ROUTED", "FIXED", "COVER"):
            last = None
        elif word == "RECT":
            index = words.index(")", index)
        elif word == "(":
            end = words.index(")", index)
            x, y = words[index + 1:index + 3]
            point = (last[0] if x == "*" else int(x) * scale, last[1] if y == "*" else int(y) * scale)
            if last is not None and point != last:
                segments.append((last, point))
            last = point
            index = end
        elif word == "+" or word.endswith(";"):
            break
        index += 1
    return segments


# --------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------

class Picture:
    def __init__(self, pixel):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.pixel = pixel
        self.font = kdb.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1):
        """A new layer drawn over all earlier ones"""
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def path(self, layer, start, end, width):
        self.top.shapes(layer).insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], width))

    def text_region(self, text, pixels):
        # The font's capitals stand 0.7 of the size asked for
        size = pixels * self.pixel / 0.7
        return self.font.text(text.upper(), self.layout.dbu, size)

    def text(self, layer, text, x, y, pixels=TEXT_PX, align="left", rotate=False, backing=None, pad=0.0):
        """Text whose box is aligned at (x, y) in um: left, right or centre"""
        region = self.text_region(text, pixels)
        if rotate:
            region.transform(kdb.Trans(kdb.Trans.R90))
        box = region.bbox()
        dbu = self.layout.dbu
        shift_x = {"left": 0.0, "right": -box.width() * dbu, "centre": -box.width() * dbu / 2.0}[align]
        dx = round((x + shift_x) / dbu) - box.left
        dy = round(y / dbu) - box.bottom - round(box.height() / 2.0)
        region.move(dx, dy)
        if backing is not None:
            self.top.shapes(backing).insert(region.bbox().enlarged(round(pad / dbu)))
        self.top.shapes(layer).insert(region)
        return region.bbox().to_dtype(dbu)

    def text_size(self, text, pixels=TEXT_PX):
        box = self.text_region(text, pixels).bbox().to_dtype(self.layout.dbu)
        return box.width(), box.height()

    def save(self, path, target, width, height):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", f"#{PAPER:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        for number, fill, frame, line in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        # No smoothing, so that the picture keeps to its own few colours,
        # onto which the copy for the documents is mapped
        try:
            view.save_image_with_options(str(path), width, height, 0, 1, 0, target, False)
        except RuntimeError as error:
            fail(f"cannot write {path}: {error}")


# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

def unit_of(name, prefixes):
    for unit, starts in prefixes.items():
        if any(name.startswith(start) for start in starts):
            return unit
    return None


def pin_group(name):
    for group, starts, unit in PIN_GROUPS:
        if any(name.startswith(start) for start in starts):
            return group, unit
    return "other", None


def edge_of(x, y, die, reach):
    gaps = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= reach else None


def label_spot(boxes, blocked, width, height, dbu):
    """Free rectangle and turn in which a label fits best, upright first"""
    free = kdb.Region([box.to_itype(dbu) for box in boxes]) - kdb.Region([box.to_itype(dbu) for box in blocked])
    best = None
    for piece in free.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        box = piece.bbox().to_dtype(dbu)
        for rotate, (w, h) in ((False, (width, height)), (True, (height, width))):
            fit = min(box.width() / w, box.height() / h)
            if best is None or fit > best[0] * 1.05:
                best = (fit, box, rotate)
    if best is None:
        return boxes[0], False
    return best[1], best[2]


def read_settings(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    if not settings.get("units"):
        fail(f"{path} has no [units] table")
    if len(settings["units"]) > len(PALETTE):
        fail(f"{len(settings['units'])} units but only {len(PALETTE)} colours")
    return settings


def read_trunk(path, prefix, sizes, spare_prefix):
    """Buffers named with the prefix, the routed wires of their nets, and
    the spare cells"""
    def trunk_statement(section, words):
        if section == "COMPONENTS":
            return words[1].startswith((prefix, spare_prefix))
        head = words[:words.index("+")] if "+" in words else words
        return any(head[index - 1] == "(" and word.startswith(prefix) for index, word in enumerate(head))

    final = read_def(path, ["COMPONENTS", "NETS"], keep=trunk_statement)
    found = components(final, sizes)
    buffers = [cell for cell in found if cell[0].startswith(prefix)]
    spares = [cell for cell in found if cell[0].startswith(spare_prefix)]
    if not buffers:
        fail(f"{path}: no instance named {prefix}*")
    wires = [segment for words in final["NETS"] for segment in route_segments(words, 1.0 / final["dbu"])]
    if not wires:
        fail(f"{path}: the nets of the {prefix}* buffers carry no routed wires")
    return buffers, wires, spares


def draw(args):
    settings = read_settings(args.floorplan)
    units = settings["units"]
    colours = dict(zip(units, PALETTE))
    sizes, classes = read_lef(args.lef)

    placed = read_def(args.placed_def, ["REGIONS", "GROUPS", "COMPONENTS", "PINS"])
    die = placed["die"]
    unit_regions = regions(placed)
    strangers = sorted(set(unit_regions) - set(units))
    if strangers:
        fail(f"{args.placed_def}: regions {' '.join(strangers)} are no unit of {args.floorplan}")
    cells = components(placed, sizes)
    members = group_members(placed)

    # Cells that an ECO added, against the layout it started from
    added = set()
    if args.start_def:
        start = {name for name, _, _ in components(read_def(args.start_def, ["COMPONENTS"]), sizes)}
        added = {name for name, master, _ in cells
                 if name not in start and not PHYSICAL_CLASSES & set(classes.get(master, []))}
    ports = pins(placed)
    buffers, trunk, spares = read_trunk(args.final_def, args.trunk_prefix, sizes, args.spare_prefix)

    # Scale and frame in um
    pixel = die.width() / (args.width - 2 * MARGIN_PX - LEGEND_PX)
    margin = MARGIN_PX * pixel
    frame = kdb.DBox(die.left - margin, die.bottom - FOOT_PX * pixel,
                     die.right + margin + LEGEND_PX * pixel, die.top + HEAD_PX * pixel)
    height = round(frame.height() / pixel)
    picture = Picture(pixel)
    dbu = picture.layout.dbu

    # Layers, bottom to top
    die_layer = picture.layer(PAPER, INK, 1)
    region_layers = {unit: picture.layer(mix(colours[unit], TINT), colours[unit], 2) for unit in units}
    cell_layers = {unit: picture.layer(colours[unit]) for unit in units}
    loose_layer = picture.layer(NO_UNIT)
    macro_layer = picture.layer(MACRO_FILL, INK, 2)
    backing_layer = picture.layer(PAPER, INK, 1)
    trunk_layer = picture.layer(INK)
    buffer_layer = picture.layer(INK, PAPER, 1)
    pin_layers = {unit: picture.layer(colours[unit]) for unit in units}
    pin_ink_layer = picture.layer(INK)
    spare_layer = picture.layer(SPARE)
    added_layer = picture.layer(INK)
    text_layer = picture.layer(INK)

    picture.box(die_layer, die)
    for unit, boxes in unit_regions.items():
        for box in boxes:
            picture.box(region_layers[unit], box)

    # Cells by unit
    macros = []
    counts = {unit: 0 for unit in units}
    loose = physical = 0
    for name, master, box in cells:
        kind = classes.get(master, [])
        if "BLOCK" in kind:
            macros.append((name, master, box))
        elif PHYSICAL_CLASSES & set(kind):
            physical += 1
        elif (unit := members.get(name) or unit_of(name, units)) is None:
            picture.box(loose_layer, box)
            loose += 1
        else:
            picture.box(cell_layers[unit], box)
            counts[unit] += 1

    # The ECO's cells over the others, a little larger so that one cell
    # still shows at the picture's scale
    for name, master, box in cells:
        if name in added:
            picture.box(added_layer, box.enlarged(1.5 * pixel, 1.5 * pixel))

    # Spare cells of the final layout, enlarged as the ECO's cells are
    for name, master, box in spares:
        picture.box(spare_layer, box.enlarged(1.5 * pixel, 1.5 * pixel))

    # Macros with short names
    pairs = settings.get("macros", {}).get("pair", [])
    report_master = settings.get("macros", {}).get("report")
    line_h = picture.text_size("H", SMALL_PX)[1] * 1.8
    for name, master, box in macros:
        label = [master]
        for pair in pairs:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in pair["patterns"]):
                label = [pair["name"]]
        if master == report_master:
            label = ["report", "buffer"]
        picture.box(macro_layer, box)
        widest = max(picture.text_size(line, SMALL_PX)[0] for line in label)
        rotate = widest > box.width() * 0.9 and box.height() > box.width()
        centre = box.center()
        for index, line in enumerate(label):
            offset = (index - (len(label) - 1) / 2.0) * line_h
            if rotate:
                picture.text(text_layer, line, centre.x + offset, centre.y, SMALL_PX, "centre", True)
            else:
                picture.text(text_layer, line, centre.x, centre.y - offset, SMALL_PX, "centre")

    # Unit names in their regions beside the macros, on a backing so
    # that they read over the cells
    macro_boxes = [box for _, _, box in macros]
    for unit, boxes in unit_regions.items():
        width, text_h = picture.text_size(unit, SMALL_PX)
        box, rotate = label_spot(boxes, macro_boxes, width, text_h, dbu)
        centre = box.center()
        picture.text(text_layer, unit, centre.x, centre.y, SMALL_PX, "centre", rotate, backing_layer, 3 * pixel)

    # Clock trunk
    trunk_w, buffer_half = 6 * pixel, 7 * pixel
    for start, end in trunk:
        picture.path(trunk_layer, start, end, trunk_w)
    for _, _, box in buffers:
        picture.box(buffer_layer, kdb.DBox(box.center(), box.center()).enlarged(buffer_half, buffer_half))

    # Pins as ticks across the die edge, in the colour of the unit that
    # serves their group
    tick_out, tick_in, tick_w = 12 * pixel, 4 * pixel, 1.2 * pixel
    clusters = {}
    for name, x, y in ports:
        edge = edge_of(x, y, die, 1.0)
        if edge is None:
            fail(f"{args.placed_def}: pin {name} at ({x:.3f} {y:.3f}) lies on no die edge")
        group, unit = pin_group(name)
        layer = pin_layers.get(unit, pin_ink_layer)
        if edge in ("west", "east"):
            edge_x = die.left if edge == "west" else die.right
            outward = -1 if edge == "west" else 1
            tick = kdb.DBox(edge_x + outward * tick_out, y - tick_w / 2, edge_x - outward * tick_in, y + tick_w / 2)
        else:
            edge_y = die.bottom if edge == "south" else die.top
            outward = -1 if edge == "south" else 1
            tick = kdb.DBox(x - tick_w / 2, edge_y + outward * tick_out, x + tick_w / 2, edge_y - outward * tick_in)
        picture.box(layer, tick)
        clusters.setdefault((edge, group), []).append(x if edge in ("south", "north") else y)

    # One label for each group on an edge, turned along the east and west
    # edges, pushed apart where two would touch
    gap = 8 * pixel
    for edge in ("west", "east", "south", "north"):
        labels = sorted((sum(spots) / len(spots), group) for (side, group), spots in clusters.items() if side == edge)
        reach = None
        for middle, group in labels:
            text = f"{group} {len(clusters[(edge, group)])}"
            width, text_h = picture.text_size(text, TEXT_PX)
            start = middle - width / 2 if reach is None else max(middle - width / 2, reach + gap)
            start = max(start, (die.bottom if edge in ("west", "east") else die.left))
            reach = start + width
            if edge in ("west", "east"):
                x = die.left - tick_out - gap - text_h / 2 if edge == "west" else die.right + tick_out + gap + text_h / 2
                picture.text(text_layer, text, x, start + width / 2, TEXT_PX, "centre", True)
            else:
                y = die.bottom - tick_out - gap - text_h / 2 if edge == "south" else die.top + tick_out + gap + text_h / 2
                picture.text(text_layer, text, start, y, TEXT_PX)

    # Title and the west-to-east order of the columns
    title_y = die.top + (HEAD_PX - 20) * pixel
    picture.text(text_layer, f"{args.design} placement   die {die.width():.3f} x {die.height():.3f} um",
                 die.left, title_y, TITLE_PX)
    order = []
    for column in settings.get("regions", {}).get("columns", []):
        if column == "east":
            order += [settings["regions"][key] for key in ("east_north", "east_south") if key in settings["regions"]]
        else:
            order.append(column)
    picture.text(text_layer, " > ".join(["srs pins"] + order + ["rpt pins"]), die.left, title_y - 34 * pixel, SMALL_PX)

    # Legend, by the stage each layer comes from
    x = die.right + margin + 20 * pixel
    swatch_w, swatch_h, step = 34 * pixel, 20 * pixel, 28 * pixel
    text_x = x + swatch_w + 10 * pixel
    y = die.top - 10 * pixel

    def swatch(layer, inset_x=0, inset_y=0):
        box = kdb.DBox(x, y - swatch_h / 2, x + swatch_w, y + swatch_h / 2)
        picture.box(layer, box.enlarged(-inset_x * pixel, -inset_y * pixel))

    picture.text(text_layer, "placement stage", x, y, TEXT_PX)
    y -= step
    picture.text(text_layer, "region, cells", x, y, SMALL_PX)
    y -= step
    for unit in units:
        swatch(region_layers[unit])
        swatch(cell_layers[unit], 9, 6)
        picture.text(text_layer, f"{unit} {counts[unit]}", text_x, y, SMALL_PX)
        y -= step
    swatch(loose_layer, 9, 6)
    picture.text(text_layer, f"no unit {loose}", text_x, y, SMALL_PX)
    y -= step
    swatch(macro_layer, 2, 2)
    picture.text(text_layer, f"macro {len(macros)}", text_x, y, SMALL_PX)
    y -= step
    swatch(pin_ink_layer, 17 - tick_w / pixel / 2, 0)
    picture.text(text_layer, f"pin {len(ports)}", text_x, y, SMALL_PX)
    y -= step * 1.6
    picture.text(text_layer, "final stage", x, y, TEXT_PX)
    y -= step
    picture.path(trunk_layer, (x, y), (x + swatch_w, y), trunk_w)
    picture.text(text_layer, "clock trunk", text_x, y, SMALL_PX)
    y -= step
    swatch(buffer_layer, 17 - buffer_half / pixel, 10 - buffer_half / pixel)
    picture.text(text_layer, f"trunk buffer {len(buffers)}", text_x, y, SMALL_PX)
    if spares:
        y -= step
        swatch(spare_layer, 12, 6)
        picture.text(text_layer, f"spare cell {len(spares)}", text_x, y, SMALL_PX)
    if args.start_def:
        y -= step
        swatch(added_layer, 12, 6)
        picture.text(text_layer, f"ECO cell {len(added)}", text_x, y, SMALL_PX)

    picture.save(args.output, frame, args.width, height)
    print(f"placement_picture: {args.output}, {args.width} x {height} px, "
          f"{sum(counts.values()) + loose} cells ({loose} of no unit, {physical} taps left out), "
          f"{len(macros)} macros, {len(ports)} pins, {len(buffers)} trunk buffers, "
          f"{len(trunk)} trunk wire segments" + (f", {len(spares)} spare cells" if spares else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", default=str(FLOW_DIR / "floorplan.toml"))
    parser.add_argument("--trunk-prefix", default="clock_trunk")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--design", default="melrose_pxe")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--start-def", help="an ECO's start layout, whose added cells are drawn in black")
    parser.add_argument("-o", "--output", required=True)
    draw(parser.parse_args())


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ====================================================================
# defwires.py    DEF nets, wire shapes and pin shapes
# ====================================================================

import gzip
import re
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\S+)?\s*\)")
VIA_LAYERS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5"),
              "V5": ("M5", "M6"), "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# --------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------

class Lef:
    """Layer widths, fixed vias and cell pins, in database units."""

    def __init__(self, paths, units=1000):
        self.units = units
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(read_text(path))

    def _dbu(self, value):
        return int(round(float(value) * self.units))

    def _read(self, text):
        for found in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", found.group(2), re.M)
            if width and found.group(1) not in self.widths:
                self.widths[found.group(1)] = self._dbu(width.group(1))
        for found in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            self.vias[found.group(1)] = self._shapes(found.group(2))
        for found in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = found.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", self._shapes(pin.group(2)))
            self.macros[found.group(1)] = (self._dbu(size.group(1)), self._dbu(size.group(2)), pins)

    def _shapes(self, body):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x1, y1, x2, y2 = (self._dbu(value) for value in words[1:5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        return shapes


def orient_box(box, orient, width, height):
    """A cell-local box in the placed cell's frame, origin at its lower left."""
    x1, y1, x2, y2 = box
    if orient in ("N", "R0"):
        points = [(x1, y1), (x2, y2)]
    elif orient in ("S", "R180"):
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient in ("FN", "MY"):
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient in ("FS", "MX"):
        points = [(x1, height - y1), (x2, height - y2)]
    else:
        raise ValueError(f"orientation {orient} is not handled")
    (a, b), (c, d) = points
    return min(a, c), min(b, d), max(a, c), max(b, d)


# --------------------------------------------------------------------
# DEF sections
# --------------------------------------------------------------------

class Def:
    """The text of a DEF, with its components and nets parsed."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        self.before_nets = self.text[:start + 1]
        self.after_nets = self.text[end + 1:]
        nets_text = self.text[start + 1:end + 1]
        self.net_order = []
        self.nets = {}
        body = nets_text[nets_text.index(";") + 1:]
        for statement in split_statements(body):
            net = Net.parse(statement)
            self.net_order.append(net.name)
            self.nets[net.name] = net
        self.components = {}
        section = self.text[self.text.index("\nCOMPONENTS "):self.text.index("\nEND COMPONENTS")]
        for found in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", found.group(3))
            self.components[unescape(found.group(1))] = (found.group(2), int(place.group(2)), int(place.group(3)),
                                               place.group(4)) if place else (found.group(2), None, None, None)

    def pin_shapes(self, lef, inst, pin):
        master, x, y, orient = self.components[unescape(inst)]
        width, height, pins = lef.macros[master]
        shapes = []
        for layer, x1, y1, x2, y2 in pins[pin][1]:
            a, b, c, d = orient_box((x1, y1, x2, y2), orient, width, height)
            shapes.append((layer, a + x, b + y, c + x, d + y))
        return shapes

    def write(self, path, nets=None, specials=None):
        """Writes the DEF with these regular nets and these special nets' texts."""
        nets = nets if nets is not None else [self.nets[name] for name in self.net_order]
        parts = [self.before_nets]
        if specials:
            head = re.search(r"\nSPECIALNETS (\d+) ;", parts[0])
            count = int(head.group(1)) + len(specials)
            text = parts[0].replace(head.group(0), f"\nSPECIALNETS {count} ;", 1)
            end = text.index("\nEND SPECIALNETS")
            text = text[:end + 1] + "".join(specials) + text[end + 1:]
            parts[0] = text
        parts.append(f"NETS {len(nets)} ;\n")
        parts.extend(net.text() for net in nets)
        parts.append(self.after_nets)
        Path(path).write_text("".join(parts))


def split_statements(body):
    statements = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    if current:
        raise ValueError("a net statement has no end")
    return statements


def unescape(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------

class Net:
    """One regular net: its pins, its other properties and its wire paths."""

    def __init__(self, name, pins, properties, paths):
        self.name = name
        self.pins = pins
        self.properties = properties
        self.paths = paths

    @classmethod
    def parse(cls, statement):
        text = statement.strip()
        assert text.startswith("- ") and text.endswith(";"), text[:80]
        text = text[2:-1]
        name, rest = text.split(None, 1) if " " in text.strip() else (text.strip(), "")
        cut = rest.find("+ ROUTED")
        head, routing = (rest, "") if cut < 0 else (rest[:cut], rest[cut + len("+ ROUTED"):])
        pin_end = head.find("+")
        pin_text, properties = (head, "") if pin_end < 0 else (head[:pin_end], head[pin_end:])
        pins = [tuple(found.groups()) for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", pin_text)]
        paths = [path.split() for path in re.split(r"\bNEW\b", routing) if path.strip()] if routing else []
        return cls(name, pins, " ".join(properties.split()), paths)

    def rule(self):
        found = re.search(r"NONDEFAULTRULE (\S+)", self.properties)
        return found.group(1) if found else None

    def text(self):
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)
        lines = [f"    - {self.name} {pins}".rstrip() + (f" {self.properties}" if self.properties else "")]
        for index, path in enumerate(self.paths):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + " ".join(path))
        return "\n".join(lines) + " ;\n"

    def special_text(self, elements, lef):
        """The net as a special net whose wires are fixed shapes."""
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)
        lines = [f"    - {self.name} {pins}".rstrip() + " + USE " + self.use()]
        for element in elements:
            if element[0] == "via":
                bottom = next(layer for layer, *_ in lef.vias[element[1]] if layer in lef.widths
                              and not layer.startswith("V"))
                lines.append(f"      + ROUTED {bottom} 0 ( {element[2]} {element[3]} ) {element[1]}")
            else:
                x1, y1, x2, y2 = element[2]
                lines.append(f"      + RECT {element[1]} ( {x1} {y1} ) ( {x2} {y2} )")
        return "\n".join(lines) + " ;\n"

    def use(self):
        found = re.search(r"\+ USE (\S+)", self.properties)
        return found.group(1) if found else "SIGNAL"

    def elements(self, lef, rules):
        widths = rules.get(self.rule()) if self.rule() else None
        return [element for path in self.paths for element in path_elements(path, lef, widths)]


def path_elements(path, lef, rules):
    """Elements of one DEF path: ('wire', layer, box, path index) and
    ('via', name, x, y), ('patch', layer, box)."""
    words = list(path)
    layer = words.pop(0)
    taper = False
    if words and words[0] == "TAPER":
        taper = True
        words.pop(0)
    elif words and words[0] == "TAPERRULE":
        raise ValueError("TAPERRULE is not handled")
    width = lef.widths[layer]
    if rules and not taper and layer in rules:
        width = rules[layer]
    elements = []
    points = []
    x = y = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) != 2:
                raise ValueError(f"point {values} is not handled")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            elements.append(("patch", layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index = close + 1
        elif word in ("MASK", "STYLE", "VIRTUAL"):
            raise ValueError(f"{word} in a path is not handled")
        else:
            elements.append(("via", word, x, y))
            index += 1
    half = width // 2
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 != x2 and y1 != y2:
            raise ValueError("a diagonal wire is not handled")
        elements.append(("wire", layer, (min(x1, x2) - half, min(y1, y2) - half,
                                         max(x1, x2) + half, max(y1, y2) + half)))
    if len(points) == 1 and not any(element[0] in ("via", "patch") for element in elements):
        raise ValueError("a path of one point holds nothing")
    return elements


def element_shapes(element, lef):
    """Layer boxes of one element."""
    if element[0] in ("wire", "patch"):
        return [(element[1],) + tuple(element[2])]
    name, x, y = element[1:]
    return [(layer, x1 + x, y1 + y, x2 + x, y2 + y) for layer, x1, y1, x2, y2 in lef.vias[name]]


def rules_of(def_text):
    """Widths of each non-default rule, by layer."""
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", def_text, re.S)
    if not section:
        return rules
    for found in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
        rules[found.group(1)] = {layer: int(width) for layer, width in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", found.group(2))}
    return rules


def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]

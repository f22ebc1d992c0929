# ====================================================================
# check_views.py    Hand-off LEF and Liberty against layout and RTL
# ====================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from bisect import bisect_right
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Tolerances, for the integration notes
OUTLINE_TOLERANCE_UM = 0.001     # LEF size and pin rectangles against the DEF
ARC_TOLERANCE_PS     = 1.0       # Liberty arc against flat timing, absolute part
ARC_TOLERANCE_PCT    = 1.0       # and relative part; the larger of the two binds
ARC_PESSIMISM_PS     = 15.0      # a pessimistic arc may exceed flat timing by this much

# Arcs held to the flat timing
SETUP_HOLD_PORTS     = ["srs_*", "rpt_ready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
OUTPUT_PORTS         = ["rpt_*", "srs_ready", "apb_prdata*"]
SUPPLY_PINS          = {"VDD", "VSS"}

SESSION_TIMEOUT_S    = 1800
HERE = Path(__file__).resolve().parent


class CheckError(Exception):
    pass


# --------------------------------------------------------------------
# RTL ports
# --------------------------------------------------------------------

def rtl_ports(path, top):
    text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S))
    header = re.search(r"\bmodule\s+" + top + r"\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"{path}: no port list of module {top}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*",
                             declaration)
        if not match:
            raise CheckError(f"{path}: unparsed port declaration '{declaration.strip()}'")
        direction, bus, high, low, name = match.groups()
        if bus:
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# --------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------

def read_lef(path):
    lef = {"pins": {}, "obs": {}}
    pin = layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"direction": None, "shapes": set()}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            lef["pins"][pin]["direction"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                raise CheckError(f"{path}:{number}: unparsed RECT")
            rect = tuple(round(float(value), 3) for value in words[1:])
            if section == "pin":
                lef["pins"][pin]["shapes"].add((layer, rect))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
    if "size" not in lef:
        raise CheckError(f"{path}: no SIZE")
    return lef


ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
          "E": (0, 1, -1, 0), "W": (0, -1, 1, 0), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_def(path):
    """Die, pins with absolute shapes, and the layers that wires and vias use."""
    design = {"pins": {}, "layers": set()}
    scale = None
    section = None
    statement = ""
    routed = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(value / scale for value in numbers[:4])
                elif re.match(r"(PINS|NETS|SPECIALNETS)\s", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                design["layers"].update(routed.findall(stripped))
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                add_def_pin(design, statement, scale, path)
                statement = ""
    if scale is None or "die" not in design or not design["pins"]:
        raise CheckError(f"{path}: no units, die area or pins")
    return design


def add_def_pin(design, statement, scale, path):
    name = re.match(r"\s*-\s+(\S+)", statement)
    placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    shapes = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        statement)
    if not (name and placed and direction and shapes):
        raise CheckError(f"{path}: unparsed pin '{statement.strip()[:80]}'")
    x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    a, b, c, d = ORIENT[orient]
    pin = design["pins"].setdefault(name.group(1), {"direction": direction.group(1).lower(), "shapes": set()})
    for layer, *corners in shapes:
        x1, y1, x2, y2 = (int(value) for value in corners)
        xs = [x + a * px + b * py for px, py in ((x1, y1), (x2, y2))]
        ys = [y + c * px + d * py for px, py in ((x1, y1), (x2, y2))]
        pin["shapes"].add((layer, tuple(round(value / scale, 3) for value in
                                        (min(xs), min(ys), max(xs), max(ys)))))


def check_lef(lef, layout, problems):
    x1, y1, x2, y2 = layout["die"]
    width, height = lef["size"]
    origin = lef.get("origin", (0.0, 0.0))
    if abs(width - (x2 - x1)) > OUTLINE_TOLERANCE_UM or abs(height - (y2 - y1)) > OUTLINE_TOLERANCE_UM:
        problems.append(f"LEF size {width} x {height} um, DEF die {x2 - x1:.3f} x {y2 - y1:.3f} um")
    if abs(origin[0] + x1) > OUTLINE_TOLERANCE_UM or abs(origin[1] + y1) > OUTLINE_TOLERANCE_UM:
        problems.append(f"LEF origin {origin}, DEF die starts at {x1}, {y1}")

    # Pins
    for name in sorted(set(lef["pins"]) ^ set(layout["pins"])):
        problems.append(f"pin {name} only in the {'LEF' if name in lef['pins'] else 'DEF'}")
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        ours, theirs = lef["pins"][name], layout["pins"][name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name}: LEF {ours['direction']}, DEF {theirs['direction']}")
        unmatched = [shape for shape in ours["shapes"] if not any(
            shape[0] == other[0] and all(abs(p - q) <= OUTLINE_TOLERANCE_UM for p, q in zip(shape[1], other[1]))
            for other in theirs["shapes"])]
        if unmatched or len(ours["shapes"]) != len(theirs["shapes"]):
            problems.append(f"pin {name}: LEF shapes {sorted(ours['shapes'])[:2]} differ from the DEF's "
                            f"{sorted(theirs['shapes'])[:2]}")

    # Obstructions cover the die on every metal that the layout's wires use
    metals = {layer for layer in layout["layers"] if re.fullmatch(r"M\d+", layer)}
    obstructed = {layer for layer in lef["obs"] if re.fullmatch(r"M\d+", layer)}
    for layer in sorted(metals - obstructed):
        problems.append(f"layer {layer} carries wires but has no obstruction")
    for layer in sorted(obstructed):
        covered = any(r[0] <= x1 + OUTLINE_TOLERANCE_UM and r[1] <= y1 + OUTLINE_TOLERANCE_UM and
                      r[2] >= x2 - OUTLINE_TOLERANCE_UM and r[3] >= y2 - OUTLINE_TOLERANCE_UM
                      for r in lef["obs"][layer])
        if not covered:
            problems.append(f"obstruction on {layer} does not cover the die")
    return metals, obstructed


# --------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    """Nested groups as {'type', 'args', 'attrs', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        raise CheckError(f"{path}: unparsed Liberty near '{' '.join(tokens[index:index + 6])}'")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise CheckError(f"{path}: cut short")
    return root["groups"][0]


def floats(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_at(group, templates, first, second):
    """The table's value at index_1 = first and index_2 = second, by linear interpolation."""
    template = templates[group["args"][0]] if group["args"] else {}
    index_1 = floats(group["attrs"].get("index_1", template.get("index_1", ["0"]))[0])
    index_2 = floats(group["attrs"].get("index_2", template.get("index_2", ["0"]))[0])
    rows = [floats(row) for row in group["attrs"]["values"]]
    row = interpolate(index_1, rows, first)
    return interpolate(index_2, [[value] for value in row], second)[0]


def interpolate(points, rows, at):
    if len(points) == 1:
        return rows[0]
    position = min(max(bisect_right(points, at) - 1, 0), len(points) - 2)
    low, high = points[position], points[position + 1]
    weight = (at - low) / (high - low)
    return [a + (b - a) * weight for a, b in zip(rows[position], rows[position + 1])]


def liberty_view(path):
    library = parse_liberty(path)
    templates = {group["args"][0]: group["attrs"] for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["type"] == "pin" else [g for g in group["groups"] if g["type"] == "pin"] \
            if group["type"] == "bus" else []
        for pin in members:
            direction = pin["attrs"].get("direction", group["attrs"].get("direction"))
            pins[pin["args"][0]] = {"direction": direction, "timing": [g for g in pin["groups"] if g["type"] == "timing"],
                                    "capacitance": float(pin["attrs"].get("capacitance", "0"))}
    return templates, pins


def liberty_arcs(templates, pins, port, load):
    """{(kind, edge, side): (value ps, clock)} of one port at a clock transition of 0."""
    arcs = {}
    for timing in pins[port]["timing"]:
        kind = timing["attrs"].get("timing_type", "combinational")
        clock = timing["attrs"].get("related_pin", "")
        early = "sdf_cond" in timing["attrs"]
        for table in timing["groups"]:
            if kind in ("setup_rising", "hold_rising") and table["type"] in ("rise_constraint", "fall_constraint"):
                edge = table["type"].split("_")[0]
                side = "max" if kind == "setup_rising" else "min"
                arcs[(kind, edge, side)] = (table_at(table, templates, 0.0, 0.0), clock)
            elif kind == "rising_edge" and table["type"] in ("cell_rise", "cell_fall"):
                edge = table["type"].split("_")[1]
                # A table over the total output capacitance counts the
                # port's own pin capacitance on top of the external load
                template = templates.get(table["args"][0], {}) if table["args"] else {}
                total = template.get("variable_2") == "total_output_net_capacitance"
                at = load + (pins[port]["capacitance"] if total else 0.0)
                arcs[("clock_to_output", edge, "min" if early else "max")] = (table_at(table, templates, 0.0, at), clock)
    return arcs


# --------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------

def zero_budgets(model_sdc, target):
    """The model SDC with every port delay at 0 from the clock's edge at its port.

    The clock uncertainty goes too: the timing model leaves it to the SoC's SDC.
    """
    lines = []
    for line in Path(model_sdc).read_text().splitlines():
        if line.startswith("set_clock_uncertainty"):
            continue
        if re.match(r"set_(input|output)_delay\b", line):
            line = re.sub(r"-reference_pin\s+\S+\s*", "", line)
            line, count = re.subn(r"(-max|-min)\s+\S+", r"\1 0", line)
            if count != 1:
                raise CheckError(f"{model_sdc}: unparsed port delay '{line}'")
        lines.append(line)
    Path(target).write_text("\n".join(lines) + "\n")


def flat_session(args, corner, sdc, table):
    env = dict(os.environ, DESIGN=args.design, CHECK_LEFS=" ".join(args.lef), CHECK_LIBS=args.libs[corner],
               CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef, CHECK_SDC=str(sdc), CHECK_OUT=str(table),
               CHECK_INPUTS=" ".join(SETUP_HOLD_PORTS), CHECK_OUTPUTS=" ".join(OUTPUT_PORTS),
               CHECK_GATE_CELLS=args.gate_cells)
    log = table.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run([args.timer, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(HERE / "check_views.tcl")], env=env, stdout=output,
                                stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    if status or "Error" in log.read_text():
        raise CheckError(f"flat timing at {corner} failed, see {log}")
    rows, clocks, ended = {}, {}, False
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] in ("input", "output") and len(fields) == 6:
            rows[(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
        elif fields[0] == "end":
            ended = True
        else:
            raise CheckError(f"{table}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{table}: cut short")
    return clocks, rows


def loads(model_sdc):
    """Port loads in fF from the SDC's set_load lines, the last one binding."""
    found = []
    for line in Path(model_sdc).read_text().splitlines():
        match = re.match(r"set_load\s+(\S+)\s+\[(all_outputs|get_ports\s+(.*))\]", line)
        if match:
            found.append((float(match.group(1)), match.group(3) or "*"))
    if not found:
        raise CheckError(f"{model_sdc}: no set_load")

    def load(port):
        value = None
        for amount, pattern in found:
            if re.fullmatch(re.escape(pattern.strip("{}")).replace(r"\*", ".*"), port):
                value = amount
        return value
    return load


def expected_arc(kind, flat, period):
    """The arc that the flat figure implies: setup and hold from slacks, clock-to-output from arrivals."""
    if kind == "setup_rising":
        return period - flat
    if kind == "hold_rising":
        return -flat
    return flat


def check_corner(corner, library, clocks, rows, load_of, problems, waivers=None):
    templates, pins = library
    waivers = waivers if waivers is not None else {}
    checked, worst = 0, (0.0, "")
    for (port, edge, side), (flat, clock) in sorted(rows.items()):
        output = pins.get(port, {}).get("direction") == "output"
        kind = "clock_to_output" if output else ("setup_rising" if side == "max" else "hold_rising")
        arcs = liberty_arcs(templates, pins, port, load_of(port) or 0.0) if port in pins else {}
        if (kind, edge, side) not in arcs:
            problems.append(f"{corner}: {port} has no {kind} {edge} arc in the Liberty")
            continue
        value, related = arcs[(kind, edge, side)]
        if related != clock:
            problems.append(f"{corner}: {port} {kind} is related to {related}, flat timing to {clock}")
        expected = expected_arc(kind, flat, clocks[clock])
        gap = value - expected
        # The model merges paths of different slews, so an arc may come out
        # a little pessimistic, but never optimistic
        pessimistic = gap < 0 if (kind, side) == ("clock_to_output", "min") else gap > 0
        allowed = ARC_PESSIMISM_PS if pessimistic else max(ARC_TOLERANCE_PS, abs(expected) * ARC_TOLERANCE_PCT / 100)
        checked += 1
        if abs(gap) > abs(worst[0]):
            worst = (gap, f"{port} {kind} {edge}")
        waiver = waivers.get((corner, port, kind, edge, side))
        if abs(gap) > allowed and waiver is not None and pessimistic and abs(gap) <= waiver[0]:
            waiver[1] = True
            print(f"  waived: {corner}: {port} {kind} {edge} {side}: Liberty {value:.2f} ps, flat {expected:.2f} ps, "
                  f"pessimistic by {abs(gap):.2f} ps of at most {waiver[0]:.2f} ps waived")
        elif abs(gap) > allowed:
            problems.append(f"{corner}: {port} {kind} {edge} {side}: Liberty {value:.2f} ps, flat {expected:.2f} ps")
    # Every register arc of the model must have its flat path, or it
    # goes unchecked
    measured = [port for port in sorted(pins)
                if any(fnmatch.fnmatchcase(port, pattern) for pattern in SETUP_HOLD_PORTS + OUTPUT_PORTS)]
    for port in measured:
        for kind, edge, side in sorted(liberty_arcs(templates, pins, port, load_of(port) or 0.0)):
            if kind in ("setup_rising", "hold_rising", "clock_to_output") and (port, edge, side) not in rows:
                problems.append(f"{corner}: {port} {kind} {edge} {side} has no register path in flat timing")
    return checked, worst


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model-sdc", required=True, help="func SDC without driving cell")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True)
    parser.add_argument("--design", default="melrose_pxe")
    parser.add_argument("--view-lef", help="LEF to check, default DIR/DESIGN.lef")
    parser.add_argument("--view-lib", nargs=2, action="append", metavar=("CORNER", "FILE"),
                        help="Liberty to check, default DIR/DESIGN_CORNER.lib")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--gate-cells", required=True, help="pattern of the integrated clock gate cells")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True)
    parser.add_argument("--waive", action="append", default=[],
                        help="CORNER:PORT:KIND:EDGE:SIDE:PS, a pessimistic gap up to PS ps allowed on that arc; "
                             "a waiver that no arc needs fails the check")
    args = parser.parse_args()
    args.libs = dict(args.libs)
    views = dict(args.view_lib or [])
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    waivers = {}
    for text in args.waive:
        fields = text.rsplit(":", 5)
        if len(fields) != 6:
            sys.exit(f"check_views: a waiver needs CORNER:PORT:KIND:EDGE:SIDE:PS, not {text}")
        waivers[tuple(fields[:5])] = [float(fields[5]), False]

    try:
        # Flat timing, started first since it takes longest
        zeroed = work / "zero_budgets.sdc"
        zero_budgets(args.model_sdc, zeroed)
        pool = ThreadPoolExecutor(args.jobs)
        sessions = {corner: pool.submit(flat_session, args, corner, zeroed, work / f"flat_{corner}.tsv")
                    for corner in args.libs}

        # LEF against the layout
        rtl = rtl_ports(args.rtl, args.design)
        lef = read_lef(args.view_lef or Path(args.dir) / f"{args.design}.lef")
        layout = read_def(args.layout)
        metals, obstructed = check_lef(lef, layout, problems)
        print(f"LEF: {len(lef['pins'])} pins against {len(layout['pins'])} in the DEF, size {lef['size'][0]} x "
              f"{lef['size'][1]} um, obstructions on {' '.join(sorted(obstructed))}, wires on {' '.join(sorted(metals))}")

        # Pin names and directions against the RTL
        lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLY_PINS}
        for name in sorted(set(rtl) ^ set(lef_signals)):
            problems.append(f"pin {name} only in the {'RTL' if name in rtl else 'LEF'}")
        for name in sorted(set(rtl) & set(lef_signals)):
            if rtl[name] != lef_signals[name]:
                problems.append(f"pin {name}: RTL {rtl[name]}, LEF {lef_signals[name]}")

        # Liberty against the RTL and the flat timing
        load_of = loads(args.model_sdc)
        for corner in args.libs:
            path = views.get(corner, Path(args.dir) / f"{args.design}_{corner}.lib")
            library = liberty_view(path)
            pins = {name: pin["direction"] for name, pin in library[1].items()}
            for name in sorted(set(rtl) ^ set(pins)):
                problems.append(f"{corner}: pin {name} only in the {'RTL' if name in rtl else 'Liberty'}")
            for name in sorted(set(rtl) & set(pins)):
                if rtl[name] != pins[name]:
                    problems.append(f"{corner}: pin {name}: RTL {rtl[name]}, Liberty {pins[name]}")
            clocks, rows = sessions[corner].result()
            if not rows:
                raise CheckError(f"flat timing at {corner} found no port paths")
            checked, worst = check_corner(corner, library, clocks, rows, load_of, problems, waivers)
            print(f"Liberty {corner}: {len(pins)} pins, {checked} arcs against flat timing, "
                  f"largest gap {worst[0]:+.2f} ps at {worst[1]}")
        pool.shutdown()
    except (CheckError, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        problems.append(f"check could not run: {error!r}")

    for key, (limit, used) in sorted(waivers.items()):
        if not used:
            problems.append(f"waiver {':'.join(key)} of {limit} ps matches no arc beyond the tolerance")

    for problem in problems[:40]:
        print("  " + problem)
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    print(f"Tolerances: outline {OUTLINE_TOLERANCE_UM} um, arcs {ARC_TOLERANCE_PS} ps or {ARC_TOLERANCE_PCT}% "
          f"optimistic, {ARC_PESSIMISM_PS} ps pessimistic")
    print("check_views:", "FAIL" if problems else "pass")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

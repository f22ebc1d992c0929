# ====================================================================
# netlist_area.py    Cell areas of a gate netlist by unit
# ====================================================================

import glob
import gzip
import re
import tomllib
from collections import defaultdict
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
CELL_PATTERN = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
AREA_PATTERN = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STATEMENT_PATTERN = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION_PATTERN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def load_settings():
    with open(FLOW_DIR / "floorplan.toml", "rb") as handle:
        return tomllib.load(handle)


def read_liberty_areas(lib_dir):
    areas = {}
    files = glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*") + glob.glob(f"{lib_dir}/fake*.lib")
    for name in sorted(files):
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        with opener(name, "rt") as handle:
            for line in handle:
                found = CELL_PATTERN.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = AREA_PATTERN.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_instances(netlist):
    instances = []
    with open(netlist) as handle:
        for line in handle:
            found = INSTANCE_PATTERN.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            name = found.group(2)
            if name.startswith("\\"):
                name = name[1:]
            instances.append((found.group(1), name))
    return instances


def read_connections(netlist):
    """{instance: (cell, input nets, output nets)} of every cell"""
    found = {}
    text = Path(netlist).read_text()
    for cell, name, body in STATEMENT_PATTERN.findall(text):
        if cell in KEYWORDS:
            continue
        inputs, outputs = [], []
        for pin, net in CONNECTION_PATTERN.findall(body):
            (outputs if pin in OUTPUT_PINS else inputs).append(net.strip())
        found[name.lstrip("\\")] = (cell, inputs, outputs)
    return found


def absorbed_cells(netlist, settings):
    """{instance: unit} of the read muxes that synthesis named after a reader

    A combinational cell of a reader joins the unit that owns the registers
    when it reads one of those registers, or two or more cells already taken.
    Cells that merge one read bit into the reader's own logic stay with it.
    """
    rules = settings.get("absorb", {})
    if not rules:
        return {}
    cells = read_connections(netlist)
    driver = {}
    loads = defaultdict(list)
    for name, (_, inputs, outputs) in cells.items():
        for net in outputs:
            driver[net] = name
        for net in inputs:
            loads[net].append(name)
    taken = {}
    for unit, rule in rules.items():
        owned = {name for name in cells if name.startswith(rule["registers"])}
        frontier = [net for name in owned for net in cells[name][2]]
        while frontier:
            following = []
            for net in frontier:
                for reader in loads[net]:
                    if reader in owned or reader in taken or is_flop(cells[reader][0]):
                        continue
                    if not any(reader.startswith(prefix) for prefix in rule["readers"]):
                        continue
                    sources = [driver.get(net_in) for net_in in cells[reader][1]]
                    direct = sum(1 for source in sources if source in owned)
                    inside = direct + sum(1 for source in sources if taken.get(source) == unit)
                    if direct or inside >= 2:
                        taken[reader] = unit
                        following.extend(cells[reader][2])
            frontier = following
    return taken


def unit_of(name, units):
    for unit, prefixes in units.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return "top"


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def vt_of(cell):
    return cell.rsplit("_", 1)[-1]


def summarize(netlist, lib_dir, settings=None):
    settings = settings or load_settings()
    areas = read_liberty_areas(lib_dir)
    macros = {settings["macros"]["sram"], settings["macros"]["report"]}
    table = defaultdict(lambda: {"cells": 0, "flops": 0, "gates": 0, "clock_gates": 0, "area": 0.0})
    macro_list = []
    vt_count = defaultdict(int)
    missing = set()
    absorbed = absorbed_cells(netlist, settings)
    for cell, name in read_instances(netlist):
        if cell not in areas:
            missing.add(cell)
            continue
        if cell in macros:
            macro_list.append((cell, name, areas[cell]))
            continue
        row = table[absorbed.get(name) or unit_of(name, settings["units"])]
        row["cells"] += 1
        row["area"] += areas[cell]
        if is_flop(cell):
            row["flops"] += 1
        elif cell.startswith("ICG"):
            row["clock_gates"] += 1
        else:
            row["gates"] += 1
        vt_count[vt_of(cell)] += 1
    if missing:
        raise SystemExit(f"cells without Liberty area: {' '.join(sorted(missing))}")
    return dict(table), macro_list, dict(vt_count), absorbed

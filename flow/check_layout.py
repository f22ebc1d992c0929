#!/usr/bin/env python3
# ====================================================================
# check_layout.py    Floorplan, placement and scan checks from DEF
# ====================================================================

import argparse
import glob
import re
import sys
import tomllib
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT_MIRRORED = {"FN", "MY"}
ORIENT_PLAIN = {"N", "R0"}

# Tolerances of the checks
ASPECT_TOLERANCE = 0.01        # die width over height, relative
UTILIZATION_TOLERANCE = 0.01   # starting utilization, absolute
CHANNEL_RANGE = (8.0, 14.0)    # um between the pin edges of a pair
CORNER_REACH = 5.0             # um from the southwest corner to clk
EDGE_REACH = 0.5               # um from a die edge to an edge pin
SLVT_LIMIT = 0.35
PLANNED_CELLS = 51000          # the plan's placed cells, unless given
CELLS_TOLERANCE = 0.20         # relative, before the tree and hold repair
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
SYNCHRONIZER = re.compile(r"(_sync\.stage_|^u_rst_clk\.|^u_rst_pclk\.)")


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.layers = set()
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._regions(self._section(text, "REGIONS"))
        self.nets_text = self._section(text, "NETS")
        for name in ("SPECIALNETS", "NETS"):
            self.layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", self._section(text, name)))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    def _components(self, text):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        for name, master, rest in pattern.findall(text):
            found = place.search(rest)
            status, x, y, orient = found.groups() if found else ("UNPLACED", 0, 0, "N")
            self.components[name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / self.dbu, "y": int(y) / self.dbu, "orient": orient}

    def _pins(self, text):
        for block in re.split(r"\n\s*-\s+", text)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\w+)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if layer:
                self.layers.add(layer.group(1))
            if placed and "USE POWER" not in block and "USE GROUND" not in block:
                self.pins[name.replace("\\", "")] = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu)

    def _regions(self, text):
        for name, body in re.findall(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text):
            points = [int(value) / self.dbu for value in re.findall(r"-?\d+", body)]
            self.regions[name] = [points[index:index + 4] for index in range(0, len(points), 4)]


def read_sizes(lef_dir):
    sizes = {}
    for name in glob.glob(f"{lef_dir}/*.lef"):
        text = Path(name).read_text(errors="replace")
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_pins(lef_dir, masters):
    """Signal pins of the masters asked for, by direction."""
    pins = {}
    for name in glob.glob(f"{lef_dir}/*.lef"):
        text = Path(name).read_text(errors="replace")
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if macro not in masters:
                continue
            pins[macro] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin_body)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if use and use.group(1) in {"POWER", "GROUND"}:
                    continue
                pins[macro][pin] = direction.group(1) if direction else ""
    return pins


def nets_touching(nets_text, prefix, names=()):
    """Connections of each net that reaches an instance with the prefix,
    or one of the instances named."""
    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets_text, re.S | re.M):
        if prefix not in body and not names:
            continue
        head = body.split("+", 1)[0]
        if prefix not in body and not any(n in head.replace("\\", "") for n in names):
            continue
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                          for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


class SparePlan:
    def __init__(self, path, sizes):
        with open(path, "rb") as handle:
            plan = tomllib.load(handle)
        cluster = plan["cluster"]
        self.prefix = plan["prefix"]
        self.tie = cluster["tie"]
        self.flop_bases = set(cluster["flops"])
        self.cells = [(cell, count) for cell, count in cluster["cells"]] + [(self.tie, cluster["ties"])]
        self.regions = plan["regions"]
        self.flavours = {region: plan["flavour"].get(region, plan["flavour"]["default"]) for region in self.regions}
        self.per_cluster = sum(count for _, count in self.cells)
        self.flops_per_cluster = sum(count for cell, count in self.cells if cell in self.flop_bases)
        self.masters = {f"{cell}_ASAP7_75t_{flavour}" for cell, _ in self.cells for flavour in self.flavours.values()}
        missing = sorted(self.masters - set(sizes))
        if missing:
            sys.exit(f"check_layout: no LEF size for the spare cells {' '.join(missing)}")
        self.area = 0.0
        for region, clusters in self.regions.items():
            flavour = self.flavours[region]
            for cell, count in self.cells:
                width, height, _ = sizes[f"{cell}_ASAP7_75t_{flavour}"]
                self.area += clusters * count * width * height

    @staticmethod
    def base(master):
        return master.split("_ASAP7_75t_")[0]

    def cluster(self, name):
        """Region and number of the cluster that a spare belongs to."""
        found = re.match(rf"{re.escape(self.prefix)}(.+?_\d+)_", name)
        return found.group(1) if found else name


class EcoList:
    FIELDS = {"used": ("name", "master", "region", "gate", "tie"),
              "freed": ("name", "master", "tie"),
              "tie_high": ("net", "inverter")}

    def __init__(self, path):
        try:
            with open(path, "rb") as handle:
                entries = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"check_layout: cannot read the ECO list {path}: {error}")
        self.problems = [f"ECO list has an unknown key {key}" for key in sorted(set(entries) - set(self.FIELDS))]
        tables = {}
        for table, fields in self.FIELDS.items():
            tables[table] = []
            value = entries.get(table, [])
            if not isinstance(value, list):
                self.problems.append(f"ECO list key {table} is not an array of tables")
                continue
            for index, entry in enumerate(value):
                lacking = [field for field in fields
                           if not isinstance(entry, dict) or not isinstance(entry.get(field), str)]
                if lacking:
                    self.problems.append(f"ECO list {table} entry {index + 1} lacks {' '.join(lacking)}")
                    continue
                tables[table].append({field: entry[field].replace("\\", "") for field in fields})
        self.used = {entry["name"]: entry for entry in tables["used"]}
        self.freed = {entry["name"]: entry for entry in tables["freed"]}
        self.tie_high = {entry["net"]: entry["inverter"] for entry in tables["tie_high"]}
        named = [entry["name"] for entry in tables["used"] + tables["freed"]]
        named += [entry["net"] for entry in tables["tie_high"]]
        repeated = sorted({name for name in named if named.count(name) > 1})
        if repeated:
            self.problems.append(f"ECO list names {len(repeated)} entries twice, first {repeated[0]}")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def inside(box, boxes):
    return any(box[0] >= b[0] - 1e-6 and box[1] >= b[1] - 1e-6 and box[2] <= b[2] + 1e-6 and box[3] <= b[3] + 1e-6
               for b in boxes)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_spares(report, spares, placed, cells, sizes, lef_dir, eco=None):
    members = {n: c for n, c in cells.items() if n.startswith(spares.prefix)}
    faults = []
    lines = []
    missing = sorted(set(spares.regions) - set(placed.regions))
    if missing:
        faults.append(f"no placement region {' '.join(missing)}")

    # Entries of the ECO list against the DEF
    used, freed, tie_high = {}, {}, {}
    if eco:
        faults += eco.problems
        absent = [name for name in list(eco.used) + list(eco.freed) if name not in placed.components]
        foreign = [name for name in eco.used if name in placed.components and name not in members]
        if absent:
            faults.append(f"ECO list names {len(absent)} instances not in the DEF, first {absent[0]}")
        if foreign:
            faults.append(f"ECO list uses {len(foreign)} cells that are no spare, first {foreign[0]}")
        used = {name: entry for name, entry in eco.used.items() if name in members}
        freed = {name: entry for name, entry in eco.freed.items() if name in placed.components}
        tie_high = eco.tie_high
        renamed = [f"{name} listed as {entry['master']}, placed as {placed.components[name]['master']}"
                   for name, entry in list(used.items()) + list(freed.items())
                   if entry["master"] != placed.components[name]["master"]]
        if renamed:
            faults.append(f"{len(renamed)} ECO list masters differ from the DEF, first {renamed[0]}")

    # Counts by the region box that holds each spare
    found = {region: {"cells": 0, "flops": 0, "used": 0} for region in spares.regions}
    strays = []
    flavours = []
    moved = []
    for name, component in sorted(members.items()):
        box = box_of(component, sizes)
        region = next((r for r in spares.regions if inside(box, placed.regions.get(r, []))), None)
        if region is None:
            strays.append(name)
            continue
        found[region]["cells"] += 1
        found[region]["flops"] += SparePlan.base(component["master"]) in spares.flop_bases
        if not component["master"].endswith(f"_ASAP7_75t_{spares.flavours[region]}"):
            flavours.append(name)
        if name in used:
            found[region]["used"] += 1
            if used[name]["region"] != region:
                moved.append(f"{name} listed in {used[name]['region']}, placed in {region}")
    off = []
    for region, clusters in spares.regions.items():
        cells_planned = clusters * spares.per_cluster
        flops_planned = clusters * spares.flops_per_cluster
        counts = found[region]
        if counts["cells"] != cells_planned or counts["flops"] != flops_planned:
            off.append(region)
        line = (f"{region:<9} {clusters:>2} clusters {counts['cells']:>4} of {cells_planned:>4} cells "
                f"{counts['flops']:>3} of {flops_planned:>3} flops")
        if eco:
            line += f" {counts['cells'] - counts['used']:>4} unused {counts['used']:>3} used"
        lines.append(line)
    if off:
        faults.append(f"counts off the plan in {' '.join(off)}")
    if strays:
        faults.append(f"{len(strays)} spares in no region of the plan, first {strays[0]}")
    if flavours:
        faults.append(f"{len(flavours)} spares of another flavour than their region's, first {flavours[0]}")
    if moved:
        faults.append(f"{len(moved)} used spares in another region than listed, first {moved[0]}")

    # Connections, from the nets that reach a spare or a freed cell
    nets = nets_touching(placed.nets_text, spares.prefix, set(freed))
    if members and not nets:
        faults.append("no net reaches a spare; the DEF has no NETS section or no connections")
    pins = read_pins(lef_dir, {c["master"] for c in members.values()}
                     | {placed.components[name]["master"] for name in freed})
    net_of = {connection: net for net, connections in nets.items() for connection in connections}
    tie_nets = {}
    tie_sources = {}
    for net, connections in nets.items():
        drivers = [(inst, pin) for inst, pin in connections if inst in members
                   and SparePlan.base(members[inst]["master"]) == spares.tie
                   and pins.get(members[inst]["master"], {}).get(pin) == "OUTPUT"]
        if len(drivers) == 1:
            tie_sources[net] = drivers[0][0]
        if len(drivers) == 1 and len(connections) > 1:
            tie_nets[net] = drivers[0][0]
        others = [f"{inst}/{pin}" for inst, pin in connections if inst not in members and inst not in freed]
        if drivers and others:
            faults.append(f"spare tie net {net} reaches {len(others)} other pins, first {others[0]}")

    # Unused spares, tied as in the derivative
    untied, clocks, driving, strangers = [], [], [], []
    for name, component in sorted(members.items()):
        master = component["master"]
        if master not in pins:
            faults.append(f"no LEF pins for {master}")
            continue
        if name in used:
            continue
        for pin, direction in sorted(pins[master].items()):
            net = net_of.get((name, pin))
            if direction == "INPUT" and net not in tie_nets:
                untied.append(f"{name}/{pin} on {net or 'no net'}")
                if SparePlan.base(master) in spares.flop_bases and pin == "CLK":
                    clocks.append(f"{name}/CLK on {net or 'no net'}")
            elif direction == "INPUT" and spares.cluster(tie_nets[net]) != spares.cluster(name):
                strangers.append(f"{name}/{pin} from {tie_nets[net]}")
            elif direction == "OUTPUT" and SparePlan.base(master) != spares.tie and net is not None \
                    and len(nets[net]) > 1:
                driving.append(f"{name}/{pin} drives {net}")

    # Used spares, in the logic except a tie-high inverter's input
    inverters = set(tie_high.values())
    left_tied, floating, idle, unsourced = [], [], [], []
    for name, entry in sorted(used.items()):
        master = members[name]["master"]
        if master not in pins:
            continue
        source = tie_sources.get(entry["tie"])
        if source is None or spares.cluster(source) != spares.cluster(name):
            unsourced.append(f"{name} from {entry['tie']}")
        outputs = []
        for pin, direction in sorted(pins[master].items()):
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                outputs.append(net)
            elif direction != "INPUT":
                continue
            elif net is None:
                floating.append(f"{name}/{pin}")
            elif name in inverters and net not in tie_nets:
                untied.append(f"{name}/{pin} on {net}")
            elif name in inverters and spares.cluster(tie_nets[net]) != spares.cluster(name):
                strangers.append(f"{name}/{pin} from {tie_nets[net]}")
            elif name not in inverters and net in tie_sources:
                left_tied.append(f"{name}/{pin} on {net}")
        if not any(net is not None and len(nets[net]) > 1 for net in outputs):
            idle.append(name)

    # Tie-high nets and their inverters
    for net, inverter in sorted(tie_high.items()):
        component = placed.components.get(inverter)
        if inverter not in eco.used:
            faults.append(f"tie-high inverter {inverter} of {net} is not listed as used")
        elif component is None or inverter not in members:
            continue
        elif not SparePlan.base(component["master"]).startswith("INV"):
            faults.append(f"tie-high net {net} is driven by {inverter}, a {component['master']}")
        elif net not in [net_of.get((inverter, pin)) for pin, direction in pins.get(component["master"], {}).items()
                         if direction == "OUTPUT"]:
            faults.append(f"tie-high inverter {inverter} does not drive {net}")

    # Freed cells, inputs on a tie net and output without a load
    loose, loaded, misplaced = [], [], []
    for name, entry in sorted(freed.items()):
        master = placed.components[name]["master"]
        if master not in pins:
            faults.append(f"no LEF pins for {master}")
            continue
        inputs = []
        for pin, direction in sorted(pins[master].items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                inputs.append(net)
                if net not in tie_nets and net not in tie_high:
                    loose.append(f"{name}/{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                loaded.append(f"{name}/{pin} drives {net}")
        if entry["tie"] not in inputs:
            misplaced.append(f"{name} not on {entry['tie']}")

    if untied:
        faults.append(f"{len(untied)} spare inputs on no tie net, first {untied[0]}")
    if clocks:
        faults.append(f"{len(clocks)} spare flop clocks on no tie net, first {clocks[0]}")
    if strangers:
        faults.append(f"{len(strangers)} spare inputs tied by another cluster, first {strangers[0]}")
    if driving:
        faults.append(f"{len(driving)} spare outputs drive a net, first {driving[0]}")
    if left_tied:
        faults.append(f"{len(left_tied)} used spare inputs still on a tie net, first {left_tied[0]}")
    if floating:
        faults.append(f"{len(floating)} used spare inputs on no net, first {floating[0]}")
    if idle:
        faults.append(f"{len(idle)} used spares drive no net, first {idle[0]}")
    if unsourced:
        faults.append(f"{len(unsourced)} used spares listed from no tie net of their cluster, first {unsourced[0]}")
    if loose:
        faults.append(f"{len(loose)} freed cell inputs on no tie net, first {loose[0]}")
    if loaded:
        faults.append(f"{len(loaded)} freed cells still drive a load, first {loaded[0]}")
    if misplaced:
        faults.append(f"{len(misplaced)} freed cells off their listed tie net, first {misplaced[0]}")

    total_flops = sum(counts["flops"] for counts in found.values())
    summary = f"{len(members)} cells, {total_flops} flops in {sum(spares.regions.values())} clusters, " \
              f"inputs and flop clocks on {len(tie_nets)} tie nets, outputs open"
    if eco:
        by_region = " ".join(f"{region} {counts['used']}" for region, counts in found.items() if counts["used"])
        summary = f"{len(members)} cells, {total_flops} flops in {sum(spares.regions.values())} clusters; " \
                  f"{len(used)} used ({by_region or 'none'}), {len(tie_high)} tie-high " \
                  f"{'net' if len(tie_high) == 1 else 'nets'}, {len(freed)} freed " \
                  f"{'cell' if len(freed) == 1 else 'cells'} tied; unused inputs and flop clocks on " \
                  f"{len(tie_nets)} tie nets, outputs open"
    report.item("spare cells", bool(members) and not faults,
                summary if members and not faults else "; ".join(faults) or "no spare cells")
    for line in lines:
        print(f"      {'':<22} {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limits", default="signoff/melrose_pxe.limits.toml")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--planned-cells", type=int, default=PLANNED_CELLS)
    parser.add_argument("--spares", help="spare cell plan, whose cells are checked and counted")
    parser.add_argument("--eco-list", help="used spares and freed cells of a metal-only ECO")
    args = parser.parse_args()
    if args.eco_list and not args.spares:
        parser.error("--eco-list needs --spares")

    with open(FLOW_DIR / "floorplan.toml", "rb") as handle:
        settings = tomllib.load(handle)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes = read_sizes(args.lef_dir)
    placed = Def(args.placed)
    start = Def(args.floorplan_def)
    spares = SparePlan(args.spares, sizes) if args.spares else None
    report = Report()
    mac = settings["macros"]
    x0, y0, x1, y1 = placed.die

    # Outline and starting utilization
    aspect = (x1 - x0) / (y1 - y0)
    target = settings["outline"]["aspect"]
    report.item("outline", abs(aspect / target - 1.0) <= ASPECT_TOLERANCE,
                f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, width over height {aspect:.3f} "
                f"(target {target}, tolerance {ASPECT_TOLERANCE:.0%})")

    margin = settings["outline"]["core_margin"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    logic = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start.components.values()
                if sizes[c["master"]][2] not in {"CORE WELLTAP", "BLOCK"})
    macros = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start.components.values()
                 if sizes[c["master"]][2] == "BLOCK")
    # Spare cells join after the tree, but the outline was sized for them
    spare_area = spares.area if spares else 0.0
    utilization = (logic + spare_area + macros) / core_area
    goal = settings["outline"]["utilization"]
    counted = "synthesized cells, spare cells and macros" if spares else "synthesized cells and macros"
    report.item("utilization", abs(utilization - goal) <= UTILIZATION_TOLERANCE,
                f"{counted} {utilization:.1%} of the core (target {goal:.0%}, "
                f"tolerance {UTILIZATION_TOLERANCE:.0%})")

    # Placed cells
    # Fill and decap cells of a routed layout are no logic
    cells = {name: c for name, c in placed.components.items()
             if sizes[c["master"]][2] not in {"CORE WELLTAP", "CORE SPACER", "BLOCK"}}
    unplaced = [name for name, c in placed.components.items() if c["status"] == "UNPLACED"]
    planned = args.planned_cells
    low, high = planned * (1 - CELLS_TOLERANCE), planned * (1 + CELLS_TOLERANCE)
    report.item("placed cells", not unplaced and low <= len(cells) <= high,
                f"{len(cells)} cells, {len(unplaced)} unplaced (plan {planned}, "
                f"tolerance {CELLS_TOLERANCE:.0%})")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed.components.values()
                      if sizes[c["master"]][2] not in {"CORE WELLTAP", "CORE SPACER"})
    print(f"      {'':<22} placed cells and macros {placed_area / core_area:.1%} of the core")

    slvt = sum(1 for c in cells.values() if c["master"].endswith("_SL"))
    report.item("slvt share", slvt <= SLVT_LIMIT * len(cells),
                f"{slvt} of {len(cells)} cells, {slvt / len(cells):.1%} (at most {SLVT_LIMIT:.0%})")

    # Path file flops in their region, the region between lanes and solver
    region = placed.regions.get("pathfile", [])
    prefix = settings["units"]["pathfile"][0]
    flops = {n: c for n, c in cells.items() if n.startswith(prefix) and c["master"].startswith(("SDF", "DFF"))}
    outside = [n for n, c in flops.items() if not inside(box_of(c, sizes), region)]
    report.item("path file flops", bool(flops) and not outside,
                f"{len(flops) - len(outside)} of {len(flops)} inside the region"
                + (f", first outside {outside[0]}" if outside else ""))
    lanes = placed.regions.get("lanes", [])
    solver = placed.regions.get("solver", [])
    between = bool(region and lanes and solver) and \
        max(b[2] for b in lanes) <= min(b[0] for b in region) and max(b[2] for b in region) <= min(b[0] for b in solver)
    report.item("path file region", between, "east of the lanes' region and west of the solver's" if between
                else "not between the lanes' and the solver's regions")

    # Pin sides
    wrong = []
    for name, (x, y) in placed.pins.items():
        if any(name.startswith(p) for p in settings["pins"]["west"]):
            ok = x - x0 <= EDGE_REACH
        elif any(name.startswith(p) for p in settings["pins"]["east"]):
            ok = x1 - x <= EDGE_REACH
        elif name == "clk":
            ok = (y - y0 <= EDGE_REACH or x - x0 <= EDGE_REACH) and x - x0 <= CORNER_REACH and y - y0 <= CORNER_REACH
        else:
            ok = y - y0 <= EDGE_REACH
        if not ok:
            wrong.append(name)
    report.item("pin sides", not wrong and bool(placed.pins),
                f"{len(placed.pins) - len(wrong)} of {len(placed.pins)} on their edge, clk within {CORNER_REACH} um "
                f"of the southwest corner" + (f", first wrong {wrong[0]}" if wrong else ""))

    # Macro orientation. In each pair the west macro is mirrored, so that
    # both pin edges face the channel, and the report buffer faces west.
    blocks = {n: c for n, c in placed.components.items() if sizes[c["master"]][2] == "BLOCK"}
    faults = []
    for pair in mac["pair"]:
        members = sorted((c["x"], n) for n, c in blocks.items() if any(re.fullmatch(
            p.replace(".", r"\.").replace("*", ".*").replace("?", "."), n) for p in pair["patterns"]))
        if len(members) != 2:
            faults.append(f"{pair['name']}: {len(members)} macros")
            continue
        west, east = (blocks[name] for _, name in members)
        if west["orient"] not in ORIENT_MIRRORED or east["orient"] not in ORIENT_PLAIN:
            faults.append(f"{pair['name']}: {west['orient']} {east['orient']}")
            continue
        channel = east["x"] - box_of(west, sizes)[2]
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            faults.append(f"{pair['name']}: channel {channel:.2f} um")
    report_buffers = [c for c in blocks.values() if c["master"] == mac["report"]]
    for buffer in report_buffers:
        box = box_of(buffer, sizes)
        if buffer["orient"] not in ORIENT_PLAIN or x1 - box[2] > margin + 0.5 or box[3] > (y0 + y1) / 2:
            faults.append(f"report buffer {buffer['orient']} at {box[0]:.1f} {box[1]:.1f}")
    report.item("macro orientation", not faults and len(report_buffers) == 1,
                "pairs mirrored to a shared channel, report buffer on the east edge facing west"
                if not faults else "; ".join(faults))

    # Keep-outs round the macros
    halo = mac["halo"]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                for b in (box_of(c, sizes) for c in blocks.values())]
    intruders = [n for n, c in cells.items() if any(overlap(box_of(c, sizes), k) for k in keepouts)]
    report.item("keep-outs", not intruders,
                f"no cell within {halo} um of a macro" if not intruders
                else f"{len(intruders)} cells in a keep-out, first {intruders[0]}")

    # Spare cells
    if spares:
        eco = EcoList(args.eco_list) if args.eco_list else None
        check_spares(report, spares, placed, cells, sizes, args.lef_dir, eco)

    # Routing layers
    top = limits["routing"]["top_layer"]
    above = sorted(layer for layer in placed.layers if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
    report.item("routing layers", not above,
                f"layers in use {' '.join(sorted(placed.layers))}, none above {top}" if not above
                else f"above {top}: {' '.join(above)}")

    # Scan chains: seven on clk and one on pclk, every scan flop once,
    # no synchronizer flop in a chain
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                           "in": words[4], "out": words[5], "flops": []})
        elif words and not line.startswith("#") and chains:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
    faults = []
    clocks = [chain["clock"] for chain in sorted(chains, key=lambda chain: chain["index"])]
    if clocks != CHAIN_CLOCKS:
        faults.append(f"chain clocks {' '.join(clocks)}")
    linked = [flop for chain in chains for flop in chain["flops"]]
    for chain in chains:
        index = chain["index"]
        if (chain["in"], chain["out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            faults.append(f"chain {index} runs {chain['in']} to {chain['out']}")
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index} lists {len(chain['flops'])} of {chain['length']} flops")
    scan_flops = {n for n, c in cells.items() if c["master"].startswith("SDF")}
    # Spare flops are tied off and stitched by no chain until a fix takes
    # them, so they are left out of the flops to be chained
    spare_flops = set()
    if spares:
        spare_flops = {n for n in scan_flops if n.startswith(spares.prefix)}
        scan_flops -= spare_flops
        chained_spares = [flop for flop in linked if flop.startswith(spares.prefix)]
        if chained_spares:
            faults.append(f"{len(chained_spares)} spare flops in chains, first {chained_spares[0]}")
    missing = sorted(scan_flops - set(linked))
    foreign = sorted(set(linked) - scan_flops - spare_flops)
    repeated = len(linked) - len(set(linked))
    synchronizers = [flop for flop in linked if SYNCHRONIZER.search(flop)]
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    if foreign:
        faults.append(f"{len(foreign)} chain entries are no scan flop, first {foreign[0]}")
    if repeated:
        faults.append(f"{repeated} flops in two places")
    if synchronizers:
        faults.append(f"{len(synchronizers)} synchronizer flops in chains, first {synchronizers[0]}")
    report.item("scan chains", bool(chains) and not faults,
                f"{len(chains)} chains, {' '.join(str(chain['length']) for chain in chains)} flops, "
                f"{len(scan_flops)} scan flops each once"
                + (f", {len(spare_flops)} spare flops left out" if spares else "")
                if not faults else "; ".join(faults))

    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

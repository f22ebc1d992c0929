#!/usr/bin/env python3
# ====================================================================
# eco_patch.py    Functional ECO plan from the changed compare points
# ====================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gatelevel import Netlist  # noqa: E402

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(S?L)$")
BUFFER = re.compile(r"^(BUF|HB)")


# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

def read_directions(lef_files):
    """Output pins of every master, from the LEF views."""
    outputs = {}
    for path in lef_files:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                outputs.setdefault(master, set())
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                master = None
    return outputs


class Graph:
    """Drivers and loads of a netlist's nets."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in outputs:
                sys.exit(f"eco_patch: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs

    def master(self, name):
        return self.netlist.cells[name][0]

    def pins(self, name):
        return self.netlist.cells[name][1]

    def inputs_of(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs[master]}


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


def is_boundary(master):
    return bool(BOUNDARY.match(master)) or is_macro(master)


# --------------------------------------------------------------------
# Names
# --------------------------------------------------------------------

def unit_of(name, units):
    for unit, prefixes in units.items():
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return "-"


def eco_name(name, tag):
    """A new cell or net keeps its unit's path and gets the ECO's tag."""
    head, dot, tail = name.rpartition(".")
    if "[" in head:
        head, dot, tail = "", "", name
    tail = tail.lstrip("_")
    return f"{head}{dot}{tag}_{tail}"


def tcl_word(text):
    return "{" + text + "}"


# --------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------

def read_points(path):
    points = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        kind, name = line.split(None, 1)
        if kind not in ("register", "output", "gate", "new"):
            sys.exit(f"eco_patch: unknown point kind {kind}")
        points.append((kind, name))
    return points


class Plan:
    def __init__(self, new, old, tag, units):
        self.new = new
        self.old = old
        self.tag = tag
        self.units = units
        self.cells = {}
        self.flops = {}
        self.net_names = {}
        self.joins = {}
        self.pin_joins = {}
        self.new_nets = {}
        self.rewires = []

    # Where a net of the new netlist stands in the routed design
    def map_net(self, net):
        if net in self.net_names:
            return self.net_names[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            if net in self.new.netlist.inputs:
                mapped = ("db", self.port_net(net))
            else:
                sys.exit(f"eco_patch: nothing drives {net} in the new netlist")
        else:
            cell, pin = driver
            master = self.new.master(cell)
            if cell in self.cells or cell in self.flops:
                mapped = ("new", eco_name(net, self.tag))
            elif is_boundary(master):
                if cell not in self.old.netlist.cells:
                    sys.exit(f"eco_patch: {cell} is read by the change but is neither in the layout nor new")
                old_net = self.old.pins(cell).get(pin)
                mapped = ("db", old_net) if old_net else ("pin", (cell, pin))
            else:
                sys.exit(f"eco_patch: {net} is driven by {cell} outside every cone")
        self.net_names[net] = mapped
        return mapped

    def port_net(self, port):
        """An input port's net behind its port buffer, as logic reads it."""
        loads = self.old.loads.get(port, [])
        if len(loads) == 1 and BUFFER.match(self.old.master(loads[0][0])):
            buffered = self.old.pins(loads[0][0]).get("Y")
            if buffered:
                return buffered
        return port

    # The fan-in cone of a net up to registers, macros and ports
    def collect(self, net):
        stack = [net]
        while stack:
            net = stack.pop()
            driver = self.new.drivers.get(net)
            if driver is None:
                continue
            cell = driver[0]
            master = self.new.master(cell)
            if is_boundary(master) or cell in self.cells:
                continue
            self.cells[cell] = master
            stack.extend(self.new.inputs_of(cell).values())

    def add_flop(self, name):
        master = self.new.master(name)
        found = SCAN_TWIN.match(master)
        if not found:
            sys.exit(f"eco_patch: new register {name} is a {master}, which has no scan twin")
        scan_master = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
        self.flops[name] = (scan_master, self.clock_source(name))

    def clock_source(self, flop):
        net = self.new.pins(flop)["CLK"]
        for _ in range(100):
            if net in self.new.netlist.inputs:
                return net
            cell, _ = self.new.drivers[net]
            master = self.new.master(cell)
            if master.startswith("ICG"):
                if cell not in self.old.netlist.cells:
                    sys.exit(f"eco_patch: new register {flop} sits behind a new clock gate {cell}")
                return cell
            net = self.new.pins(cell)["A"]
        sys.exit(f"eco_patch: no clock source for {flop}")

    def build(self, points):
        sinks = []
        for kind, name in points:
            if kind == "new":
                self.add_flop(name)
        for kind, name in points:
            if kind in ("register", "new"):
                sinks.append((kind, name, self.new.pins(name)["D"]))
            elif kind == "gate":
                sinks.append((kind, name, self.new.pins(name)["ENA"]))
            else:
                sinks.append((kind, name, name))
        for _, _, net in sinks:
            self.collect(net)
        for name in self.flops:
            self.collect(self.new.pins(name)["D"])

        # Nets inside the cones, then the pins that read them
        for cell in list(self.cells) + list(self.flops):
            for pin, net in self.new.pins(cell).items():
                self.connect(cell, pin, net)

        # Each point reads its new cone
        for kind, name, net in sinks:
            target = self.map_net(net)
            if kind == "register":
                self.rewires.append((name, "D", target))
            elif kind == "gate":
                self.rewires.append((name, "ENA", target))
            elif kind == "output":
                driver = self.old.drivers.get(name)
                if driver is None or not BUFFER.match(self.old.master(driver[0])):
                    sys.exit(f"eco_patch: output {name} has no port buffer in the layout")
                self.rewires.append((driver[0], "A", target))

    def connect(self, cell, pin, net):
        if cell in self.flops and pin in ("CLK",):
            return
        kind, value = self.map_net(net)
        member = (eco_name(cell, self.tag) if cell in self.cells else cell, pin)
        if kind == "new":
            self.new_nets.setdefault(value, []).append(member)
        elif kind == "db":
            self.joins.setdefault(value, []).append(member)
        else:
            self.pin_joins.setdefault(value, []).append(member)

    # Cells that synthesis named outside any unit take the unit that most
    # of the cells around them belong to
    def assign_units(self):
        self.unit = {cell: unit_of(cell, self.units) for cell in list(self.cells) + list(self.flops)}
        for _ in range(20):
            changed = False
            for cell in sorted(self.cells):
                if self.unit[cell] != "-" and unit_of(cell, self.units) != "-":
                    continue
                votes = {}
                for net in self.new.pins(cell).values():
                    neighbours = list(self.new.loads.get(net, []))
                    if net in self.new.drivers:
                        neighbours.append(self.new.drivers[net])
                    for other, _ in neighbours:
                        unit = self.unit.get(other, unit_of(other, self.units))
                        if other != cell and unit != "-":
                            votes[unit] = votes.get(unit, 0) + 1
                if votes:
                    best = max(sorted(votes), key=lambda unit: votes[unit])
                    if best != self.unit[cell]:
                        self.unit[cell] = best
                        changed = True
            if not changed:
                break
        for cell, unit in self.unit.items():
            if unit == "-":
                sys.exit(f"eco_patch: no unit found for {cell}")

    def write(self, path):
        lines = ["# generated by flow/eco_patch.py, do not edit", ""]
        lines.append("# new cells: name master unit")
        for cell, master in sorted(self.cells.items()):
            lines.append(f"eco_cell {tcl_word(eco_name(cell, self.tag))} {master} {self.unit[cell]}")
        lines += ["", "# new registers: name master unit clock source"]
        for flop, (master, source) in sorted(self.flops.items()):
            lines.append(f"eco_flop {tcl_word(flop)} {master} {self.unit[flop]} {tcl_word(source)}")
        lines += ["", "# new nets and the pins on them"]
        for net, members in sorted(self.new_nets.items()):
            lines.append(f"eco_net {tcl_word(net)} " + " ".join(tcl_word(f"{c} {p}") for c, p in sorted(members)))
        lines += ["", "# pins that join nets of the layout"]
        for net, members in sorted(self.joins.items()):
            lines.append(f"eco_join {tcl_word(net)} " + " ".join(tcl_word(f"{c} {p}") for c, p in sorted(members)))
        for (cell, pin), members in sorted(self.pin_joins.items()):
            lines.append(f"eco_join_pin {tcl_word(cell)} {pin} "
                         + " ".join(tcl_word(f"{c} {p}") for c, p in sorted(members)))
        lines += ["", "# changed compare points read their new cones"]
        for cell, pin, (kind, value) in self.rewires:
            if kind == "pin":
                sys.exit(f"eco_patch: {cell}/{pin} would read an unconnected pin")
            lines.append(f"eco_rewire {tcl_word(cell)} {pin} {tcl_word(value)}")
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed start database")
    parser.add_argument("--points", required=True, help="changed compare points and new registers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", default="flow/floorplan.toml")
    parser.add_argument("--tag", default="eco1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new = Graph(Netlist(args.new), outputs)
    old = Graph(Netlist(args.old), outputs)
    units = tomllib.loads(Path(args.floorplan).read_text())["units"]
    points = read_points(args.points)

    plan = Plan(new, old, args.tag, units)
    plan.build(points)
    plan.assign_units()
    plan.write(args.output)

    counts = {}
    for unit in plan.unit.values():
        counts[unit] = counts.get(unit, 0) + 1
    print(f"eco_patch: {len(points)} points, {len(plan.cells)} new cells, {len(plan.flops)} new registers, "
          f"{len(plan.rewires)} pins rewired")
    for unit, count in sorted(counts.items()):
        print(f"eco_patch:   {unit:<9} {count:5d} cells")


if __name__ == "__main__":
    main()

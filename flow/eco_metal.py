#!/usr/bin/env python3
# ====================================================================
# eco_metal.py    Metal-only ECO on spare cells, by DEF
# ====================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from defwires import Def, Lef, Net, element_shapes, overlaps, rules_of, unescape

SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_")
ALLOWED_WIRES = {"M2", "M3", "M4"}
ALLOWED_VIAS = {"VIA12", "VIA23", "VIA34"}


def fail(text):
    sys.exit(f"eco_metal: {text}")


def function_of(master):
    base = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+f?$", "", base)


class Layout:
    """The start DEF with its pins, spares and tie nets."""

    def __init__(self, def_path, lef, prefix):
        self.design = Def(def_path)
        self.lef = lef
        self.prefix = prefix
        self.net_of = {}
        for net in self.design.nets.values():
            for inst, pin in net.pins:
                self.net_of[(inst, pin)] = net.name
        self.ties = {}
        for net in self.design.nets.values():
            for inst, pin in net.pins:
                if inst.startswith(prefix) and function_of(self.master(inst)) == "TIELO":
                    self.ties[net.name] = inst

    def master(self, inst):
        return self.design.components[unescape(inst)][0]

    def centre(self, inst):
        master, x, y, orient = self.design.components[unescape(inst)]
        width, height, _ = self.lef.macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def pins(self, inst, direction):
        return [name for name, (kind, _) in self.lef.macros[self.master(inst)][2].items()
                if kind == direction and name not in ("VDD", "VSS")]

    def free_spares(self):
        """Spares whose inputs all sit on tie nets and whose outputs drive nothing."""
        free = []
        for inst in self.design.components:
            if not inst.startswith(self.prefix) or function_of(self.master(inst)) == "TIELO":
                continue
            inputs_tied = all(self.net_of.get((inst, pin)) in self.ties for pin in self.pins(inst, "INPUT"))
            outputs_open = all((inst, pin) not in self.net_of for pin in self.pins(inst, "OUTPUT"))
            if inputs_tied and outputs_open:
                free.append(inst)
        return free


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# --------------------------------------------------------------------
# Plan: spares, freed cells and the nets that change
# --------------------------------------------------------------------

def plan(args):
    changes = tomllib.loads(Path(args.changes).read_text())
    lef = Lef(args.lef)
    layout = Layout(args.start_def, lef, args.prefix)
    tag = args.tag
    gates = {gate["name"]: gate for gate in changes.get("gate", [])}
    moves = changes.get("move", [])
    constants = changes.get("constant", [])

    def existing_net(reference):
        inst, _, pin = reference.partition("/")
        if (inst, pin) not in layout.net_of:
            fail(f"{reference} is on no net of the start layout")
        return layout.net_of[(inst, pin)]

    def resolve(reference):
        if reference in gates:
            return f"{tag}_{reference}"
        if "/" not in reference:
            fail(f"{reference} is neither a gate of the list nor a pin")
        return existing_net(reference)

    # Loads of each gate, to place it by
    loads = {name: [] for name in gates}
    for move in moves:
        if move["to"] not in gates:
            fail(f"move of {move['pin']} to {move['to']}, which no gate drives")
        loads[move["to"]].append(("pin", move["pin"].partition("/")[0]))
    for name, gate in gates.items():
        for reference in gate["inputs"].values():
            if reference in gates:
                loads[reference].append(("gate", name))

    # Spares, the gates nearest the fixed loads first
    free = set(layout.free_spares())
    chosen = {}
    pending = list(gates)
    while pending:
        ready = [name for name in pending if all(kind == "pin" or load in chosen for kind, load in loads[name])]
        if not ready:
            fail("the gates of the list form a loop")
        for name in ready:
            gate = gates[name]
            places = [layout.centre(load if kind == "pin" else chosen[load]) for kind, load in loads[name]]
            if not places:
                fail(f"gate {name} drives nothing")
            candidates = [inst for inst in free if function_of(layout.master(inst)) == gate["function"]]
            home = [inst for inst in candidates if SPARE.match(inst).group(1) == args.region]
            pool = home or candidates
            if not pool:
                fail(f"no free spare {gate['function']} is left for gate {name}")
            best = min(pool, key=lambda inst: (sum(distance(layout.centre(inst), place) for place in places), inst))
            chosen[name] = best
            free.discard(best)
            pending.remove(name)

    # Gate pins
    used = []
    connect = []
    for name, gate in gates.items():
        inst = chosen[name]
        inputs = layout.pins(inst, "INPUT")
        outputs = layout.pins(inst, "OUTPUT")
        if sorted(gate["inputs"]) != sorted(inputs):
            fail(f"gate {name} names pins {sorted(gate['inputs'])}, spare {inst} has {sorted(inputs)}")
        if len(outputs) != 1:
            fail(f"spare {inst} has {len(outputs)} outputs")
        ties = sorted({layout.net_of[(inst, pin)] for pin in inputs})
        for pin, reference in sorted(gate["inputs"].items()):
            connect.append((inst, pin, layout.net_of[(inst, pin)], resolve(reference)))
        connect.append((inst, outputs[0], None, f"{tag}_{name}"))
        used.append({"name": inst, "master": layout.master(inst), "region": SPARE.match(inst).group(1),
                     "gate": name, "tie": ties[0], "output": f"{tag}_{name}"})

    for move in moves:
        inst, _, pin = move["pin"].partition("/")
        connect.append((inst, pin, existing_net(move["pin"]), f"{tag}_{move['to']}"))

    def nearest_tie(inst, among=None):
        place = layout.centre(inst)
        return min(among or layout.ties, key=lambda net: (distance(layout.centre(layout.ties[net]), place), net))

    # Constants: a 0 is the nearest tie net, a 1 a spare inverter on it
    tie_high = []
    for index, constant in enumerate(constants):
        inst, _, pin = constant["pin"].partition("/")
        if constant["value"] == 0:
            connect.append((inst, pin, existing_net(constant["pin"]), nearest_tie(inst)))
            continue
        inverters = [spare for spare in free if function_of(layout.master(spare)) == "INV"]
        home = [spare for spare in inverters if SPARE.match(spare).group(1) == args.region] or inverters
        if not home:
            fail("no free spare inverter is left for a constant 1")
        place = layout.centre(inst)
        inverter = min(home, key=lambda spare: (distance(layout.centre(spare), place), spare))
        free.discard(inverter)
        net = f"{tag}_one_{index}"
        output = layout.pins(inverter, "OUTPUT")[0]
        connect.append((inverter, output, None, net))
        connect.append((inst, pin, existing_net(constant["pin"]), net))
        tie = layout.net_of[(inverter, layout.pins(inverter, "INPUT")[0])]
        used.append({"name": inverter, "master": layout.master(inverter), "region": SPARE.match(inverter).group(1),
                     "gate": f"one_{index}", "tie": tie, "output": net})
        tie_high.append({"net": net, "inverter": inverter})

    # Cells left without a load give up their inputs to the nearest tie
    # net that the fix already cuts, so that no other net is touched
    cut_ties = sorted({old for inst, pin, old, new in connect if old in layout.ties})
    pins_after = {net: set(pins) for net, pins in
                  ((name, layout.design.nets[name].pins) for name in layout.design.nets)}
    for inst, pin, old, new in connect:
        if old:
            pins_after[old].discard((inst, pin))
        pins_after.setdefault(new, set()).add((inst, pin))
    freed = []
    freed_names = set()
    while True:
        found = []
        for net, pins in pins_after.items():
            if net in layout.ties or not layout.design.nets.get(net):
                continue
            if re.search(r"\( PIN ", layout.design.nets[net].text()):
                continue
            drivers = [(inst, pin) for inst, pin in pins if pin in layout.pins(inst, "OUTPUT")]
            readers = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers]
            if drivers and not readers:
                for inst, _ in drivers:
                    other_outputs = [layout.net_of.get((inst, pin)) for pin in layout.pins(inst, "OUTPUT")]
                    loaded = any(pins_after.get(net_name, set()) - {(inst, pin) for pin in layout.pins(inst, "OUTPUT")}
                                 for net_name in other_outputs if net_name)
                    if not loaded and inst not in freed_names and not inst.startswith(args.prefix):
                        found.append(inst)
        if not found:
            break
        for inst in sorted(set(found)):
            freed_names.add(inst)
            tie = nearest_tie(inst, cut_ties)
            pins = []
            for pin in layout.pins(inst, "INPUT"):
                old = layout.net_of[(inst, pin)]
                pins_after[old].discard((inst, pin))
                pins_after[tie].add((inst, pin))
                connect.append((inst, pin, old, tie))
                pins.append([pin, old])
            freed.append({"name": inst, "master": layout.master(inst), "tie": tie, "pins": pins})

    expected = sorted(changes.get("expected", {}).get("freed", []))
    if sorted(freed_names) != expected:
        fail(f"cells left without a load are {sorted(freed_names)}, the list expects {expected}")

    # Nets that the stage routes again or cuts
    list_nets = sorted({resolve(reference) for gate in gates.values() for reference in gate["inputs"].values()}
                       | {existing_net(move["pin"]) for move in moves}
                       | {f"{tag}_{name}" for name in gates}
                       | {existing_net(constant["pin"]) for constant in constants}
                       | {entry["net"] for entry in tie_high})
    losing_ties = sorted({old for inst, pin, old, new in connect if old in layout.ties})
    freed_nets = sorted({old for entry in freed for _, old in entry["pins"]})
    gaining_ties = sorted({new for inst, pin, old, new in connect if new in layout.ties})
    rerouted = sorted(set(list_nets) | set(losing_ties) | set(freed_nets) | set(gaining_ties))

    result = {
        "tag": tag, "gates": {name: chosen[name] for name in gates}, "used": used, "freed": freed,
        "tie_high": tie_high, "connect": connect,
        "nets": {"list": list_nets, "ties_losing": losing_ties, "freed_inputs": freed_nets,
                 "ties_gaining": gaining_ties, "rerouted": rerouted},
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    write_list(args.list, result)

    for name in gates:
        inst = chosen[name]
        print(f"eco_metal: {name:22s} {gates[name]['function']:6s} on {inst} ({layout.master(inst)})")
    for entry in freed:
        print(f"eco_metal: freed {entry['name']} ({entry['master']}), inputs to {entry['tie']}")
    print(f"eco_metal: nets of the list {len(list_nets)}, tie nets losing pins {len(losing_ties)}, "
          f"nets losing freed inputs {len(freed_nets)}, tie nets gaining pins {len(gaining_ties)}; "
          f"nets to route or cut {len(rerouted)}")


def write_list(path, result):
    lines = ["# Spares used and cells freed by the metal-only stage, written by",
             "# flow/eco_metal.py from the change list; the placement check reads it", ""]
    for entry in result["used"]:
        lines += ["[[used]]", f'name   = "{entry["name"]}"', f'master = "{entry["master"]}"',
                  f'region = "{entry["region"]}"', f'gate   = "{entry["gate"]}"', f'tie    = "{entry["tie"]}"', ""]
    for entry in result["freed"]:
        lines += ["[[freed]]", f'name   = "{entry["name"]}"', f'master = "{entry["master"]}"',
                  f'tie    = "{entry["tie"]}"', ""]
    for entry in result["tie_high"]:
        lines += ["[[tie_high]]", f'net      = "{entry["net"]}"', f'inverter = "{entry["inverter"]}"', ""]
    Path(path).write_text("\n".join(lines))


# --------------------------------------------------------------------
# Patch: connections, cut branches and the scratch DEF
# --------------------------------------------------------------------

def element_graph(net, lef, rules):
    """Elements of a net, their shapes, and the layers on which each pair
    of elements meets."""
    elements = net.elements(lef, rules)
    shapes = [element_shapes(element, lef) for element in elements]
    neighbours = [dict() for _ in elements]
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            layers = {a[0] for a in shapes[i] for b in shapes[j] if overlaps(a, b)}
            if layers:
                neighbours[i][j] = layers
                neighbours[j][i] = layers
    return elements, shapes, neighbours


def cut_branches(net, leaving, design, lef, rules):
    """Path indices of the wire that reaches only the leaving pins."""
    elements, shapes, neighbours = element_graph(net, lef, rules)
    if len(elements) != len(net.paths):
        fail(f"net {net.name} has a path of more than one element")

    def touches(index, pins):
        for inst, pin in pins:
            for pin_shape in design.pin_shapes(lef, inst, pin):
                if any(overlaps(shape, pin_shape) for shape in shapes[index]):
                    return True
        return False

    remaining = [(inst, pin) for inst, pin in net.pins if (inst, pin) not in leaving and inst != "PIN"]
    if any(inst == "PIN" for inst, _ in net.pins):
        fail(f"net {net.name} reaches a port and loses a pin")
    patch = [element[0] == "patch" for element in elements]

    # A net left with one pin keeps no wire: a lone via on its driver
    # would break the minimum area rule
    if len(remaining) <= 1:
        removed = set(range(len(elements)))
        check_layers(net, elements, removed, leaving)
        return removed

    anchored = [touches(index, remaining) for index in range(len(elements))]
    removed = set(index for index in range(len(elements)) if touches(index, leaving) and not anchored[index])
    def metal_layers(index):
        return {shape[0] for shape in shapes[index] if not shape[0].startswith("V")}

    # Wires with one live neighbour left, and vias with nothing left on
    # one of their layers, back from the leaving pins
    changed = True
    while changed:
        changed = False
        for index in range(len(elements)):
            if index in removed or patch[index] or anchored[index]:
                continue
            if not any(other in removed for other in neighbours[index]):
                continue
            live = {other: layers for other, layers in neighbours[index].items()
                    if other not in removed and not patch[other]}
            dangling = elements[index][0] == "via" and any(
                not any(layer in layers for layers in live.values()) for layer in metal_layers(index))
            if len(live) <= 1 or dangling:
                removed.add(index)
                changed = True
    # A via left alone on a pin that other wires still reach serves
    # nothing once its branch is gone
    for index in range(len(elements)):
        if index in removed or patch[index] or not anchored[index]:
            continue
        if any(other not in removed and not patch[other] for other in neighbours[index]):
            continue
        pins = [entry for entry in remaining if touches(index, [entry])]
        others = [other for other in range(len(elements))
                  if other != index and other not in removed and not patch[other]]
        if all(any(touches(other, [entry]) for other in others) for entry in pins):
            removed.add(index)

    for index in range(len(elements)):
        if patch[index] and index not in removed:
            live = [other for other in neighbours[index] if other not in removed]
            if not live:
                removed.add(index)

    # The leaving pins must be free of the net's metal
    for index in range(len(elements)):
        if index not in removed and touches(index, leaving):
            fail(f"net {net.name} still touches a leaving pin through path {index}")
    check_layers(net, elements, removed, leaving)
    return removed


def check_layers(net, elements, removed, leaving):
    for index in removed:
        element = elements[index]
        if (element[0] == "via" and element[1] not in ALLOWED_VIAS) or \
                (element[0] != "via" and element[1] not in ALLOWED_WIRES):
            fail(f"net {net.name}: the branch to {sorted(leaving)} uses {element[1]}, outside V1 to M4")


def patch(args):
    result = json.loads(Path(args.plan).read_text())
    lef = Lef(args.lef)
    design = Def(args.start_def)
    rules = rules_of(design.text)

    leaving = {}
    gaining = {}
    for inst, pin, old, new in result["connect"]:
        if old:
            leaving.setdefault(old, set()).add((inst, pin))
        gaining.setdefault(new, set()).add((inst, pin))

    # Branches to the pins that leave each net
    cut = {}
    for name, pins in sorted(leaving.items()):
        net = design.nets[name]
        removed = cut_branches(net, pins, design, lef, rules)
        cut[name] = len(removed)
        net.paths = [path for index, path in enumerate(net.paths) if index not in removed]
        net.pins = [entry for entry in net.pins if entry not in pins]

    # New pins, and new nets in the order of the list
    for name, pins in gaining.items():
        if name not in design.nets:
            design.nets[name] = Net(name, [], "+ USE SIGNAL", [])
            design.net_order.append(name)
        design.nets[name].pins.extend(sorted(pins - set(design.nets[name].pins)))

    design.write(args.patched)
    routed = sorted(gaining)
    Path(args.routed_nets).write_text("\n".join(routed) + "\n")

    for name, count in sorted(cut.items()):
        print(f"eco_metal: {name}: {count} paths cut for {len(leaving[name])} leaving pins")
    print(f"eco_metal: {len(routed)} nets to route, {len(design.net_order) - len(routed)} held")


# --------------------------------------------------------------------
# Route: each net among held special nets, and splice
# --------------------------------------------------------------------

def element_key(element, lef):
    return tuple(sorted(element_shapes(element, lef)))


def take_routes(net, routed_net, new_pins, design, lef, rules):
    """The routed net's wires added to the net's own. A net that keeps
    wires gets only the shortest run of new wire from each new pin to its
    old tree or an old pin, and keeps every old wire, since the router
    moves some of them to make way."""
    old_elements = net.elements(lef, rules)
    old_keys = {element_key(element, lef) for element in old_elements}
    routed_elements = routed_net.elements(lef, rules)
    fresh = [index for index, element in enumerate(routed_elements) if element_key(element, lef) not in old_keys]
    if sorted(net.pins) != sorted(routed_net.pins):
        fail(f"net {net.name}: the routed scratch DEF has other pins")

    if not old_elements:
        keep = fresh
    else:
        union = old_elements + [routed_elements[index] for index in fresh]
        shapes = [element_shapes(element, lef) for element in union]
        count = len(old_elements)
        neighbours = [set() for _ in union]
        for i in range(len(union)):
            for j in range(max(i + 1, count), len(union)):
                if any(overlaps(a, b) for a in shapes[i] for b in shapes[j]):
                    neighbours[i].add(j)
                    neighbours[j].add(i)

        def touches(index, pins):
            return any(overlaps(shape, pin_shape) for inst, pin in pins
                       for pin_shape in design.pin_shapes(lef, inst, pin) for shape in shapes[index])

        old_pins = [entry for entry in net.pins if entry not in new_pins]
        kept = set()
        for pin in sorted(new_pins):
            start = [index for index in range(count, len(union)) if touches(index, [pin])]
            parent = {index: None for index in start}
            queue = list(start)
            reached = None
            while queue and reached is None:
                index = queue.pop(0)
                if any(other < count for other in neighbours[index]) or touches(index, old_pins) \
                        or index in kept:
                    reached = index
                    break
                for other in sorted(neighbours[index]):
                    if other >= count and other not in parent and union[other][0] != "patch":
                        parent[other] = index
                        queue.append(other)
            if reached is None:
                fail(f"net {net.name}: no new wire joins {pin[0]}/{pin[1]} to the old tree")
            while reached is not None:
                kept.add(reached)
                reached = parent[reached]
        for index in range(count, len(union)):
            if union[index][0] == "patch" and any(other in kept for other in neighbours[index]):
                kept.add(index)
        keep = [fresh[index - count] for index in sorted(kept)]

    for index in keep:
        element = routed_elements[index]
        if (element[0] == "via" and element[1] not in ALLOWED_VIAS) or \
                (element[0] != "via" and element[1] not in ALLOWED_WIRES):
            fail(f"net {net.name}: a new wire uses {element[1]}, outside V1 to M4")
    net.paths = net.paths + [routed_net.paths[index] for index in keep]
    print(f"eco_metal: {net.name}: {len(keep)} paths added, {len(old_elements)} kept"
          + (f", {len(fresh) - len(keep)} of the router's new paths left out" if len(keep) < len(fresh) else ""))
    return len(keep)


def route(args):
    lef = Lef(args.lef)
    design = Def(args.patched)
    rules = rules_of(design.text)
    names = Path(args.routed_nets).read_text().split()
    gaining = {}
    for inst, pin, old, new in json.loads(Path(args.plan).read_text())["connect"]:
        gaining.setdefault(new, set()).add((inst, pin))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Held nets as special nets, written once
    held = {name: design.nets[name].special_text(design.nets[name].elements(lef, rules), lef)
            for name in design.net_order if name not in names}

    # Nets without a wire go first, together; a net that keeps wires is
    # routed alone, since the router moves the wires of regular nets to
    # make way for others
    fresh = [name for name in names if not design.nets[name].paths]
    groups = ([fresh] if fresh else []) + [[name] for name in names if design.nets[name].paths]
    total = 0
    for index, group in enumerate(groups):
        scratch = work / f"scratch_{index}.def"
        routed_path = work / f"routed_{index}.def"
        others = [design.nets[name].special_text(design.nets[name].elements(lef, rules), lef)
                  for name in names if name not in group]
        design.write(scratch, nets=[design.nets[name] for name in group],
                     specials=[held[name] for name in design.net_order if name in held] + others)
        environment = dict(os.environ, ECO_SCRATCH=str(scratch), ECO_ROUTED=str(routed_path),
                           ECO_REPORTS=str(work), ECO_GROUP=str(index))
        with open(work / f"route_{index}.log", "w") as log:
            status = subprocess.run(args.router, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            fail(f"routing of {' '.join(group)} ended with {status.returncode}, see {work}/route_{index}.log")
        markers = sum(line.startswith("violation type:")
                      for line in (work / f"eco_route_drc_{index}.rpt").read_text().splitlines())
        if markers:
            fail(f"routing of {' '.join(group)} left {markers} router markers, see {work}/eco_route_drc_{index}.rpt")
        routed = Def(routed_path)
        for name in group:
            if name not in routed.nets:
                fail(f"net {name} is missing from the routed scratch DEF")
            total += take_routes(design.nets[name], routed.nets[name], gaining.get(name, set()), design, lef, rules)

    design.write(args.out)
    print(f"eco_metal: {len(names)} nets routed in {len(groups)} sessions, {total} paths added")


# --------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("plan")
    step.add_argument("--changes", required=True)
    step.add_argument("--start-def", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--prefix", default="spare_")
    step.add_argument("--region", required=True)
    step.add_argument("--tag", required=True)
    step.add_argument("--list", required=True)
    step.add_argument("-o", dest="out", required=True)

    step = commands.add_parser("patch")
    step.add_argument("--plan", required=True)
    step.add_argument("--start-def", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--patched", required=True)
    step.add_argument("--routed-nets", required=True)

    step = commands.add_parser("route")
    step.add_argument("--plan", required=True)
    step.add_argument("--patched", required=True)
    step.add_argument("--routed-nets", required=True)
    step.add_argument("--lef", action="append", required=True)
    step.add_argument("--router", required=True, help="command that runs flow/eco_route.tcl")
    step.add_argument("--work", required=True)
    step.add_argument("-o", dest="out", required=True)

    args = parser.parse_args()
    {"plan": plan, "patch": patch, "route": route}[args.command](args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ====================================================================
# power_split.py    Power of a sign-off run split by unit and group
# ====================================================================
"""Split the power that a sign-off run's power check wrote.

Reads power/instances.tsv (each instance's power) and activity/activity.tcl
(each pin's toggle rate and duty, from the run's workload) of one run's
folder, and prints:

* the power by group: clock tree (clock buffers and clock gates), register
  cells, combinational cells (placement repair buffers apart), and each
  macro;
* the power by unit (the first two levels of the instance name);
* every register group (a name with its bit indices taken off) whose clock
  pins run at the clock's full rate while its outputs change in few of the
  cycles, with its bits, its power and the share of cycles in which its
  outputs change. These are the registers that are clocked in cycles in
  which they hold their value.

The output change rate is an upper bound of the cycles in which the group
loads a new value only in the sense that a load of the same value is not
seen; the bound is used as the enable share in the estimates.

Usage: power_split.py RUN_FOLDER [--clock-hz F] [--max-share S] [--top N]
"""

import argparse
import collections
import csv
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf_|clock_|cts_)")
REPAIR = re.compile(r"^(hold|rebuffer|remap|load_slew|split|wire|max_cap|max_length)\d*")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
GATE = re.compile(r"^ICG")


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    return ".".join(parts[:min(2, len(parts) - 1)])


def group_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", base)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            # The table ends where the loop that applies it begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                raise SystemExit(f"power_split: FAIL unparsed activity line: {line.strip()[:80]}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--clock-hz", type=float, default=1e9 / 0.941)
    parser.add_argument("--max-share", type=float, default=0.25)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    activity = read_activity(f"{args.run}/activity/activity.tcl")
    if not activity:
        raise SystemExit("power_split: FAIL no activity read")

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = {}
    total = 0.0
    with open(f"{args.run}/power/instances.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name, cell = row["instance"], row["cell"]
            power = float(row["total_w"]) * 1e3
            total += power
            if MACRO.match(cell):
                kind = "macro"
                macros[name] = (cell, power, float(row["leakage_w"]) * 1e3)
            elif GATE.match(cell) or CLOCK_TREE.match(name):
                kind = "clock tree"
            elif SEQUENTIAL.match(cell):
                kind = "register"
            elif REPAIR.match(name):
                kind = "repair buffers"
            elif PORT_BUFFER.match(name):
                kind = "port buffers"
            elif cell.startswith(("TAPCELL", "DECAP", "FILLER")):
                kind = "taps and fill"
            else:
                kind = "combinational"
            groups[kind] += power
            units[unit_of(name) if kind != "clock tree" or "." in name else "(clock tree)"][kind] += power
            if kind == "register":
                clock = activity.get(f"{name}.CLK")
                outputs = [activity[f"{name}.{pin}"] for pin in ("QN", "Q") if f"{name}.{pin}" in activity]
                if clock is None or not outputs:
                    raise SystemExit(f"power_split: FAIL no activity for the pins of {name}")
                entry = registers[group_of(name)]
                entry[0] += 1
                entry[1] += power
                entry[2] += clock[0]
                entry[3] += outputs[0][0]

    edges = 2 * args.clock_hz
    print(f"power split of {args.run}: {total:.3f} mW of instances' own power")
    print()
    print(f"{'group':<24} {'mW':>8}")
    for kind, power in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"{kind:<24} {power:8.3f}")
    print()
    print(f"{'macro':<40} {'cell':<22} {'mW':>7} {'leak':>6} {'clock pins edges/s':>20}")
    for name, (cell, power, leakage) in sorted(macros.items()):
        rates = [f"{pin}:{activity[f'{name}.{pin}'][0]:.3g}" for pin in ("clk", "wclk", "rclk")
                 if f"{name}.{pin}" in activity]
        print(f"{name:<40} {cell:<22} {power:7.3f} {leakage:6.3f} {' '.join(rates):>20}")
    print()
    kinds = ["clock tree", "register", "combinational", "repair buffers", "port buffers", "macro"]
    print(f"{'unit':<34}" + "".join(f"{kind[:12]:>13}" for kind in kinds) + f"{'total':>10}")
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<34}" + "".join(f"{parts[kind]:13.3f}" for kind in kinds)
              + f"{sum(parts.values()):10.3f}")
    print()
    print(f"register groups clocked on every edge whose outputs change in at most "
          f"{args.max_share:.0%} of the cycles, by power")
    print(f"{'group':<52} {'bits':>5} {'mW':>7} {'change share':>13} {'estimate saved mW':>18}")
    listed = 0
    held_total = 0.0
    for group, (bits, power, clock, output) in sorted(registers.items(), key=lambda item: -item[1][1]):
        clock_share = clock / bits / edges
        share = output / bits / args.clock_hz
        if clock_share < 0.95 or share > args.max_share:
            continue
        held_total += power
        listed += 1
        if listed <= args.top:
            saved = power * (1.0 - share)
            print(f"{group:<52} {bits:5d} {power:7.3f} {share:13.4f} {saved:18.3f}")
    print(f"{listed} groups, {held_total:.3f} mW in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())

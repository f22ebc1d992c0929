#!/usr/bin/env python3
# ====================================================================
# scan_shift.py    Shifts a pattern through every scan chain
# ====================================================================

import argparse
import re
import sys
from pathlib import Path

from gatelevel import Netlist, cell_kind, run_simulator, simulator_command, write_models

CHAINS = 8
SPARE_PREFIX = "spare_"


def buffered_root(netlist, drivers, net):
    """Follows buffers back to the net that they repeat."""
    for _ in range(10_000):
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            return net
        name, master, _ = drivers[net]
        if cell_kind(master) != "buffer":
            return net
        net = netlist.cells[name][1].get("A")
    return net


def trace_chain(netlist, drivers, index):
    """Walks back from scan_out to scan_in, counting flops and inversions."""
    net = f"scan_out[{index}]"
    flops = []
    invert = 0
    for _ in range(1_000_000):
        if net == f"scan_in[{index}]":
            return flops[::-1], invert
        if net in netlist.inputs:
            raise ValueError(f"chain {index} starts at {net}")
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            raise ValueError(f"chain {index}: nothing drives {net}")
        name, master, pin = drivers[net]
        kind = cell_kind(master)
        pins = netlist.cells[name][1]
        if kind == "scan" and pin == "QN":
            flops.append(name)
            invert ^= 1
            net = pins.get("SI")
        elif kind == "buffer":
            net = pins.get("A")
        elif kind == "inverter":
            invert ^= 1
            net = pins.get("A")
        elif master.startswith("AND2") and buffered_root(netlist, drivers, pins.get("B")) == "scan_en":
            # The stitch stage gates each scan_out by scan_en
            net = pins.get("A")
        else:
            raise ValueError(f"chain {index} passes through {name} ({master})")
        if net is None:
            raise ValueError(f"chain {index}: {name} has no input on the chain")
    raise ValueError(f"chain {index} does not end")


def clock_root(netlist, drivers, flop):
    net = netlist.cells[flop][1].get("CLK")
    for _ in range(1000):
        if net is None:
            return None
        if net in netlist.inputs:
            return net
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in drivers:
            return None
        name, master, _ = drivers[net]
        pins = netlist.cells[name][1]
        kind = cell_kind(master)
        net = pins.get("CLK") if kind == "gate" else pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="")
    parser.add_argument("--pattern-bits", type=int, default=256)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    drivers = netlist.drivers()

    # Chains as the netlist holds them
    failed = False
    plusargs = [f"+pattern_bits={args.pattern_bits}"]
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  clock")
    for index in range(CHAINS):
        try:
            flops, invert = trace_chain(netlist, drivers, index)
        except ValueError as problem:
            print(f"scan_shift: {problem}")
            failed = True
            continue
        clocks = sorted({clock_root(netlist, drivers, flop) or "none" for flop in flops})
        print(f"{index:>5} {len(flops):>6} {invert:>7}  {' '.join(clocks)}")
        if len(clocks) != 1 or clocks[0] == "none":
            print(f"scan_shift: chain {index} is clocked by {' '.join(clocks)}")
            failed = True
        plusargs += [f"+chain{index}_length={len(flops)}", f"+chain{index}_invert={invert}"]
    if failed:
        sys.exit("scan_shift: FAIL, the chains could not be traced")

    # Every scan flop in exactly one chain
    scan_flops = {name for name, (master, _) in netlist.cells.items() if cell_kind(master) == "scan"}

    # Spare flops are tied off and stitched into no chain until a fix
    # takes them
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    scan_flops -= spares
    if spares:
        print(f"spare flops left out {len(spares)}, tied off and in no chain")

    chained = [flop for index in range(CHAINS) for flop in trace_chain(netlist, drivers, index)[0]]
    missing = scan_flops - set(chained)
    twice = len(chained) - len(set(chained))
    print(f"scan flops {len(scan_flops)}, in chains {len(set(chained))}, in no chain {len(missing)}, "
          f"in two chains {twice}")
    if missing or twice:
        for name in sorted(missing)[:10]:
            print(f"scan_shift: {name} is in no chain")
        sys.exit("scan_shift: FAIL, the chains do not hold every scan flop once")

    # Shift simulation
    models, defined = write_models(netlist, args.models, work)
    macros = {re.search(r"module\s+(\w+)", Path(m).read_text()).group(1) for m in args.macro_models}
    missing = sorted(netlist.masters() - defined - macros)
    if missing:
        sys.exit(f"scan_shift: FAIL, no model for {' '.join(missing[:10])}")
    files = [models, *args.macro_models, args.netlist, args.bench]
    status, log = run_simulator(simulator_command(args.simulator), files, "scan_shift_tb",
                                plusargs, work / "scan_shift.log")
    for line in log.splitlines():
        if line.startswith(("chain ", "scan shift")) or "rror" in line:
            print(line)
    if status != 0 or "scan shift: all" not in log:
        sys.exit(f"scan_shift: FAIL (simulator exit {status}, log {work / 'scan_shift.log'})")
    print("scan_shift: pass")


if __name__ == "__main__":
    main()

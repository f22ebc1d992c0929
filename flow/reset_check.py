#!/usr/bin/env python3
# ====================================================================
# reset_check.py    Four-state check of the outputs after each reset
# ====================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from gatelevel import Netlist, run_simulator, simulator_command, write_models

SPARE_PREFIX = "spare_"
SPARE_OUTPUTS = ("Y", "QN", "L")
INSTANCE = re.compile(r"^\s*\w+\s+(\\?\S+)\s*\(.*?\);[ \t]*\n?", re.M | re.S)


def without_idle_spares(netlist, path, work):
    """A copy of the netlist without the spares whose outputs nothing reads."""
    spares = {name for name in netlist.cells if name.startswith(SPARE_PREFIX)}
    if not spares:
        return path, 0, 0
    # A spare is in use once a cell in use or a port reads it, so a tie
    # stays with the spare gate that a fix took
    idle = set(spares)
    while True:
        read = netlist.outputs | set(netlist.assigns.values())
        for name, (_, pins) in netlist.cells.items():
            if name not in idle:
                read |= set(pins.values())
        used = {name for name in idle if any(netlist.cells[name][1].get(pin) in read for pin in SPARE_OUTPUTS)}
        if not used:
            break
        idle -= used
    removed = []

    def keep(found):
        if found.group(1).lstrip("\\") not in idle:
            return found.group(0)
        removed.append(found.group(1))
        return ""

    text = INSTANCE.sub(keep, Path(path).read_text())
    if len(removed) != len(idle):
        sys.exit(f"reset_check: FAIL, {len(removed)} of {len(idle)} idle spares found in the netlist text")
    copy = Path(work) / "netlist_without_spares.v"
    copy.write_text(text)
    flops = sum(1 for name in idle if netlist.cells[name][0].startswith("SDF"))
    return copy, len(idle), flops


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of melrose_pxe")
    source.add_argument("--rtl", help="design.json, for the RTL")
    parser.add_argument("--models", help="folder of the kit's cell models")
    parser.add_argument("--macro-models", nargs="+", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default="")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        if not args.models:
            sys.exit("reset_check: a netlist needs --models")
        netlist = Netlist(args.netlist)
        models, defined = write_models(netlist, args.models, work)
        macros = {re.search(r"module\s+(\w+)", Path(m).read_text()).group(1) for m in args.macro_models}
        missing = sorted(netlist.masters() - defined - macros)
        if missing:
            sys.exit(f"reset_check: FAIL, no model for {' '.join(missing[:10])}")

        # Idle spares hold no state of the design and their flops never see
        # a clock edge, so they are left out. A spare whose output is read
        # stays in, and an unknown from it shows at the outputs.
        simulated, idle, flops = without_idle_spares(netlist, args.netlist, work)
        if idle:
            print(f"reset_check: {idle} idle spare cells left out, {flops} of them flops")
        files = [models, *args.macro_models, simulated]
    else:
        design = json.loads(Path(args.rtl).read_text())
        root = Path(args.rtl).parent
        files = [*args.macro_models, *(root / name for name in design["files"])]

    status, log = run_simulator(simulator_command(args.simulator), [*files, args.bench],
                                "reset_check_tb", [], work / "reset_check.log")
    for line in log.splitlines():
        if ": known" in line or ": srs_ready" in line or line.startswith("reset check") or "rror" in line:
            print(line)
    if status != 0 or "reset check: every control output known" not in log:
        sys.exit(f"reset_check: FAIL (simulator exit {status}, log {work / 'reset_check.log'})")
    print("reset_check: pass")


if __name__ == "__main__":
    main()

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
        files = [models, *args.macro_models, args.netlist]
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

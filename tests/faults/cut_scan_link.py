#!/usr/bin/env python3
# ====================================================================
# cut_scan_link.py    Cuts one scan chain link in a netlist
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", default="", help="scan flop to cut; the first one in the netlist when empty")
    args = parser.parse_args()

    path = Path(args.netlist)
    text = path.read_text()
    target = None
    for flop in SCAN_FLOP.finditer(text):
        name = flop.group(1).lstrip("\\")
        scan_input = SCAN_INPUT.search(flop.group(2))
        # Spare flops are in no chain, so cutting one would change nothing
        first = not args.instance and "scan_in" not in scan_input.group(1) and not name.startswith("spare_") \
            if scan_input else False
        if scan_input and (name == args.instance or first):
            target = flop, scan_input, name
            break
    if not target:
        sys.exit(f"cut_scan_link: no scan flop {args.instance or 'off a chain head'} in {path}")

    # The link to the previous flop replaced by a tie-off
    flop, scan_input, name = target
    start = flop.start(2) + scan_input.start()
    end = flop.start(2) + scan_input.end()
    text = text[:start] + ".SI(1'b0)" + text[end:]

    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)
    print(f"cut the scan input of {name} from {scan_input.group(1).strip()}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ====================================================================
# bypass_scan_flop.py    Leaves one scan flop out of its chain
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="scan flop to leave out")
    args = parser.parse_args()

    path = Path(args.netlist)
    text = path.read_text()
    cells = []
    for cell in CELL.finditer(text):
        pins = {found.group(1): (found.group(2).strip(), cell.start(3) + found.start(), cell.start(3) + found.end())
                for found in PIN.finditer(cell.group(3))}
        cells.append((cell.group(1), cell.group(2).lstrip("\\"), pins))

    target = [cell for cell in cells if cell[1] == args.instance and cell[0].startswith("SDFH")]
    if not target:
        sys.exit(f"bypass_scan_flop: no scan flop {args.instance} in {path}")
    _, name, pins = target[0]
    scan_input = pins["SI"][0]
    output = pins["QN"][0]

    # The successor reads the scan input of the flop left out, and the
    # flop's own scan input is tied low
    edits = [(pins["SI"][1], pins["SI"][2], ".SI(1'b0)")]
    for master, other, other_pins in cells:
        for pin in ("SI", "A"):
            if pin in other_pins and other_pins[pin][0] == output and \
                    (pin == "SI" or master.startswith("AND2") and other.startswith("scan_out_gate")):
                edits.append((other_pins[pin][1], other_pins[pin][2], f".{pin}({scan_input} )"))
    if len(edits) != 2:
        sys.exit(f"bypass_scan_flop: {name} has {len(edits) - 1} chain successors")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)
    print(f"left {name} out of its chain: its successor reads {scan_input}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ====================================================================
# move_pathfile_flop.py    Moves one path file flop out of its region
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path

OFFSET_UM = 2.16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    args = parser.parse_args()

    path = Path(args.placed_def)
    text = path.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    region = re.search(r"^\s*- pathfile \(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    flop = re.search(r"^(\s*- u_engine\.u_pathfile\.\S+ (?:SDF|DFF)\S* \+ (?:PLACED|FIXED) \(\s*)(\d+)(\s+\d+\s*\))", text, re.M)
    if not region or not flop:
        sys.exit(f"move_pathfile_flop: no path file region or flop in {path}")

    # West of the region, in the channel before the peak unit
    west = int(region.group(1)) - round(OFFSET_UM * dbu)
    text = text[:flop.start(2)] + str(west) + text[flop.end(2):]

    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)
    print(f"moved {flop.group(1).split()[1]} from x {int(flop.group(2)) / dbu} to {west / dbu} um")


if __name__ == "__main__":
    main()

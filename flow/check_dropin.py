#!/usr/bin/env python3
# ====================================================================
# check_dropin.py    Grade abstract against release 1.0's slot
# ====================================================================

import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not macro or not size:
        sys.exit(f"check_dropin: FAIL  {path} holds no macro with a size")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the grade's abstract")
    parser.add_argument("--reference", required=True, help="release 1.0's committed abstract")
    parser.add_argument("--strap-layer", default="M7")
    args = parser.parse_args()

    name, size, pins = read_lef(args.lef)
    ref_name, ref_size, ref_pins = read_lef(args.reference)
    faults = []

    if name != ref_name:
        faults.append(f"macro {name}, slot {ref_name}")
    if size != ref_size:
        faults.append(f"size {size[0]} x {size[1]} um, slot {ref_size[0]} x {ref_size[1]} um")

    signals = {pin for pin, entry in ref_pins.items() if entry["use"] not in ("POWER", "GROUND")}
    supplies = set(ref_pins) - signals
    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    if missing:
        faults.append(f"{len(missing)} pins missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins beyond the slot's, first {extra[0]}")

    # Signal pins equal in direction and every shape
    moved = []
    for pin in sorted(signals & set(pins)):
        ours, theirs = pins[pin], ref_pins[pin]
        if ours["direction"] != theirs["direction"] or ours["shapes"] != theirs["shapes"]:
            moved.append(pin)
    if moved:
        shapes = sorted(pins[moved[0]]["shapes"])
        faults.append(f"{len(moved)} signal pins differ, first {moved[0]} at {shapes[:1]} "
                      f"against {sorted(ref_pins[moved[0]]['shapes'])[:1]}")

    # Supply straps on the top layer equal, shape for shape
    straps = 0
    for pin in sorted(supplies & set(pins)):
        ours = {shape for shape in pins[pin]["shapes"] if shape[0] == args.strap_layer}
        theirs = {shape for shape in ref_pins[pin]["shapes"] if shape[0] == args.strap_layer}
        straps += len(theirs)
        if not theirs or ours != theirs:
            faults.append(f"{pin} straps on {args.strap_layer}: {len(ours)} here, {len(theirs)} in the slot, "
                          f"{len(ours ^ theirs)} differ")

    summary = (f"{name} {size[0]} x {size[1]} um, {len(signals)} signal pins and "
               f"{straps} {args.strap_layer} straps of {len(supplies)} supplies")
    if faults:
        for fault in faults:
            print(f"check_dropin: {fault}")
        print(f"check_dropin: FAIL  {args.lef} against {args.reference}")
        sys.exit(1)
    print(f"check_dropin: PASS  {summary} equal to {args.reference}")


if __name__ == "__main__":
    main()

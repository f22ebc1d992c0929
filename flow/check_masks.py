#!/usr/bin/env python3
# ====================================================================
# check_masks.py    Masks that a metal-only ECO must keep
# ====================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defwires import Def, Lef, element_shapes, rules_of  # noqa: E402


def routing_shapes(design, lef, layers):
    """Every shape of the regular nets' wiring on the given layers, with
    the net that draws it."""
    rules = rules_of(design.text)
    shapes = Counter()
    owner = {}
    for name in design.net_order:
        for element in design.nets[name].elements(lef, rules):
            for shape in element_shapes(element, lef):
                if shape[0] in layers:
                    shapes[shape] += 1
                    owner.setdefault(shape, name)
    return shapes, owner


def pin_boxes(design, lef, layer):
    boxes = []
    for inst, (master, x, y, orient) in design.components.items():
        if x is None or master not in lef.macros:
            continue
        for pin in lef.macros[master][2]:
            boxes += [shape[1:] for shape in design.pin_shapes(lef, inst, pin) if shape[0] == layer]
    return boxes


def covered(box, boxes):
    """True if the union of boxes holds the whole box."""
    near = [other for other in boxes if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]]
    xs = sorted({box[0], box[2]} | {v for other in near for v in (other[0], other[2]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for other in near for v in (other[1], other[3]) if box[1] < v < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(other[0] <= x1 and x2 <= other[2] and other[1] <= y1 and y2 <= other[3] for other in near):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layers", required=True, help="layers whose mask must stay, such as M1,V4,M5")
    parser.add_argument("--pin-layer", default="M1",
                        help="layer on which a shape added or removed inside a cell pin leaves the mask as it was")
    args = parser.parse_args()

    lef = Lef(args.lef)
    start = Def(args.start)
    final = Def(args.final)
    layers = set(args.layers.split(","))
    failed = 0

    # Cells and special nets
    sections = {"components": ("\nCOMPONENTS ", "\nEND COMPONENTS"), "special nets": ("\nSPECIALNETS ", "\nEND SPECIALNETS")}
    for label, (begin, end) in sections.items():
        same = start.text[start.text.index(begin):start.text.index(end)] == \
            final.text[final.text.index(begin):final.text.index(end)]
        print(f"{'PASS' if same else 'FAIL'}  {label:<13} {'unchanged' if same else 'changed'}")
        failed += not same

    # Wiring of the regular nets, layer by layer
    before, before_owner = routing_shapes(start, lef, layers)
    after, after_owner = routing_shapes(final, lef, layers)
    added = after - before
    removed = before - after
    pins = pin_boxes(final, lef, args.pin_layer) if args.pin_layer in layers else []
    for layer in sorted(layers, key=lambda name: (name[1:], name[0])):
        changes = [("added", shape, after_owner[shape]) for shape in added if shape[0] == layer] + \
                  [("removed", shape, before_owner[shape]) for shape in removed if shape[0] == layer]
        if layer == args.pin_layer:
            outside = [change for change in changes if not covered(change[1][1:], pins)]
            ok = not outside
            text = (f"{len(changes)} shapes added or removed, each inside a cell pin, so the mask is unchanged"
                    if ok else f"{len(outside)} of {len(changes)} shapes added or removed reach outside the cell "
                    f"pins, first {outside[0][0]} {outside[0][1]} on {outside[0][2]}")
        else:
            ok = not changes
            text = "unchanged" if ok else f"{len(changes)} shapes added or removed, first {changes[0][0]} " \
                                          f"{changes[0][1]} on {changes[0][2]}"
        print(f"{'PASS' if ok else 'FAIL'}  {'layer ' + layer:<13} {text}")
        failed += not ok

    print(f"check_masks: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

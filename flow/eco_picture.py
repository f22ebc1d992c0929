#!/usr/bin/env python3
# ====================================================================
# eco_picture.py    Routed picture of a metal-only ECO's area
# ====================================================================

import argparse
import json
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defwires import Def, Lef, element_shapes, rules_of, unescape  # noqa: E402

# Layer numbers and their colours: fill, frame, line width
STYLES = {
    "cells":  (1, 0xf2f2f2, 0xc8c8c8, 1),
    "used":   (2, 0xf5a623, 0xb06f00, 2),
    "freed":  (3, 0xb39ddb, 0x5e35b1, 2),
    "moved":  (4, 0x9fd3f5, 0x1f6fa8, 2),
    "kept":   (5, 0xa0a0a0, 0xa0a0a0, 1),
    "M2":     (10, 0x2e7dd7, 0x2e7dd7, 1),
    "M3":     (11, 0x2ca02c, 0x2ca02c, 1),
    "M4":     (12, 0xd62728, 0xd62728, 1),
    "V":      (13, 0x000000, 0x000000, 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--plan", required=True, help="the stage's plan, with its spares, freed cells and nets")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=2.0, help="um around the changed cells")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    start = Def(args.start_def)
    final = Def(args.final_def)
    plan = json.loads(Path(args.plan).read_text())
    rules = rules_of(final.text)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for name, (number, *_rest) in STYLES.items()}

    used = {entry["name"] for entry in plan["used"]}
    freed = {entry["name"] for entry in plan["freed"]}
    moved = {inst for inst, pin, old, new in plan["connect"]
             if old and inst not in used and inst not in freed}
    touched = {unescape(inst) for inst in used | freed | moved}

    # Area around the changed cells
    boxes = []
    for inst in touched:
        master, x, y, orient = final.components[inst]
        width, height, _ = lef.macros[master]
        boxes.append((x, y, x + width, y + height))
    margin = round(args.margin * 1000)
    area = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
            max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

    def inside(x1, y1, x2, y2):
        return x1 < area[2] and area[0] < x2 and y1 < area[3] and area[1] < y2

    # Cells, the changed ones filled
    for inst, (master, x, y, orient) in final.components.items():
        if x is None or master not in lef.macros:
            continue
        width, height, _ = lef.macros[master]
        if not inside(x, y, x + width, y + height):
            continue
        kind = "used" if inst in used else "freed" if inst in freed else "moved" if inst in moved else "cells"
        top.shapes(layers[kind]).insert(kdb.Box(x, y, x + width, y + height))

    # Wires of the changed nets: old ones grey, new ones by layer
    for name in plan["nets"]["rerouted"]:
        old = set()
        if name in start.nets:
            old = {tuple(sorted(element_shapes(e, lef))) for e in start.nets[name].elements(lef, rules)}
        for element in final.nets[name].elements(lef, rules):
            shapes = element_shapes(element, lef)
            new = tuple(sorted(shapes)) not in old
            for layer, x1, y1, x2, y2 in shapes:
                if not inside(x1, y1, x2, y2):
                    continue
                if not new:
                    target = "kept"
                elif layer.startswith("V"):
                    target = "V"
                elif layer in ("M2", "M3", "M4"):
                    target = layer
                else:
                    continue
                top.shapes(layers[target]).insert(kdb.Box(x1, y1, x2, y2))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for name, (number, fill, frame, line) in STYLES.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = kdb.DBox(area[0] / 1000, area[1] / 1000, area[2] / 1000, area[3] / 1000)
    height = round(args.width * (area[3] - area[1]) / (area[2] - area[0]))
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, target, False)
    print(f"eco_picture: {args.output}, area {target} um")


if __name__ == "__main__":
    main()

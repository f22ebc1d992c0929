#!/usr/bin/env python3
# ====================================================================
# gds.py    Merges the routed DEF with the cell layouts
# ====================================================================

import argparse
import re
import sys

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def merge(args):
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options

    # LEF paths in the technology file count from the DEF's folder, and a
    # DEF read from elsewhere silently loses its vias, so they are given in full
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds: {args.def_file} gave no top cell")

    # The cells carry their LEF abstracts so far; their drawn layouts
    # replace them, and via cells are kept
    masters = lef_macros(args.lef)
    used = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters:
            used.add(cell.name)
            cell.clear()

    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                print(f"gds: {name} has no layout, as allowed")
            else:
                empty.append(name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"gds: wrote {args.output}, top cell {top.name}, {len(used)} cell masters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("-o", "--output", required=True)
    merge(parser.parse_args())


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ====================================================================
# cell_report.py    Cells and area of the netlist by unit
# ====================================================================

import argparse

from netlist_area import load_settings, summarize


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    settings = load_settings()
    table, macros, vt_count, _ = summarize(args.netlist, args.lib_dir, settings)
    order = list(settings["units"]) + ["top"]

    print(f"{'unit':<10} {'cells':>8} {'flops':>7} {'gates':>8} {'icg':>5} {'area um2':>10}")
    total = {"cells": 0, "flops": 0, "gates": 0, "clock_gates": 0, "area": 0.0}
    for unit in order:
        row = table.get(unit)
        if not row:
            continue
        print(f"{unit:<10} {row['cells']:>8} {row['flops']:>7} {row['gates']:>8} "
              f"{row['clock_gates']:>5} {row['area']:>10.1f}")
        for key in total:
            total[key] += row[key]
    print(f"{'total':<10} {total['cells']:>8} {total['flops']:>7} {total['gates']:>8} "
          f"{total['clock_gates']:>5} {total['area']:>10.1f}")

    macro_area = sum(area for _, _, area in macros)
    print(f"\nmacros     {len(macros):>8} {'':>7} {'':>8} {'':>5} {macro_area:>10.1f}")
    cells = sum(vt_count.values())
    shares = "  ".join(f"{vt} {count} ({100.0 * count / cells:.1f}%)" for vt, count in sorted(vt_count.items()))
    print(f"threshold  {shares}")


if __name__ == "__main__":
    main()

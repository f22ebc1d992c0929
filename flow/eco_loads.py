#!/usr/bin/env python3
# ====================================================================
# eco_loads.py    Table of the start nets that an ECO loads
# ====================================================================
"""Read the reports of eco_loads.tcl and write, for each signal that
gains a load, the slack of the layout to be patched beside what the same
signal cost in an earlier ECO of the same change.

Signals are matched by their root (the register or port behind the
driver's buffers), since generated net and buffer names differ between
layouts; endpoints are matched by name. The cost of an endpoint is its
slack on the earlier ECO's start layout less its slack on the earlier
ECO's patched layout. Endpoints that only the patched layout reaches are
the change's own and are counted apart. The estimate for each endpoint
of the new start is its slack there less the cost that the earlier ECO
saw at the same endpoint through the same signal.

Usage: eco_loads.py --start R --ref-start R --ref-final R [-o TABLE]
Exit status 1 on a report that can't be read.
"""

import argparse
import sys
from collections import defaultdict


def read_report(path):
    """Return {root: {"nets": [...], "ends": {endpoint: slack}}}."""
    roots = defaultdict(lambda: {"nets": [], "ends": {}})
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if line.startswith("net "):
                if len(fields) != 7 or fields[6] in ("missing", "undriven"):
                    raise ValueError(f"{path}:{number}: net without a driver or endpoints: {line.strip()}")
                current = roots[fields[4]]
                current["nets"].append(fields[1])
                continue
            if current is None or len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            slack = float(fields[1])
            ends = current["ends"]
            ends[fields[0]] = min(slack, ends.get(fields[0], slack))
    return roots


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="report on the layout to be patched")
    parser.add_argument("--ref-start", required=True, help="report on the earlier ECO's start layout")
    parser.add_argument("--ref-final", required=True, help="report on the earlier ECO's patched layout")
    parser.add_argument("--period", default="", help="clock of the new start, for the heading")
    parser.add_argument("--ref-name", default="ECO 1", help="name of the earlier ECO in the table")
    parser.add_argument("-o", "--output", help="table file (default: standard output)")
    args = parser.parse_args()

    try:
        start = read_report(args.start)
        ref_start = read_report(args.ref_start)
        ref_final = read_report(args.ref_final)
    except (OSError, ValueError) as error:
        print(f"eco_loads: FAIL  {error}", file=sys.stderr)
        return 1

    rows = []
    for root, data in start.items():
        ends = data["ends"]
        worst = min(ends.values()) if ends else None
        cost = None
        cost_end = "-"
        estimate = None
        new_ends = 0
        if root in ref_start and root in ref_final:
            before = ref_start[root]["ends"]
            after = ref_final[root]["ends"]
            new_ends = len(set(after) - set(before))
            for end, slack in before.items():
                if end in after:
                    taken = slack - after[end]
                    if cost is None or taken > cost:
                        cost, cost_end = taken, end
            for end, slack in ends.items():
                if end in before and end in after:
                    guess = slack - (before[end] - after[end])
                    estimate = guess if estimate is None else min(estimate, guess)
        rows.append((estimate if estimate is not None else (worst if worst is not None else 1e9),
                     root, len(data["nets"]), len(ends), worst, cost, cost_end, new_ends, estimate,
                     root in ref_start))

    rows.sort(key=lambda row: row[0])
    lines = [
        f"Start nets that the patch loads, setup at SS{(' at ' + args.period) if args.period else ''}, "
        "slack in ps, worst first",
        "root: register or port behind the net's buffers; nets: loaded nets of that root; ends: endpoints "
        f"reached; start: worst slack on the layout to be patched; cost: the largest loss of one "
        f"endpoint through the root from {args.ref_name}'s start layout to its patched one, and that endpoint; "
        f"new: endpoints only {args.ref_name}'s patched layout reaches; estimate: worst of each endpoint's start "
        f"slack less its cost in {args.ref_name}",
        f"{'root':<58} {'nets':>4} {'ends':>5} {'start':>7} {'cost':>10}  {'at endpoint':<56} "
        f"{'new':>4} {'estimate':>8}",
    ]
    unmatched = 0
    for _, root, nets, ends, worst, cost, cost_end, new_ends, estimate, matched in rows:
        if not matched:
            unmatched += 1
        lines.append(f"{root:<58} {nets:>4} {ends:>5} {fmt(worst):>7} {fmt(cost) if matched else 'unmatched':>10}  "
                     f"{cost_end:<56} {new_ends:>4} {fmt(estimate):>8}")
    worst_start = min((row[4] for row in rows if row[4] is not None), default=None)
    worst_estimate = min((row[8] for row in rows if row[8] is not None), default=None)
    lines.append(f"eco_loads: {len(rows)} roots, {sum(row[2] for row in rows)} nets, {unmatched} without a match "
                 f"in {args.ref_name}; worst start slack {fmt(worst_start)} ps, worst estimate {fmt(worst_estimate)} ps")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

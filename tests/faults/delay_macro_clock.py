#!/usr/bin/env python3
# ====================================================================
# delay_macro_clock.py    Lengthens the clock wire of one macro
# ====================================================================

import argparse
import os
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--macro", default="u_membank.u_res_0.u_macro")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--factor", type=float, default=50.0)
    args = parser.parse_args()

    path = Path(args.spef)
    text = path.read_text()

    # Name map index of the macro, then the net that reaches its clock pin
    escaped = re.escape(args.macro.replace(".", "\\."))
    index = re.search(rf"^\*(\d+) {escaped}$", text, re.M)
    if not index:
        sys.exit(f"delay_macro_clock: {args.macro} is not in the name map of {path}")
    pin = f"*{index.group(1)}:{args.pin}"
    net = None
    for found in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text, re.M | re.S):
        if re.search(rf"^\*I {re.escape(pin)} I ", found.group(3), re.M):
            net = found
            break
    if not net:
        sys.exit(f"delay_macro_clock: no net reaches {args.macro}/{args.pin}")

    # The leaf wire made longer: every capacitance and resistance scaled
    def scale(line):
        words = line.split()
        if len(words) in (3, 4) and words[0].isdigit():
            words[-1] = f"{float(words[-1]) * args.factor:.6g}"
            return " ".join(words)
        return line

    body = "\n".join(scale(line) for line in net.group(3).split("\n"))
    total = float(net.group(2)) * args.factor
    text = text[:net.start()] + f"*D_NET {net.group(1)} {total:.6g}\n{body}*END\n" + text[net.end():]

    # A new file in place of the old, so that a linked build is left alone
    temporary = path.with_name(path.name + ".fault")
    temporary.write_text(text)
    os.replace(temporary, path)
    print(f"net {net.group(1)} to {args.macro}/{args.pin}: wire {args.factor:g} times as long")


if __name__ == "__main__":
    main()

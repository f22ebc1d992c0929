#!/usr/bin/env python3
# ====================================================================
# shift_eco_via.py    Moves an ECO net's V1 via off its pin
# ====================================================================

# Deliberate layout fault for the mask check: the first VIA12 of the
# first net named PREFIX* is moved 36 nm in x, so that its M1 pad leaves
# the cell pin it landed on. The DEF is edited in place.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("--prefix", default="eco2_")
args = parser.parse_args()

text = Path(args.def_path).read_text()
start = text.index("\nNETS ")
net = re.compile(r"^    - (" + re.escape(args.prefix) + r"\S*) .*?;$", re.M | re.S)
found = net.search(text, start)
if not found:
    sys.exit(f"shift_eco_via: no net named {args.prefix}*")
via = re.compile(r"NEW M1 \( (-?\d+) (-?\d+) \) VIA12")
body = found.group(0)
hit = via.search(body)
if not hit:
    sys.exit(f"shift_eco_via: net {found.group(1)} has no VIA12")
moved = body[:hit.start()] + f"NEW M1 ( {int(hit.group(1)) + 36} {hit.group(2)} ) VIA12" + body[hit.end():]
Path(args.def_path).write_text(text[:found.start()] + moved + text[found.end():])
print(f"moved the VIA12 of {found.group(1)} at ({hit.group(1)} {hit.group(2)}) by 36 nm in x")

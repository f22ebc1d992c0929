#!/usr/bin/env python3
# ====================================================================
# move_lef_pin.py    Moves one signal pin of an abstract
# ====================================================================

# Deliberate test bug: shifts the first shape of rpt_valid by two M4
# tracks along the east edge, which the drop-in check must refuse.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pin = re.search(r"^\s*PIN rpt_valid\s*\n.*?^\s*END rpt_valid", text, re.S | re.M)
if not pin:
    sys.exit(f"move_lef_pin: no pin rpt_valid in {path}")
body = pin.group(0)
rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body)
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved = body.replace(rect.group(0), f"RECT  {x0:g} {y0 + 0.144:g} {x1:g} {y1 + 0.144:g}", 1)
path.write_text(text.replace(body, moved))
print(f"move_lef_pin: rpt_valid moved from y {y0:g} to {y0 + 0.144:g} um")

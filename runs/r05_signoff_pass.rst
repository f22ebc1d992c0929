.. ====================================================================
.. r05_signoff_pass.rst    Whole sign-off from a clean checkout
.. ====================================================================

=============================================
Run r05: whole sign-off from a clean checkout
=============================================

Commit ``d9c474e`` was cloned into an empty folder and built with
``make signoff SIGNOFF_FLAGS=--record``: synthesis, floorplan, scan,
placement, clock tree, routing, ECO, finishing and GDS, then the whole
sign-off and the project's own checks. It took 29 minutes. The sign-off
ended with ``SIGNOFF PASS melrose_pxe: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, and the record row was written
to ``runs/signoff.csv``. The own checks all passed:

::

   PASS  scan chains    8 chains, 1067 1067 1067 1068 1067 1067 1068 208 flops, 7679 scan flops each once
   insertion delay         310.6 ps   limit 350.0 ps   pass
   skew                     58.5 ps   limit  80.0 ps   pass
   Hold at the macro inputs, fast corner: worst 13.5 ps, 0 of 524 inputs failing
   scan shift: all 8 chains passed
   reset_check: pass

Against run r04, the clock tree stage now balances clock gate branches
and measures each macro pin against the registers that exchange data
with it, which took the own skew from 86.1 ps to 58.5 ps. The ECO stage
found two slew misses on weak hold buffers, and repaired them with 71
changed cells and 142 rerouted nets. The scan outputs have their port
buffers, and the crossings pass with the reset entries split.

==================================  ===============  ===============
Figure                              r04              r05
==================================  ===============  ===============
Sign-off verdict                    FAIL (3 checks)  PASS
Setup slack, func, SS               +27.3 ps         +63.6 ps
Hold slack, func, FF                +7.2 ps          +8.7 ps
Insertion delay (own check)         323.0 ps         310.6 ps
Skew (own check)                    86.1 ps          58.5 ps
Placed cells                        48,688           49,129
Static IR drop                      1.09%            1.09%
Power on the workload               64.2 mW          64.5 mW
==================================  ===============  ===============

The sign-off command then ran again on the same build, without
``--record`` and against the committed ``runs/signoff.csv``, and ended with
``SIGNOFF PASS melrose_pxe: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` in 25 minutes.

What was not checked or stays open: global routing ended with 3 tracks
over the adjusted capacity on 3 gcell edges, which detailed routing closed
with no violation; the DRC deck ran on 42 of the die's 210 windows; the
SRAM and report buffer views are typical-only, so their timing, power and
IR figures are estimates; and the hand-off views were built afterwards
from the same build with ``make handoff``.

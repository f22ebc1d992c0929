.. ====================================================================
.. r07_release.rst    Release run of release 1.0
.. ====================================================================

=====================================
Run r07: release run of release 1.0
=====================================

Commit ``06422da`` was cloned into an empty folder and built with ``make
signoff SIGNOFF_FLAGS=--release``: synthesis to GDS, the hand-off views,
the sign-off with its release bars, the own checks, the hand-off checks
and the risk-path report. ``signoff/pending`` held no row. It took 42
minutes, and the sign-off ended with

::

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 176 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run's figures with ``runs/signoff.csv`` of
run r06, and every figure was equal, since the release commit changed no
input of the layout. The own checks, both hand-off checks and the
risk-path report passed as in run r06 (insertion delay 310.8 ps, skew
58.4 ps, all eight chains shifted, every control output known, port
slacks within 4.31 ps of the sign-off's, view arcs at most 12.61 ps
pessimistic, ``PASSED: 0 errors``).

What stayed unchecked is listed in run r06's record and in the release
notes. No check was skipped or waived in this run.

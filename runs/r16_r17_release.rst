.. ====================================================================
.. r16_r17_release.rst    Release runs of release 1.1
.. ====================================================================

==========================================
Runs r16 and r17: release runs of 1.1
==========================================

The release commit ``019b6d9`` was cloned twice into empty folders beside
the locked files, and each clone was built with one configuration and the
release bars, side by side:

* run r16, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``, the
  1.2 GHz grade;
* run r17, ``make signoff SIGNOFF_FLAGS=--release``, release 1.0.

``tb/pending`` held no row. Each build ran synthesis to GDS, the hand-off
views, the sign-off with its release bars, the own checks, the hand-off
checks and the risk-path report, and the grade's the drop-in check too.
They took 56 and 57 minutes. The sign-off ended with

::

   r16  PASS  rebuilt      7 of 7 items passed, 6 s
   r16  PASS  faults       5 of 5 items passed, 39 s
   r16  PASS  record       16 of 16 items passed, 0 s
   r16  SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels

   r17  PASS  rebuilt      7 of 7 items passed, 9 s
   r17  PASS  faults       8 of 8 items passed, 147 s
   r17  PASS  record       16 of 16 items passed, 0 s
   r17  SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels

Each record check compared the run's figures with its configuration's
rows in ``runs/signoff.csv`` (run r15 for the grade, run r06 for release
1.0), and every figure was equal. The final DEF of run r16 is byte for
byte run r15's, and that of run r17 byte for byte release 1.0's layout of
runs r06 and r07, so no flow change of this release moved release 1.0's
layout. A plain ``make signoff`` of release 1.0 on commit ``7e2f07b``, with
every flow change of the release in it, had also passed (31 checks, the
record equal) before the release commit.

The own checks, both hand-off checks and the risk-path report passed in
both runs, and the drop-in check in run r16:

==============================  ==================  ==================
Check                           r17, release 1.0    r16, grade
==============================  ==================  ==================
Insertion delay, skew at SS     310.8, 58.4 ps      302.7, 62.8 ps
Scan shift                      8 chains pass       8 chains pass
Four-state reset check          pass                pass
Hand-off SDC, worst gap         4.31 ps (FF)        3.44 ps (TT)
Timing models, most pessimism   12.61 ps            11.83 ps
Risk paths                      0 errors            0 errors
Drop-in against release 1.0     -                   pass
==============================  ==================  ==================

What stayed unchecked is listed in the records of runs r06 and r15 and in
the release notes. No check was skipped or waived in these runs.

The test command of CI (``.ci/run``, which calls ``make ci``) now runs the
grade's lock, design and bench checks, its flow to placement, the
equivalence of its synthesized netlist, its floorplan checks and its
early sign-off run beside release 1.0's. On a clean clone of commit
``39a2463`` with ``CI=true`` and an empty ``HOME`` it passed in 7 minutes
7 seconds, against the 20-minute aim.


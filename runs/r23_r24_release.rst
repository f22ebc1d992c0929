.. ====================================================================
.. r23_r24_release.rst    Release runs of release 1.2 on its final commit
.. ====================================================================

===================================================
Runs r23 and r24: release runs of 1.2, final commit
===================================================

After runs r21 and r22 on commit ``de4a13d``, the ECO's sign-off
configuration gained the project fault ``guard_lost_after_rst_n``
(commit ``3c660f7``, verification plan, section 8.5), so the release
runs were made again on the release commit ``5bc5bad``. It was cloned
twice into empty folders beside the locked files, and each clone was
built with the release bars, side by side on 15 cores:

* run r23, ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, then the
  ECO on release 1.0's routed layout (r23e in the run table), 72 minutes;
* run r24, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``, the
  1.2 GHz grade, 39 minutes.

``tb/pending`` held no row, and each make call ended with exit 0. The
sign-offs ended with

::

   r23  PASS  rebuilt      7 of 7 items passed, 3 s
   r23  PASS  faults       8 of 8 items passed, 132 s
   r23  PASS  record       16 of 16 items passed, 0 s
   r23  SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels

   r23  PASS  rebuilt      7 of 7 items passed, 4 s
   r23  PASS  frozen       7 of 7 items passed, 210 s
   r23  PASS  goals        4 of 4 items passed, 0 s
   r23  PASS  faults       7 of 7 items passed, 111 s
   r23  PASS  record       16 of 16 items passed, 0 s
   r23  SIGNOFF PASS melrose_pxe_eco1: 32 passed; not applicable: antenna, levels

   r24  PASS  rebuilt      7 of 7 items passed, 3 s
   r24  PASS  faults       5 of 5 items passed, 52 s
   r24  PASS  record       16 of 16 items passed, 0 s
   r24  SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels

The ECO's faults check now holds seven faults, the new one among them.
Each record check was equal to its configuration's rows in
``runs/signoff.csv`` (runs r06, r20 and r15). Every figure of the three
reports equals that of runs r21 and r22 but the bench's simulation time,
and the final DEFs of the three layouts are byte for byte those of runs
r21 and r22.

The own checks, both hand-off checks, the risk-path report and the
drop-in checks passed with the figures of runs r21 and r22:

==============================  ==================  ==================  ==================
Check                           r23, release 1.0    r23, ECO            r24, grade
==============================  ==================  ==================  ==================
Insertion delay, skew at SS     310.8, 58.4 ps      312.6, 59.9 ps      302.7, 62.8 ps
Hold at the macro inputs, FF    12.3 ps             12.3 ps             9.1 ps
Scan shift                      8 chains pass       8 chains pass       8 chains pass
Four-state reset check          pass                pass                pass
Hand-off SDC, worst gap         4.31 ps (FF)        -4.09 ps (TT)       -3.44 ps (TT)
Timing models, most pessimism   12.61 ps            12.60 ps            11.83 ps
Risk paths                      0 errors            0 errors            0 errors
Drop-in against release 1.0     -                   pass                pass
==============================  ==================  ==================  ==================

What stayed unchecked is listed in the records of runs r06, r15 and r20
and in the release notes. No check was skipped or waived in these runs.

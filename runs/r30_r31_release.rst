.. ====================================================================
.. r30_r31_release.rst    Release runs of release 1.3
.. ====================================================================

======================================
Runs r30 and r31: release runs of 1.3
======================================

Commit ``649c335``, first made as release 1.3's release commit, was
cloned twice into empty
folders beside the locked files, and each clone was built with the
release bars, side by side on 15 cores:

* run r30, ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, then
  ECO 1 on release 1.0's routed layout (r30e in the run table), 79
  minutes;
* run r31, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``: the
  1.2 GHz grade, then its ECO on the grade's routed layout (r31e), 79
  minutes.

``tb/pending`` held no row, each make call ended with exit 0, and both
clones were left without a changed or new tracked file. The sign-offs
ended with

::

   r30   PASS  rebuilt      7 of 7 items passed, 4 s
   r30   PASS  faults       8 of 8 items passed, 144 s
   r30   PASS  record       16 of 16 items passed, 0 s
   r30   SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels

   r30e  PASS  rebuilt      7 of 7 items passed, 3 s
   r30e  PASS  frozen       7 of 7 items passed, 291 s
   r30e  PASS  goals        4 of 4 items passed, 0 s
   r30e  PASS  faults       7 of 7 items passed, 160 s
   r30e  PASS  record       16 of 16 items passed, 0 s
   r30e  SIGNOFF PASS melrose_pxe_eco1: 32 passed; not applicable: antenna, levels

   r31   PASS  rebuilt      7 of 7 items passed, 3 s
   r31   PASS  faults       5 of 5 items passed, 55 s
   r31   PASS  record       16 of 16 items passed, 0 s
   r31   SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels

   r31e  PASS  rebuilt      7 of 7 items passed, 3 s
   r31e  PASS  frozen       7 of 7 items passed, 274 s
   r31e  PASS  goals        4 of 4 items passed, 0 s
   r31e  PASS  faults       7 of 7 items passed, 163 s
   r31e  PASS  record       16 of 16 items passed, 0 s
   r31e  SIGNOFF PASS melrose_pxe_1200mhz_eco1: 32 passed; not applicable: antenna, levels

Each record check was equal to its configuration's rows in
``runs/signoff.csv`` (runs r06, r20, r15 and r29), and each rebuilt check
found the seven committed hand-off views of its configuration rebuilt
byte for byte. The final DEFs of the four layouts are byte for byte
those of the working builds: release 1.0's, the grade's and ECO 1's of
release 1.2, and the grade ECO's of run r27. So ECO 1, after the ECO
stage's start files moved and the grade's settings were added, rebuilt
unchanged, and ``make signoff GRADE=1200mhz`` went on from the grade to
its ECO in a clean checkout.

The own checks, both hand-off checks, the risk-path report and the
drop-in checks passed:

==============================  ==============  ==============  ==============  ==============
Check                           r30, rel. 1.0   r30e, ECO 1     r31, grade      r31e, grade ECO
==============================  ==============  ==============  ==============  ==============
Insertion delay, skew at SS     310.8, 58.4 ps  312.6, 59.9 ps  302.7, 62.8 ps  302.8, 62.8 ps
Hold at the macro inputs, FF    12.3 ps         12.3 ps         9.1 ps          9.1 ps
Scan shift                      8 chains pass   8 chains pass   8 chains pass   8 chains pass
Four-state reset check          pass            pass            pass            pass
Hand-off SDC, worst gap         4.31 ps (FF)    -4.09 ps (TT)   -3.44 ps (TT)   -3.41 ps (TT)
Timing models, most pessimism   12.61 ps        12.60 ps        11.83 ps        11.59 ps
Risk paths                      0 errors        0 errors        0 errors        0 errors
Drop-in against release 1.0     -               pass            pass            pass
==============================  ==============  ==============  ==============  ==============

What stayed unchecked is listed in the records of runs r06, r15, r20
and r25 to r29 and in the release notes. No check was skipped or waived
in these runs.

After these runs, ``make ci`` was found to print ``Nothing to be done for
'ci-grade-1200mhz'``: from commit ``fb63519`` on, the grade's CI part was
a phony target served by a pattern rule, which make does not search for
phony targets, so CI on commits ``61f98ea`` and ``b6da88e`` had passed
without the grade's function checks, flow to placement, equivalence and
early sign-off. Commit ``064d532`` makes the part a static pattern rule and
changes nothing else; the release runs were made again on it as runs r32
and r33.

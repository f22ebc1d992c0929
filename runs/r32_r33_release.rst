.. ====================================================================
.. r32_r33_release.rst    Release runs of release 1.3, release commit
.. ====================================================================

=======================================================
Runs r32 and r33: release runs of 1.3, release commit
=======================================================

After runs r30 and r31 on commit ``649c335``, the grade's CI part was
found skipped by ``make ci`` and mended in commit ``064d532``, which
changes nothing else (run record of runs r30 and r31). The release commit
``064d532`` was cloned twice into empty folders beside the locked files,
and each clone was built with the release bars, side by side on 15
cores:

* run r32, ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, then
  ECO 1 on release 1.0's routed layout (r32e in the run table), 60
  minutes;
* run r33, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``: the
  1.2 GHz grade, then its ECO on the grade's routed layout (r33e), 59
  minutes.

``tb/pending`` held no row, each make call ended with exit 0, and both
clones were left without a changed or new tracked file. The sign-offs
ended with

::

   r32   PASS  rebuilt      7 of 7 items passed, 2 s
   r32   PASS  faults       8 of 8 items passed, 85 s
   r32   PASS  record       16 of 16 items passed, 0 s
   r32   SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels

   r32e  PASS  rebuilt      7 of 7 items passed, 3 s
   r32e  PASS  frozen       7 of 7 items passed, 190 s
   r32e  PASS  goals        4 of 4 items passed, 0 s
   r32e  PASS  faults       7 of 7 items passed, 88 s
   r32e  PASS  record       16 of 16 items passed, 0 s
   r32e  SIGNOFF PASS melrose_pxe_eco1: 32 passed; not applicable: antenna, levels

   r33   PASS  rebuilt      7 of 7 items passed, 3 s
   r33   PASS  faults       5 of 5 items passed, 20 s
   r33   PASS  record       16 of 16 items passed, 0 s
   r33   SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels

   r33e  PASS  rebuilt      7 of 7 items passed, 2 s
   r33e  PASS  frozen       7 of 7 items passed, 177 s
   r33e  PASS  goals        4 of 4 items passed, 0 s
   r33e  PASS  faults       7 of 7 items passed, 85 s
   r33e  PASS  record       16 of 16 items passed, 0 s
   r33e  SIGNOFF PASS melrose_pxe_1200mhz_eco1: 32 passed; not applicable: antenna, levels

Each record check was equal to its configuration's rows in
``runs/signoff.csv`` (runs r06, r20, r15 and r29), and each rebuilt check
found the seven committed hand-off views of its configuration rebuilt
byte for byte. The final DEFs of the four layouts are byte for byte
those of runs r30 and r31 and of the working builds: release 1.0's, the
grade's and ECO 1's of release 1.2, and the grade ECO's of run r27. So ECO 1, after the ECO
stage's start files moved and the grade's settings were added, rebuilt
unchanged, and ``make signoff GRADE=1200mhz`` went on from the grade to
its ECO in a clean checkout.

The own checks, both hand-off checks, the risk-path report and the
drop-in checks passed:

==============================  ==============  ==============  ==============  ==============
Check                           r32, rel. 1.0   r32e, ECO 1     r33, grade      r33e, grade ECO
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

The figures of these checks equal those of runs r30 and r31. What stayed
unchecked is listed in the records of runs r06, r15, r20 and r25 to r29
and in the release notes. No check was skipped or waived
in these runs.

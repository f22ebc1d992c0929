.. ====================================================================
.. r47_r49_release.rst    Release runs of release 1.4
.. ====================================================================

======================================
Runs r47 to r49: release runs of 1.4
======================================

The release commit ``cc8d21c`` was cloned three times into empty folders
beside the locked files, so that each lock check compared the project with
them, and each clone was built with the release bars. Runs r47 and r48 ran
side by side, and run r49 joined them 19 minutes later, on 15 cores:

* run r47, ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, then
  ECO 1 on release 1.0's routed layout (r47e in the run table), 58
  minutes;
* run r48, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``: the
  1.2 GHz grade, then its ECO on the grade's routed layout (r48e), 57
  minutes;
* run r49, ``make signoff DERIVATIVE=3lane SIGNOFF_FLAGS=--release``: the
  three-lane derivative, 29 minutes.

``tb/pending`` held no row, no make call reported an error, and the three
clones were left without a changed or new tracked file. The sign-offs
ended with

::

   r47   PASS  faults       8 of 8 items passed, 78 s
   r47   PASS  record       16 of 16 items passed, 0 s
   r47   SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels
   r47e  PASS  frozen       7 of 7 items passed, 218 s
   r47e  SIGNOFF PASS melrose_pxe_eco1: 32 passed; not applicable: antenna, levels
   r48   PASS  faults       5 of 5 items passed, 15 s
   r48   PASS  record       16 of 16 items passed, 0 s
   r48   SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels
   r48e  PASS  frozen       7 of 7 items passed, 193 s
   r48e  PASS  faults       7 of 7 items passed, 90 s
   r48e  SIGNOFF PASS melrose_pxe_1200mhz_eco1: 32 passed; not applicable: antenna, levels
   r49   PASS  rebuilt      7 of 7 items passed, 2 s
   r49   PASS  faults       7 of 7 items passed, 103 s
   r49   PASS  record       16 of 16 items passed, 0 s
   r49   SIGNOFF PASS melrose_pxe_3lane: 31 passed; not applicable: frozen, antenna, levels

Each record check was equal to its configuration's rows in
``runs/signoff.csv`` (runs r06, r20, r15, r29 and r46), and each rebuilt
check passed. The committed hand-off views of all five configurations were
also compared with the clones' builds by ``cmp`` and are equal byte for
byte. The final DEFs of release 1.0, the grade and the derivative equal
those of the working builds byte for byte, the derivative's being run
r44's layout. The floorplan script's spare counting and report buffer
phase, and the view check's change to registers only, thus left the four
earlier configurations' layouts, records and views unchanged.

The own checks, both hand-off checks, the risk-path report and the drop-in
checks passed:

==============================  ============  ============  ============  ============  ============
Check                           r47, 1.0      r47e, ECO 1   r48, grade    r48e, grade   r49, 3 lanes
                                                                          ECO
==============================  ============  ============  ============  ============  ============
Insertion delay, skew at SS     310.8, 58.4   312.6, 59.9   302.7, 62.8   302.8, 62.8   306.2, 53.3
                                ps            ps            ps            ps            ps
Hold at the macro inputs, FF    12.3 ps       12.3 ps       9.1 ps        9.1 ps        19.1 ps
Scan shift                      8 chains      8 chains      8 chains      8 chains      8 chains,
                                pass          pass          pass          pass          spares out
Four-state reset check          pass          pass          pass          pass          pass
Timing models, most pessimism   12.61 ps      12.60 ps      11.83 ps      11.59 ps      14.42 ps
Risk paths                      0 errors      0 errors      0 errors      0 errors      0 errors
Drop-in against release 1.0     -             pass          pass          pass          -
==============================  ============  ============  ============  ============  ============

The figures of the four earlier configurations equal those of runs r32 and
r33. What stayed unchecked is listed in the records of runs r06, r15, r20,
r25 to r29, r38 to r44 and r45 and r46.

.. ====================================================================
.. r21_r22_release.rst    Release runs of release 1.2
.. ====================================================================

==========================================
Runs r21 and r22: release runs of 1.2
==========================================

Commit ``de4a13d``, first meant as release 1.2's release commit, was
cloned twice into empty folders beside the locked files, and each clone was built with the release bars, side by
side on 15 cores:

* run r21, ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, then the
  ECO on release 1.0's routed layout, 73 minutes;
* run r22, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``, the
  1.2 GHz grade, 42 minutes.

``tb/pending`` held no row, and each make call ended with exit 0. Each
build ran synthesis to GDS, the hand-off views, the sign-off with its
release bars, the own checks, both hand-off checks and the risk-path
report, and for the grade and the ECO the drop-in check. The sign-offs
ended with

::

   r21  PASS  rebuilt      7 of 7 items passed, 4 s
   r21  PASS  faults       8 of 8 items passed, 136 s
   r21  PASS  record       16 of 16 items passed, 0 s
   r21  SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels

   r21  PASS  rebuilt      7 of 7 items passed, 4 s
   r21  PASS  frozen       7 of 7 items passed, 203 s
   r21  PASS  goals        4 of 4 items passed, 0 s
   r21  PASS  faults       6 of 6 items passed, 54 s
   r21  PASS  record       16 of 16 items passed, 0 s
   r21  SIGNOFF PASS melrose_pxe_eco1: 32 passed; not applicable: antenna, levels

   r22  PASS  rebuilt      7 of 7 items passed, 3 s
   r22  PASS  faults       5 of 5 items passed, 30 s
   r22  PASS  record       16 of 16 items passed, 0 s
   r22  SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels

Each record check compared the run's figures with its configuration's
rows in ``runs/signoff.csv`` (run r06 for release 1.0, run r20 for the
ECO, run r15 for the grade). The report's figures of each configuration
were equal to those rows: release 1.0 +64.0 ps of setup at SS and +6.0 ps
of hold at FF, the ECO +64.0 ps and +3.2 ps with 621 cells added, 82
removed, none moved or resized and 1,423 nets routed again, and the grade
as run r15. Every rebuilt check found the committed hand-off views equal
to the built ones, the ECO's new hand-off SDCs among them (see below).
The final DEFs of release 1.0 and the ECO are byte for byte those of a
build of commit ``c8340ff`` in the working folder, made before the
release commit's change to the hand-off SDCs, so that change moved no
layout; the grade's equals a working-folder build of the same files.
No earlier run's DEF was kept on this machine, so the layouts were not
compared with run r06's file itself; the record checks and the rebuilt
views stand for that.

1. The ECO's hand-off SDCs
==========================

Run r20 had left one own check open: the ECO's hand-off SDC gave the APB
inputs 5.09 ps more setup slack at FF than the sign-off, against the
check's 5 ps. A probe on the working build read the clock arrivals of
all 224 ``pclk`` registers at the three corners. At FF they fall into two
groups, 101 registers from 58.2 to 62.4 ps and 123 from 67.0 to 69.2 ps
(midway between early and late), with the mean, 64.8 ps, in the gap. The
sign-off, one corner a session, took ``u_apb.config_req_before`` (lower
group) at SS and TT and ``u_apb.u_config_send.data[34]`` (upper group) at
FF; the hand-off SDC took ``u_apb.config_req_before`` for every corner,
whose late arrival at FF is 66.91 ps against 72.00 ps for the sign-off's
pick. That 5.09 ps is the whole gap.

The release commit adds a rule for the choice, ``HANDOFF_REFERENCE =
signoff``, which the ECO's settings select: sessions of one corner each
find the register that the sign-off's helper takes at that corner (they
found the same registers as the sign-off's effective SDCs at all three
corners, for both clocks), and the hand-off SDC names the register
nearest to those, early and late, at every corner. For ``pclk`` that is
``u_apb.u_status_receive.data[25]``, at most 4.1 ps from the sign-off's
picks; for ``clk`` ``u_engine.u_pathfile.g_path[0].gain_word[29]``, at most
0.8 ps. Release 1.0 and the grade keep the rule of the mean, and their
views rebuilt byte for byte. The hand-off SDC check in run r21:

::

   Port slacks of the hand-off SDCs, tolerance 5.0 ps
   mode     corner against    rows worst gap ps  setup ps  hold ps  verdict
   func     SS     sign-off    872        -3.04     112.5     35.2  pass
   func     TT     sign-off    869        -4.09     210.5     19.0  pass
   func     FF     sign-off    857         0.61     259.0      8.4  pass
   ...
   capture  FF     sign-off   1084        -0.61     710.2      8.4  pass
   check_handoff_sdc: pass

The largest gap is now on the pessimistic side (TT), and the timing
models did not change.

2. Own checks
=============

The own checks, both hand-off checks and the risk-path report passed in
both runs, and the drop-in check for the grade and the ECO:

==============================  ==================  ==================  ==================
Check                           r21, release 1.0    r21, ECO            r22, grade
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

The ECO's sign-off configuration then gained one project fault, and the
release runs r23 and r24 repeated these runs on the release commit
``5bc5bad``.

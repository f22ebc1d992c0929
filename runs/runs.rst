.. ====================================================================
.. runs.rst    Table of the layout runs of melrose_pxe
.. ====================================================================

=====================
Melrose-PXE run table
=====================

Each run that decided something has a record in this folder, and
``signoff.csv`` holds the main figures of the signed-off run of each
configuration, written by the sign-off command's ``--record``. Runs r01
to r07 built release 1.0 (``melrose_pxe``, 941 ps), and runs r08 on
the 1.2 GHz grade (``melrose_pxe_1200mhz``, 833 ps), whose slack is
read at 833 ps. Run r08 timed release 1.0's layout at 833 ps, and run r17
is release 1.0's release run of release 1.1. Runs r18 to r20 built and
signed off ECO 1 (``melrose_pxe_eco1``, 941 ps) on release 1.0's routed
layout. Runs r21 (release 1.0, and its ECO as r21e) and r22 (the grade)
are release runs of commit ``de4a13d``, and runs r23 and r24 those of
release 1.2's release commit, with one project fault more. Runs r25 to r29 built and
signed off the grade's ECO (``melrose_pxe_1200mhz_eco1``, 833 ps) on the
grade's routed layout: run r25 timed the start nets that its patch loads,
and the WNS and hold of runs r26 and r27 are the ECO stage's after its
repair. Runs r30 (release 1.0, then ECO 1 as r30e) and r31 (the grade,
then its ECO as r31e) are release runs of commit ``649c335``, and runs
r32 and r33 those of release 1.3's release commit ``064d532``, which
mends the CI target. Runs r34 to r36 ran only the power check of release
1.0, the grade and ECO 1 on their recorded layouts, to split each power
figure into standard cells, the macros' own views and the macro power that
the limits add, and run r29's report gives the grade ECO's split (run
record of runs r34 to r36). Runs r38 to r45 built the three-lane
derivative (``melrose_pxe_3lane``, 941 ps) from its own synthesis: runs
r38 to r43 were made from the working tree on the commit listed, with the
settings that their record names, and their WNS is the clock tree
stage's (placement's for runs r41 to r43, whose tree was not read). Run
r44's WNS and hold are the ECO stage's after its repair, and run r45 is
its first whole sign-off, which failed only the record. Run r46 repeated
it with ``--record`` (run record of runs r45 and r46). Runs r47 (release
1.0, then ECO 1 as r47e), r48 (the grade, then its ECO as r48e) and r49
(the derivative) are the release runs of release 1.4's release commit
``cc8d21c``. Runs r50 to r52 built and signed off ECO 2
(``melrose_pxe_3lane_eco2``, 941 ps), metal-only on the derivative's
routed layout: run r50 was its first layout from the working tree, run
r51 its first sign-off, whose view check failed, and run r52 its record
run (run record of runs r50 to r52). ECO 2 has no repair stage, so the
WNS and hold of runs r50 to r52 are finishing's. Runs r53 (release 1.0,
then ECO 1 as r53e), r54 (the grade, then its ECO as r54e) and r55 (the
derivative, then ECO 2 as r55e) are the release runs of release 1.5's
release commit ``61fe5dd``. Run r56 ran only the power check of ECO 1,
rebuilt on a replaced machine, to split its power by unit and register
group before the low-power build (run record of run r56). Runs r57 to
r59 are the low-power build's (``melrose_pxe_lp``, 941 ps): run r57 the
power check alone on its first layout, run r58 its first whole sign-off,
whose rebuilt and record checks and view check failed, and run r59 its
record run (run record of runs r57 to r59). Runs r60 (release 1.0, then
ECO 1 as r60e), r61 (the grade, then its ECO as r61e), r62 (the
derivative, then ECO 2 as r62e) and r63 (the low-power build) are the
release runs of release 1.6 (release notes, section 10): the sign-off
runs marked killed were ended when the machine ran out of memory (or, for
r62e, by a watchdog that kept memory free), after their rebuilt checks had
passed, and run r63b reran run r63's sign-off in its checkout. Runs r64
(release 1.0, then ECO 1 as r64e), r65 (the grade, then its ECO as
r65e), r66 (the derivative, then ECO 2 as r66e) and r67 (the low-power
build) are release runs of commit ``dd46862``, two whole sign-offs at a
time, and run r68 recorded the low-power build's released layout from a
clean checkout of the same commit. Runs r69 to r72, in the same order,
are the release runs of release 1.6's release commit ``26fa72a`` (run
record of runs r64 to r72). The WNS and hold of run r18 are the flow's own timer after the
repair stage, and no ECO run has a global route of its own, so overflow
does not apply. Slack is at
the SS corner for ``clk`` in mode ``func``, with the SDC's derates and
uncertainty, and hold is the worst of every mode at FF. Overflow counts
the gcell edges over capacity at the end of global routing. A dash means
that the stage did not produce the figure. Run r06a was the working build
of the read mux placement, whose whole sign-off failed only the capture
crossing and the record; run r06 rebuilt it from a clean checkout.

====  =======  ==============  ======  ======  =======  ========  ========  ============  ======
Run   Commit   Stage reached   WNS ps  TNS ps  Hold ps  Overflow  DRC       Area um2      Cells
====  =======  ==============  ======  ======  =======  ========  ========  ============  ======
r01a  3f5f38d  placement, L=3  +88.3   0       -        -         -         5,465 synth   39,429
r01b  3f5f38d  placement, L=4  +35.7   0       -        -         -         6,075 synth   44,073
r02   bb4e0c6  placement       +38.0   0       -        -         -         6,928 placed  44,277
r03   ddafaeb  detailed route  +35.0   0       +7.9     0         816 (V6)  7,205 cells   48,391
r04   29c0e15  sign-off        +27.3   0       +7.2     0         0         7,220 cells   48,688
r05   d9c474e  sign-off PASS   +63.6   0       +8.7     7 edges   0         7,245 cells   49,129
r06a  a6260bf  sign-off FAIL   +64.0   0       +6.0     0         0         7,242 cells   48,424
r06   742f491  sign-off PASS   +64.0   0       +6.0     0         0         7,242 cells   48,424
r07   06422da  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r08   06422da  r06 at 833 ps   -51.8   -5,475  +4.0     -         -         -             -
r09   4243244  placement       +32.4   0       -        -         -         7,010 placed  45,082
r10   4243244  global route    +13.9   0       +8.9     2 edges   -         6,944 placed  44,486
r11   b6d81ea  sign-off FAIL   +22.7   0       +6.7     0         0         7,369 cells   50,159
r12   794f66c  global route    +17.0   0       +7.1     1 edge    -         -             -
r13   7415484  global route    +28.6   0       +8.6     2 edges   -         -             44,526
r14   e9c413c  routed          +18.6   0       +4.1     0         0         -             49,270
r15   24f7a90  sign-off PASS   +27.1   0       +6.4     0         0         7,312 cells   49,270
r16   019b6d9  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r17   019b6d9  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r18a  tree     ECO repaired    -62.5   -       +4.0     -         -         -             -
r18b  tree     ECO repaired    +3.4    0       +4.5     -         -         -             -
r18c  tree     ECO repaired    -2.2    -       +4.2     -         -         -             -
r18d  tree     ECO repaired    +10.2   0       +4.5     -         -         -             -
r18e  98fa099  ECO repaired    +10.2   0       +4.5     -         -         -             -
r18f  d171dd6  ECO finished    +56.2   0       +3.8     -         0         -             48,954
r19   d171dd6  sign-off FAIL   +64.0   0       +3.3     -         0         7,307 cells   48,963
r20   5c2a838  sign-off FAIL   +64.0   0       +3.2     -         0         7,308 cells   48,963
r21   de4a13d  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r21e  de4a13d  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r22   de4a13d  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r23   5bc5bad  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r23e  5bc5bad  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r24   5bc5bad  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r25   f8dc776  loaded nets     -       -       -        -         -         -             -
r26   f66d8f1  ECO finished    +9.2    0       +3.0     -         0         -             49,932
r27   880cdc1  ECO finished    +12.5   0       +3.8     -         0         -             49,934
r28   61f98ea  sign-off FAIL   +25.7   0       +2.8     -         0         7,387 cells   49,934
r29   77347e2  sign-off PASS   +25.7   0       +2.8     -         0         7,387 cells   49,934
r30   649c335  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r30e  649c335  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r31   649c335  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r31e  649c335  release PASS    +25.7   0       +2.8     -         0         7,387 cells   49,934
r32   064d532  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r32e  064d532  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r33   064d532  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r33e  064d532  release PASS    +25.7   0       +2.8     -         0         7,387 cells   49,934
r34   8ed2e8d  power only      -       -       -        -         -         -             -
r35   8ed2e8d  power only      -       -       -        -         -         -             -
r36   8ed2e8d  power only      -       -       -        -         -         -             -
r38   8ed2e8d  global route    +45.8   0       +10.0    7         -         5,518 synth   39,080
r39   8ed2e8d  global route    +31.8   0       +3.9     9         -         5,518 synth   39,111
r40   8ed2e8d  global route    +30.7   0       +1.7     3         -         5,518 synth   39,066
r41   8ed2e8d  global route    +37.0   0       -        10        -         5,518 synth   39,165
r42   8ed2e8d  detailed route  +37.4   0       -        0         320 (M4)  5,518 synth   39,064
r43   6ce2a9e  global route    +41.6   0       -        2         -         5,518 synth   38,934
r44   47b3773  layout done     +26.4   0       +8.6     0         0         6,784 cells   44,991
r45   3d14e1b  sign-off FAIL   +34.4   0       +7.1     0         0         6,784 cells   44,991
r46   b6862b8  sign-off PASS   +34.4   0       +7.1     0         0         6,784 cells   44,991
r47   cc8d21c  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r47e  cc8d21c  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r48   cc8d21c  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r48e  cc8d21c  release PASS    +25.7   0       +2.8     -         0         7,387 cells   49,934
r49   cc8d21c  release PASS    +34.4   0       +7.1     0         0         6,784 cells   44,991
r50   39e928c  ECO finished    -       0       -        -         0         6,784 cells   44,991
r51   7fd9353  sign-off PASS   +34.5   0       +7.1     -         0         6,784 cells   44,991
r52   4038023  sign-off PASS   +34.5   0       +7.1     -         0         6,784 cells   44,991
r53   61fe5dd  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r53e  61fe5dd  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r54   61fe5dd  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r54e  61fe5dd  release PASS    +25.7   0       +2.8     -         0         7,387 cells   49,934
r55   61fe5dd  release PASS    +34.4   0       +7.1     0         0         6,784 cells   44,991
r55e  61fe5dd  release PASS    +34.5   0       +7.1     -         0         6,784 cells   44,991
r56   81666c8  power only      -       -       -        -         -         -             -
r57   65142e3  power only      -       -       -        -         -         -             -
r58   6f6967b  sign-off FAIL   +45.7   0       +8.6     0         0         7,275 cells   49,265
r59   e3a5c10  sign-off PASS   +45.2   0       +8.5     0         0         7,275 cells   49,257
r60   e3a5c10  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r60e  e3a5c10  killed          -       -       -        -         -         -             48,963
r61   e3a5c10  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r61e  e3a5c10  killed          -       -       -        -         -         -             49,934
r62   e3a5c10  release PASS    +34.4   0       +7.1     0         0         6,784 cells   44,991
r62e  e3a5c10  killed          -       -       -        -         -         -             44,991
r63   2b0a156  killed          -       -       -        -         -         -             49,436
r63b  2b0a156  release PASS    +42.2   0       +8.3     0         0         7,285 cells   49,436
r64   dd46862  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r64e  dd46862  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r65   dd46862  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r65e  dd46862  release PASS    +25.7   0       +2.8     -         0         7,387 cells   49,934
r66   dd46862  release PASS    +34.4   0       +7.1     0         0         6,784 cells   44,991
r66e  dd46862  release PASS    +34.5   0       +7.1     -         0         6,784 cells   44,991
r67   dd46862  release PASS    +42.2   0       +8.3     0         0         7,285 cells   49,436
r68   dd46862  sign-off PASS   +42.2   0       +8.3     0         0         7,285 cells   49,436
r69   26fa72a  release PASS    +64.0   0       +6.0     0         0         7,242 cells   48,424
r69e  26fa72a  release PASS    +64.0   0       +3.2     -         0         7,308 cells   48,963
r70   26fa72a  release PASS    +27.1   0       +6.4     0         0         7,312 cells   49,270
r70e  26fa72a  release PASS    +25.7   0       +2.8     -         0         7,387 cells   49,934
r71   26fa72a  release PASS    +34.4   0       +7.1     0         0         6,784 cells   44,991
r71e  26fa72a  release PASS    +34.5   0       +7.1     -         0         6,784 cells   44,991
r72   26fa72a  release PASS    +42.2   0       +8.3     0         0         7,285 cells   49,436
====  =======  ==============  ======  ======  =======  ========  ========  ============  ======

.. ====================================================================
.. r64_r72_release.rst    Release runs of release 1.6 and the record
..                        run of the low-power build's released layout
.. ====================================================================

==================================================
Runs r64 to r72: release runs of 1.6, record r68
==================================================

Each run below was built in a clean clone of the named commit, beside the
locked files, so that each lock check compared the project with them,
with nothing pending in ``tb/pending``. At most two whole sign-offs ran
at a time on the machine's 15 cores and 47 GB; a log of free memory was
kept every 15 to 60 seconds.

Runs r64 to r68, commit ``dd46862``
===================================

Commit ``dd46862`` holds the documents and the capture SDC comment of
this release, with run r59's record rows for the low-power build. The
four release commands ran in two pairs, and run r68 beside the second:

==========================================  ======  ========================================  =======
Command                                     Run     Verdict                                   Minutes
==========================================  ======  ========================================  =======
``make signoff SIGNOFF_FLAGS=--release``    r64     release 1.0: PASS, 31 checks              58
                                            r64e    ECO 1: PASS, 32 checks
``make signoff GRADE=1200mhz``              r65     grade: PASS, 31 checks                    57
``SIGNOFF_FLAGS=--release``                 r65e    grade's ECO: PASS, 32 checks
``make signoff DERIVATIVE=3lane``           r66     derivative: PASS, 31 checks               51
``SIGNOFF_FLAGS=--release``                 r66e    ECO 2: PASS, 32 checks
``make signoff POWER=lp``                   r67     low-power build: PASS, 31 checks          30
``SIGNOFF_FLAGS=--release``
``make signoff POWER=lp``                   r68     low-power build: PASS, 30 checks, record  24
``SIGNOFF_FLAGS=--record``                          written
==========================================  ======  ========================================  =======

The first pair (r64 and r65) used at most 44.5 GB, with 3.8 GB free,
while both sign-offs ran their simulations at once; the later pairs
stayed below that. Every make call ended with 0, and the clones were left
without a changed tracked file but for the record rows that run r68
wrote and the low-power build's picture, made from its layout afterwards
by ``make POWER=lp doc/layout_lp.png``.

The record checks of runs r64 to r66 and their ECOs (16 items each) were
equal to the rows of runs r06, r20, r15, r29, r46 and r52. That of run
r67 (17 items) passed within tolerance of run r59's rows, which were
measured on the layout before the output port buffers were moved:

==========================  ================  ================
Figure                      Run r59's row     Run r67
==========================  ================  ================
``setup_slack_ns``          0.045247          0.042202
``hold_slack_ns``           0.008485          0.008268
``power_mw``                40.937            40.826
``standard_cell_power_mw``  12.5821           12.4715
``cell_area_um2``           7274.52           7285.35
``wire_length_um``          355858            353176
==========================  ================  ================

Run r68 then wrote the low-power build's rows from the released layout.
Its final DEF equals run r67's byte for byte, and its figures equal run
r67's. Its rows were committed as ``26fa72a``, the release commit, which
differs from ``dd46862`` only in those rows.

In all seven configurations' builds the committed hand-off views equal
the clones' views byte for byte (``cmp``), the capture SDCs with this
release's comment among them. Every own check passed. The own clock
check and the view check gave:

==========================  ===============  =======  =====================================================
Configuration               Insertion delay  Skew     Largest gap of the timing models at SS
==========================  ===============  =======  =====================================================
release 1.0 (r64)           310.8 ps         58.4 ps  +12.61 ps, ``rpt_ready`` hold, fall
ECO 1 (r64e)                312.6 ps         59.9 ps  +12.60 ps, ``rpt_ready`` hold, fall
1.2 GHz grade (r65)         302.7 ps         62.8 ps  +11.83 ps, ``rpt_ready`` hold, rise
grade's ECO (r65e)          302.8 ps         62.8 ps  -14.29 ps, ``apb_prdata[1]`` earliest clock-to-output
derivative (r66)            306.2 ps         53.3 ps  -15.37 ps, the same arc, waived up to 15.5 ps
ECO 2 (r66e)                306.2 ps         53.3 ps  -15.40 ps, the same arc, waived up to 15.5 ps
low-power build (r67, r68)  301.3 ps         50.8 ps  +10.37 ps, ``apb_prdata[1]`` earliest clock-to-output
==========================  ===============  =======  =====================================================

The risk-path reports had 0 errors, the drop-in checks of the grade, its
ECO, ECO 1 and the low-power build passed against
``handoff/melrose_pxe.lef`` and ECO 2's against the derivative's LEF,
the low-power build's clock-gate check passed on its 8 macro clock pins,
and ECO 2's mask check passed.

Runs r69 to r72, release commit ``26fa72a``
===========================================

The four release commands ran on clean clones of ``26fa72a``, two at a
time, with at most 45.0 GB in use (3.3 GB free):

==========================================  ======  ====================================  =======
Command                                     Run     Verdict                               Minutes
==========================================  ======  ====================================  =======
``make signoff SIGNOFF_FLAGS=--release``    r69     release 1.0: PASS, 31 checks          53
                                            r69e    ECO 1: PASS, 32 checks
``make signoff GRADE=1200mhz``              r70     grade: PASS, 31 checks                53
``SIGNOFF_FLAGS=--release``                 r70e    grade's ECO: PASS, 32 checks
``make signoff DERIVATIVE=3lane``           r71     derivative: PASS, 31 checks           45
``SIGNOFF_FLAGS=--release``                 r71e    ECO 2: PASS, 32 checks
``make signoff POWER=lp``                   r72     low-power build: PASS, 31 checks      27
``SIGNOFF_FLAGS=--release``
==========================================  ======  ====================================  =======

Every make call ended with 0 and every clone was left without a changed
tracked file. Each record check was equal to its rows (runs r06, r20,
r15, r29, r46, r52 and r68; the printed values differ only in the last
rounded digit), every rebuilt check passed, the committed views of all
seven configurations equal the clones' builds byte for byte (``cmp``),
and every own check passed with the same figures as runs r64 to r68: the
seven view checks and risk-path reports (0 errors), the drop-in checks,
the clock-gate check and ECO 2's mask check.

CI, ``.ci/run`` on a clean clone of ``26fa72a`` with ``CI=true`` and an
empty home folder on the idle machine, passed all eight parts in 317 s.

.. ====================================================================
.. release.rst    Release notes of melrose_pxe
.. ====================================================================

===========================
Melrose-PXE release notes
===========================

1. Release 1.0
==============

Release 1.0 is the block ``melrose_pxe`` with ``LANES`` = 4, the RTL frozen
at commit ``9e52bfe``, and the layout of run r06. It is the first release
to SoC integration. The release commit is ``06422da``, built from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--release`` in run r07, with
nothing in ``signoff/pending``. The sign-off ended with ``SIGNOFF PASS
melrose_pxe: 31 passed; not applicable: frozen, antenna, levels``, its
record check equal to run r06, and every own check passed.

2. Contents
===========

The release holds the files below. The committed views are rebuilt by
``make handoff`` and held equal to each build by the sign-off's rebuilt
check, and the built views come from the same make target.

===================================  ======================================================
File                                 Content
===================================  ======================================================
``rtl/``, ``design.json``            SystemVerilog RTL and its file list
``constraints/``                     SDC of the modes func, shift and capture
``handoff/melrose_pxe.lef``          LEF abstract
``handoff/melrose_pxe_SS.lib``       timing model at SS, and likewise TT and FF, without
                                     on-chip variation
``handoff/melrose_pxe.func.sdc``     stand-alone SDC of mode func, and likewise shift and
                                     capture
GDS, netlist, SPEF                   built by ``make handoff`` in
                                     ``build/melrose_pxe/handoff/``
``doc/``                             specification, interface, integration notes,
                                     verification plan, design review
``runs/signoff.csv``                 sign-off record of run r06
===================================  ======================================================

3. Sign-off record
==================

Run r06 built commit ``742f491`` from a clean checkout with ``make
signoff``, and the sign-off ended with ``SIGNOFF PASS melrose_pxe: 30
passed; not applicable: frozen, antenna, levels, record``. Its main
figures are listed below.

=======================================  =========================
Figure                                   Run r06
=======================================  =========================
Setup slack, func, SS                    +64.0 ps at 941 ps
Hold slack, every mode, FF               +6.0 ps
Capture setup, SS                        +568.8 ps at 10 ns
Estimate of 816 subcarriers, 8 paths     236,314 cycles
Outline                                  149.094 um by 135.540 um
Placed cells                             48,424
Static IR drop                           1.09% (7.65 mV)
Power on the workload                    64.8 mW
Project faults caught                    8 of 8
=======================================  =========================

The locked testbench of twelve runs covers 98.8% of the frozen RTL's
lines and 98.6% of its branches, and catches 27 of 30 mutants and 19 of
the 20 control mutants. Release 1.0's layout was rebuilt with run r06's
record figures in every later release run (runs r17, r21, r23, r30 and
r32).

4. Known limitations
====================

The limitations below hold for this release.

* The kit has no layout or corner views for ``fakeram_256x64`` and
  ``fakeregfile_128x64``. Their views are typical-only, and their cells in
  the GDS are empty, so every timing, power and IR figure that touches
  them is an estimate. The sign-off adds an assumed 4 mW for each SRAM and
  2 mW for the report buffer to each macro's power from its own view, so
  the macros count 49.8 mW of the 64.8 mW, and the IR drop rests on that
  sum (split of run r34 in the integration notes, power section).
* The DRC deck ran on 42 of the die's 210 windows, as the sign-off command
  samples them.
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the
  cells' pins, and extracted no device.
* The RTL equivalence check compared the design with ``scan_en`` and
  ``test_mode`` at 0 only, left the scan outputs out, and rested 194 of
  23,775 compare points on 20,000 random cycles instead of a proof.
* The crossing from the reset synchronizers' outputs into synchronous
  resets is listed with its reason, and the sign-off does not verify it.
* Capture is timed with one clock pulsed in each capture cycle, so the
  tester must not capture both clocks together.
* The guarantee for ``rst_n`` pulses shorter than one ``pclk`` period
  rests on ``pclk`` at 8 ns or faster.
* The hand-off SDCs name a reference register of the netlist and give the
  sign-off's port slacks within 5 ps. The timing models carry no on-chip
  variation, so the SoC must apply its own derates, and their arcs are up
  to 12.6 ps pessimistic against flat timing.
* The flow's own timing reports of shift and capture leave out the
  registers behind clock gates whose test enable is held at 1. The
  sign-off times them, and every mode passed.
* Four mutants change nothing at the ports, design review item S2 has no
  fault that a bench run catches, and the R2 fault misses its bench bound
  by only 4 to 5 cycles (verification plan, sections 6 and 7).
* The 16 cycles of overhead a pass in the cycle budget are a plan figure.
  The RTL runs search passes back to back.

5. Release 1.1
==============

Release 1.1 adds the 1.2 GHz grade ``melrose_pxe_1200mhz``, the same block
with ``LANES`` = 4 and the RTL frozen at commit ``9e52bfe``, closed at
833 ps at SS for release 1.0's slot in the SoC. Release 1.0 is unchanged:
its RTL, constraints, layout and hand-off views are those of section 1,
and its build from this release gives its layout byte for byte. The
release commit is ``019b6d9``. Both configurations were built from a
clean checkout of it with ``make signoff SIGNOFF_FLAGS=--release``, with
``GRADE=1200mhz`` for the grade, and nothing in ``tb/pending``. Run r16
ended with ``SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable:
frozen, antenna, levels`` and run r17 with ``SIGNOFF PASS melrose_pxe: 31
passed; not applicable: frozen, antenna, levels``. Each record check was
equal to its configuration's record, every own check passed, and run
r17's layout was byte for byte release 1.0's.

The grade is synthesized at 833 ps within release 1.0's outline, and it
takes a grid of its own over the report buffer to meet its 1.09% drop
limit. The drop-in check holds its abstract to release 1.0's, and CI
runs its function checks, flow to placement, equivalence, floorplan
checks and early sign-off run.

5.1 Contents
------------

The release adds the files below to those of section 2.

=============================================  ======================================================
File                                           Content
=============================================  ======================================================
``constraints/melrose_pxe_1200mhz.func.sdc``   SDC of mode func at 833 ps; shift and capture are
                                               release 1.0's
``flow/grade_1200mhz.mk``                      the grade's settings by stage, each with its reason
``signoff/melrose_pxe_1200mhz.toml``           the grade's sign-off configuration, with its locked
                                               limits and the settings common to both grades
``designs/melrose_pxe_1200mhz.json``           the grade's design description, at 833 ps
``handoff/melrose_pxe_1200mhz/``               LEF abstract, timing models at SS, TT and FF, and
                                               stand-alone SDCs of func, shift and capture
GDS, netlist, SPEF                             built by ``make GRADE=1200mhz handoff`` in
                                               ``build/melrose_pxe_1200mhz/handoff/``
``runs/signoff.csv``                           sign-off record of runs r06 and r15
=============================================  ======================================================

The grade's abstract is byte for byte release 1.0's, and its timing
models and SDCs are its own. The integration notes, section 11, list what
differs and what is equal.

5.2 Sign-off record
-------------------

Run r15 built commit ``24f7a90`` from a clean checkout with ``make
signoff GRADE=1200mhz``, and the sign-off ended with ``SIGNOFF PASS
melrose_pxe_1200mhz: 30 passed; not applicable: frozen, antenna, levels,
record``. Its main figures are listed below.

=======================================  =========================
Figure                                   Run r15
=======================================  =========================
Setup slack, func, SS                    +27.1 ps at 833 ps
Hold slack, every mode, FF               +6.4 ps
Capture setup, SS                        +486.0 ps at 10 ns
Estimate of 816 subcarriers, 8 paths     236,314 cycles
Outline                                  149.094 um by 135.540 um
Placed cells                             49,270
Static IR drop                           0.75% (5.26 mV), limit 1.09%
Power on the workload                    73.2 mW, 1.05 mW leakage
Project faults caught                    5 of 5
=======================================  =========================

Every own check, both hand-off checks, the risk-path report and the
drop-in check passed in run r15.

5.3 Known limitations
---------------------

Every limitation of section 4 holds for the grade too, with the figures
below in place of release 1.0's.

* The assumed macro power is 4.52 mW for each ``fakeram_256x64`` and
  2.26 mW for the ``fakeregfile_128x64``, release 1.0's figures scaled by
  the clock, and still not characterized. The sign-off adds it to each
  macro's power from its own view, so the macros count 56.2 mW of the
  73.2 mW (run r35).
* The RTL equivalence check rested 196 of 23,775 compare points on
  20,000 random cycles instead of a proof.
* The grade's timing models are up to 11.8 ps pessimistic against flat
  timing, at the ``rpt_ready`` hold arc at SS.
* The grade keeps +27.1 ps of setup at SS, against +64.0 ps for release
  1.0, so the SoC's ``clk`` must meet the same 28 ps of uncertainty.

6. Release 1.2
==============

Release 1.2 adds ECO 1, ``melrose_pxe_eco1``: release 1.0 with the
earliest-path guard (register ``EARLY_GUARD`` at 0x018, ``ID``
0x50580002), made as a functional ECO on release 1.0's routed layout
(specification, section 16). Release 1.0 and the 1.2 GHz grade are
unchanged: their RTL, constraints, layouts and hand-off views are those
of sections 1 and 5, and a build from this release gives their record
figures and, byte for byte, their hand-off views. The grade keeps release 1.1's function and has no
guard. The release commit is ``5bc5bad``. It was built from clean
checkouts with ``make signoff SIGNOFF_FLAGS=--release`` (release 1.0,
then the ECO on its layout) in run r23, and with ``make signoff
GRADE=1200mhz SIGNOFF_FLAGS=--release`` in run r24, with nothing in
``tb/pending``. Runs r21 and r22 had passed the same way on commit
``de4a13d``, before the ECO's configuration gained the fault
``guard_lost_after_rst_n``.

6.1 Contents
------------

The release adds the files below to those of sections 2 and 5.1.

=============================================  ======================================================
File                                           Content
=============================================  ======================================================
``eco/``                                       the change as patches of the RTL, the model, the cases
                                               and the testbench, applied to a copy of the frozen tree
``flow/eco.mk``, ``flow/eco_eco1.mk``          the ECO's make stages and its settings
``flow/eco_patch.py``, ``flow/eco_patch.tcl``  the patch stage on release 1.0's routed database: cone
                                               copy, dead-cell sweep, placement, scan stitch, clock,
                                               incremental route
``flow/unit_slack.tcl``                        slack by unit before and after the patch
``tools/eco.mk``, ``tools/eco_points.py``      the sweep of the equivalence checker that finds the
                                               changed compare points
``signoff/melrose_pxe_eco1.toml``              the ECO's sign-off configuration, with the [frozen]
                                               table on release 1.0's final layout
``designs/melrose_pxe_eco1.json``              the ECO's design description, on the patched RTL
``tests/faults/``                              the ECO's project faults, among them
                                               ``guard_lost_after_rst_n.patch`` on the change
``handoff/melrose_pxe_eco1/``                  LEF abstract (release 1.0's byte for byte), timing
                                               models at SS, TT and FF, and stand-alone SDCs of func,
                                               shift and capture
GDS, netlist, SPEF                             built by ``make ECO=eco1 handoff`` in
                                               ``build/melrose_pxe_eco1/handoff/``
``runs/signoff.csv``                           sign-off record of runs r06, r15 and r20
=============================================  ======================================================

The integration notes, section 12, list what differs from release 1.0
and what is equal.

6.2 Sign-off record
-------------------

Run r20 was the ECO's whole sign-off on the layout of commit
``5c2a838``, whose figures are the ECO's record; it failed only a
project fault whose script did not read a locked cell, mended before
the release. Run r23's ECO part repeated the whole sign-off with the
release bars on the release commit and ended with ``SIGNOFF PASS
melrose_pxe_eco1: 32 passed; not applicable: antenna, levels``, with
seven faults and its record check equal to run r20. Release 1.0's part
ended with ``SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen,
antenna, levels`` and run r24 with ``SIGNOFF PASS melrose_pxe_1200mhz: 31
passed; not applicable: frozen, antenna, levels``, each record check
equal to its configuration's record. Every own check, both hand-off
checks, the risk-path report and the drop-in checks passed. Runs r21
and r23 rebuilt release 1.0's layout from clean checkouts with run r06's
record figures and, byte for byte, its hand-off views, so the ECO left
it unchanged. CI runs the ECO's function checks on the patched RTL, the
patched model's tests, synthesis with its equivalence proof and the
early sign-off run on its netlist. The ECO's main figures, equal in runs
r20, r21 and r23, are listed below.

=======================================  =========================
Figure                                   Runs r20, r21, r23
=======================================  =========================
Setup slack, func, SS                    +64.0 ps at 941 ps
Hold slack, every mode, FF               +3.2 ps
Shift and capture setup, SS              +471.3 ps at 10 ns
Estimate of 816 subcarriers, 8 paths     236,314 cycles
Cells added, removed (frozen)            621, 82
Start cells moved or resized             0, 0
Placed cells                             48,963
Static IR drop                           1.09% (7.65 mV)
Power on the workload                    64.8 mW, 1.04 mW leakage
=======================================  =========================

6.3 Known limitations
---------------------

Every limitation of section 4 holds for the ECO too, with these in
addition or in place of release 1.0's figures.

* The ECO's hold slack is +3.2 ps at FF, on the scan input of the new
  flop ``u_engine.u_seq.guard_floor[7]``, against +6.0 ps for release 1.0.
* The RTL equivalence check rested 195 of 23,958 compare points on
  20,000 random cycles instead of a proof.
* The ECO's hand-off SDCs count their port budgets from the register
  nearest, at every corner, to the one that the sign-off takes there,
  since the new ``pclk`` flops left the mean ``pclk`` arrival between two
  groups of leaves at FF. They give the sign-off's port slacks within
  4.1 ps, on the pessimistic side (run r21). Release 1.0's SDCs count
  from the register nearest the mean arrival and come within 4.3 ps.
* The four surviving mutants are release 1.0's; none lies in the change.
* The grade has no guard in this release; release 1.3 adds it as the
  grade's ECO (section 7).

7. Release 1.3
==============

Release 1.3 adds the grade's ECO, ``melrose_pxe_1200mhz_eco1``: the 1.2 GHz
grade with release 1.2's earliest-path guard (``EARLY_GUARD`` at 0x018,
``ID`` 0x50580002), made by ECO 1's scripted stage on the grade's routed
layout (specification, section 17). Release 1.0, the grade and ECO 1 are
unchanged: a build from this release gives their record figures and, byte
for byte, their hand-off views. All four configurations take the same
slot; both ECO configurations have the guard. The release commit is
``064d532``. It was built from clean checkouts with ``make signoff
SIGNOFF_FLAGS=--release`` (release 1.0, then ECO 1) in run r32, and with
``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release`` (the grade, then
its ECO) in run r33, with nothing in ``tb/pending``. Runs r30 and r31 had
passed the same way on commit ``649c335``. On commits ``61f98ea`` to
``b6da88e``, ``649c335`` among them, ``make ci`` skipped the grade's part
without a word. Commit ``064d532`` mends that and changes nothing else.
On a clean clone of it, with ``CI=true`` and an empty ``HOME``, ``.ci/run``
passed in 5 minutes on 15 cores with all five parts: the function
checks, flow to placement, equivalence and early sign-off run of release
1.0 and the grade, and for each ECO its lock, design and bench checks,
the patched model's tests, resynthesis with its equivalence proof
(EQUIVALENT) and the early sign-off run.

Before the first layout run of the grade's ECO, the 171 start nets that
the patch loads were timed on the grade's layout at 833 ps beside their
cost in ECO 1. The worst estimate was +11.5 ps, so ECO 1's RTL patch was
kept for the grade. The ECO stage takes its start files from the
configuration that it patches. ``ECO=eco1`` therefore still patches
release 1.0's layout and rebuilds ECO 1's layout and hand-off views
unchanged. The pictures are named by configuration to keep one build
from writing another's.

7.1 Contents
------------

The release adds the files below to those of sections 2, 5.1 and 6.1.

====================================================  ======================================================
File                                                  Content
====================================================  ======================================================
``flow/eco.mk``                                       the ECO's start files taken from the configuration
                                                      that it patches, and the loaded-net tables
``flow/eco_eco1.mk``                                  the grade's two settings of the patch stage: every
                                                      new load behind a buffer, and buffers of drivers
                                                      outside every region beside the driver
``flow/eco_loads.tcl``, ``flow/eco_loads.py``         slack through the start nets that the patch loads,
                                                      before the run and after it
``signoff/melrose_pxe_1200mhz_eco1.toml``             the grade ECO's sign-off configuration, with the
                                                      [frozen] table on the grade's final layout
``signoff/melrose_pxe_1200mhz_eco1.limits.toml``      its limits, a locked copy of the grade's
``designs/melrose_pxe_1200mhz_eco1.json``             its design description, on the patched RTL at 833 ps
``tests/faults/grade_guard_lost_after_rst_n.patch``   its RTL fault of the change
``handoff/melrose_pxe_1200mhz_eco1/``                 LEF abstract (release 1.0's byte for byte), timing
                                                      models at SS, TT and FF, and stand-alone SDCs of func,
                                                      shift and capture
GDS, netlist, SPEF                                    built by ``make GRADE=1200mhz ECO=eco1 handoff`` in
                                                      ``build/melrose_pxe_1200mhz_eco1/handoff/``
``runs/signoff.csv``                                  sign-off record of runs r06, r15, r20 and r29
====================================================  ======================================================

The integration notes, section 13, list the four configurations, which
have the guard and which ``ID`` each reads, and what differs and what is
equal.

7.2 Sign-off record
-------------------

Run r28 was the grade ECO's whole sign-off on commit ``61f98ea``; every
check passed but the record, which had no row yet, and run r29 repeated
it with ``--record`` on commit ``77347e2``, whose figures are the grade ECO's
record. Run r29 ended with ``SIGNOFF PASS melrose_pxe_1200mhz_eco1: 31
passed; not applicable: antenna, levels, record``, with seven faults
caught, and every own check, both hand-off checks, the risk-path report
and the drop-in check passed. In the release runs on the release commit,
run r33's ECO part ended with ``SIGNOFF PASS melrose_pxe_1200mhz_eco1: 32
passed; not applicable: antenna, levels``, its record check equal to run
r29, and release 1.0 (31 passed), ECO 1 (32 passed) and the grade (31
passed) passed with their record checks equal to runs r06, r20 and r15
(runs r32 and r33, as in runs r30 and r31). Every committed hand-off view
was rebuilt byte for byte, and every own check, both hand-off checks,
the risk-path report and the drop-in checks passed. Runs r32 and r33
ran side by side on 15 cores and took 60 and 59 minutes.
The grade ECO's main figures, equal in runs r28, r29, r31 and r33, are
listed below.

=======================================  =========================
Figure                                   Runs r28 to r33
=======================================  =========================
Setup slack, func, SS                    +25.7 ps at 833 ps
Hold slack, every mode, FF               +2.8 ps
Shift and capture setup, SS              +378.8 ps at 10 ns
Estimate of 816 subcarriers, 8 paths     236,314 cycles
Cells added, removed (frozen)            748, 84
Start cells moved or resized             0, 0
Placed cells                             49,934
Static IR drop                           0.76% (5.34 mV), limit 1.09%
Power on the workload                    73.3 mW, 1.05 mW leakage
=======================================  =========================

7.3 Known limitations
---------------------

Every limitation of sections 5.3 and 6.3 holds for the grade's ECO too,
with these in addition or in place of the grade's figures.

* The grade ECO's hold slack is +2.8 ps at FF, on the scan input of the
  new flop ``u_engine.u_seq.high_half[0]``, against +6.4 ps for the grade
  and +3.2 ps for ECO 1.
* Its setup slack at SS is +25.7 ps at 833 ps, 1.4 ps below the grade's;
  the guard's own compare keeps about +12 ps in the flow's timer.
* The patch stage of the grade's ECO differs from ECO 1's in two settings
  (every new load buffered, and buffers of drivers outside every region
  beside the driver). ECO 1 keeps its own rules and layout, so the two ECO
  layouts were not made by one rule set.
* The RTL equivalence check rested 197 of 23,958 compare points on 20,000
  random cycles instead of a proof.
* Its hand-off SDCs count their port budgets as ECO 1's do (section 6.3).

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
* The flow's own timing reports of shift leave out the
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

8. Release 1.4
==============

Release 1.4 adds the three-lane derivative ``melrose_pxe_3lane``: release
1.2's function, with the earliest-path guard (``EARLY_GUARD`` at 0x018),
built with ``LANES`` = 3 and ``ID`` 0x50580003 from its own synthesis,
in its own outline and with spare cells. Its reports are bit for bit
release 1.2's, since they do not depend on the number of lanes, and the
same cases pass. With three lanes the path file has five read and five
write ports instead of six and six, the peak unit takes three lane
results per issue, and each lane holds three reconstruction slots
instead of two. The derivative is a new slot, so it has neither a
drop-in check nor a [frozen] table. Release 1.0, the grade and both ECOs
keep their RTL, constraints, layouts and hand-off views, and the
floorplan's changes leave their places unchanged.

Release 1.4 is commit ``cc8d21c``. Its release runs from clean checkouts
with nothing pending ended in **SIGNOFF PASS** for all five
configurations, each record check equal and each committed view rebuilt
byte for byte (runs r47 to r49, section 8.2).

The five configurations, the make options that select each one and the
``ID`` that each reads are listed below.

==============================  =======  =============================  ==========  =====
Configuration                   Release  Make options                   ``ID``      Guard
==============================  =======  =============================  ==========  =====
``melrose_pxe``                 1.0      none                           0x50580001  no
``melrose_pxe_1200mhz``         1.1      ``GRADE=1200mhz``              0x50580001  no
``melrose_pxe_eco1``            1.2      ``ECO=eco1``                   0x50580002  yes
``melrose_pxe_1200mhz_eco1``    1.3      ``GRADE=1200mhz ECO=eco1``     0x50580002  yes
``melrose_pxe_3lane``           1.4      ``DERIVATIVE=3lane``           0x50580003  yes
==============================  =======  =============================  ==========  =====

8.1 Contents
------------

The release adds the files below to those of sections 2, 5.1, 6.1 and
7.1.

====================================================  ======================================================
File                                                  Content
====================================================  ======================================================
``derivative/rtl_3lane.patch``                        ``LANES`` = 3 at the top and ``ID`` 0x50580003, applied
                                                      after ECO 1's patches to a copy of the frozen tree in
                                                      ``build/melrose_pxe_3lane/src``
``derivative/tb_3lane.patch``                         the bench's expected reset ``ID``
``designs/melrose_pxe_3lane.json``                    the derivative's design description, on the patched
                                                      RTL at 941 ps
``flow/derivative.mk``, ``flow/derivative_3lane.mk``  the patched sources and the CI part, and the
                                                      derivative's settings by stage
``flow/spares.tcl``, ``flow/spares_3lane.toml``       the spare cell stage and the spare plan
``flow/floorplan.py``, ``flow/floorplan.toml``        a spare plan's cells counted in the outline and the
                                                      regions, and the report buffer on release 1.0's phase
``flow/check_layout.py``                              the spare checks of the placement check
``flow/check_clock.tcl``, ``flow/scan_shift.py``,     spare cells left out of the clock, scan shift and
``flow/reset_check.py``                               reset checks, with their count printed
``flow/check_views.tcl``                              each input's setup and hold timed at its registers
``signoff/melrose_pxe_3lane.toml``                    the derivative's sign-off configuration and its
``signoff/melrose_pxe_3lane.limits.toml``             limits
``tests/faults/untie_spare.py``                       the spare faults: a spare flop clocked from the tree,
                                                      or put into a chain
``tests/faults/d5_release12_id.patch``                the derivative's RTL fault, release 1.2's ``ID``
``tests/faults/cut_scan_link.py``                     the scan link fault, which now skips spare flops
``handoff/melrose_pxe_3lane/``                        LEF abstract, timing models at SS, TT and FF, and
                                                      stand-alone SDCs of func, shift and capture
GDS, netlist, SPEF                                    built by ``make DERIVATIVE=3lane handoff`` in
                                                      ``build/melrose_pxe_3lane/handoff/``
``doc/layout_3lane.png``,                             the derivative's routed layout and placement
``doc/placement_3lane.png``
``runs/signoff.csv``                                  sign-off record of runs r06, r15, r20, r29 and r46
====================================================  ======================================================

``make DERIVATIVE=3lane signoff`` builds the derivative in
``build/melrose_pxe_3lane`` and runs its whole sign-off, the own checks,
the hand-off checks and the risk-path report. CI runs its part
``ci-derivative-3lane``: the function checks on its RTL, the flow through
the spare stage, equivalence of its netlist, the placement and spare
checks on the layout with its spares, and the early sign-off run.

The derivative's floorplan differs from release 1.0's in the settings
below, which runs r38 to r44 chose against the global route's overflow
and the report buffer's drop (run record of runs r38 to r44, first
layouts of the derivative).

=======================================  ==============  ============================
Setting                                  Release 1.0     Derivative
=======================================  ==============  ============================
Channels between the columns             3 um            4.5 um
South band, least height                 8 um            10.8 um
Starting utilization                     54%             53.5%
Routability mode of placement            off             on
Grid of its own over the report buffer   none            M5 at 1.08 um, M6 at 2.7 um
Spare plan                               none            30 clusters
=======================================  ==============  ============================

The die is 146.124 um by 132.840 um (19,411 um2, goal 19,700 um2). Its
232 signal pins lie with the SRS inputs on the west edge, the reports on
the east edge, and APB, scan, clocks and resets on the south edge. The
report buffer takes the grade's grid of its own, since it draws the same
macro power as in release 1.0, whose grid dropped the whole 1.09% there.
The floorplan counts a spare plan's cells in the outline and in each
region, and it places the report buffer's west edge on a multiple of
0.432 um plus 0.108 um, release 1.0's phase to the M5 tracks (commit
``66a1297``). One quarter
of an M5 track off that phase, detailed routing left 320 violations at
the buffer's west pins (run r42).

The spare stage runs after the clock tree and scan stitching and before
global routing. It places 30 clusters of 16 cells, 480 cells and 90 scan
flops of 66.05 um2 in all (1.07% of the placed cells), legalizes them
alone and holds them firm and dont_touch. A cluster holds two each of
``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of
``AOI21x1``, ``OAI21x1`` and ``XOR2x1``, three ``SDFHx1`` and two
``TIELOx1``. One tie holds the gates' inputs low and the other the
flops' D, SE, SI and clock, and every output is left open. The clusters
are spread by region as listed below, half of them where every fix so
far has landed.

==========  ========  =====  =====  =======
Region      Clusters  Cells  Flops  Flavour
==========  ========  =====  =====  =======
seq         6         96     18     LVT
apb         3         48     9      RVT
input       4         64     12     LVT
peak        2         32     6      LVT
lanes       6         96     18     LVT
pathfile    4         64     12     LVT
solver      3         48     9      LVT
report      2         32     6      LVT
==========  ========  =====  =====  =======

Spare instances are named ``spare_<region>_<n>_<cell>_<i>``. The
placement check counts spares and spare flops in each region against the
plan, holds every spare input and flop clock to a tie net and every
output open, and fails on a chain through a spare. The clock, scan shift
and reset checks leave the spare instances out by query and print their
count (90 flops, 480 cells). The scan link fault had picked the first
scan flop of the netlist, a spare flop, and its cut went unseen; it now
skips spare flops (commit ``6ce2a9e``).

Two changes of this release touch every configuration's documents or
checks:

* The view check now times each input's setup and hold at its registers
  only (commit ``a486a18``). In run r45 it had taken the path from
  ``apb_psel`` to ``apb_pslverr``, through the APB read mux to an output
  port, as that input's hold, and failed at SS with the model at
  -89.84 ps against -85.30 ps of flat timing. The register path gives
  -90.49 ps, within the tolerance.
* The documents gave each macro's power as the assumed figure alone,
  26 mW a copy at 941 ps, where the sign-off and the drop analysis take
  each macro's own view plus that figure, 49.8 mW. Runs r34 to r36 split
  every recorded power figure into standard cells, the macros' own views
  and the assumed power (run record of runs r34 to r36, power split of
  the four configurations), and the specification, the integration notes,
  these notes and the README now give that split.

8.2 Sign-off record
-------------------

Run r45 was the derivative's first whole sign-off, ``make signoff
DERIVATIVE=3lane`` on the working tree at commit ``3d14e1b``, with run
r44's layout. It ended with ``SIGNOFF FAIL`` on the record check alone,
which had no row yet, with 30 checks passed and frozen, antenna and
levels not applicable. Its seven project faults were caught. The
placement check, the clock, scan shift and reset checks, the risk-path
report and the hand-off SDC check passed, and the view check failed at
``apb_psel``, which commit ``a486a18`` mends. The function
checks alone passed on the same tree: the bench's 16 items, 98.8% of
lines and 98.6% of branches covered, and 27 of 30 mutants and 20 of 20
control mutants caught.

Run r46 is the record run, ``make signoff DERIVATIVE=3lane
SIGNOFF_FLAGS=--record`` on commit ``b6862b8``, with the layout
unchanged, and its figures are the derivative's record. Its main figures
are listed below, and the power split is that of run r45.

=======================================  ================================
Figure                                   Run r46
=======================================  ================================
Setup slack, func, SS                    +34.4 ps at 941 ps
Hold slack, every mode, FF               +7.1 ps
Estimate of 816 subcarriers, 8 paths     312,224 cycles
Outline                                  146.124 um by 132.840 um
Placed cells                             44,991, 480 spares among them
Insertion delay, skew, SS                306.2 ps, 53.3 ps
Static IR drop                           0.975% (6.83 mV), limit 1.09%
Power on the workload                    62.3 mW, 1.03 mW leakage
Project faults caught                    7 of 7
=======================================  ================================

The release commit ``cc8d21c`` was built from three clean checkouts with
the release bars, side by side (run record of runs r47 to r49). The
results are listed below.

==========================================  ======  =================================  =======
Command                                     Run     Verdict                            Minutes
==========================================  ======  =================================  =======
``make signoff SIGNOFF_FLAGS=--release``    r47     release 1.0: PASS, 31 checks       58
                                            r47e    ECO 1: PASS, 32 checks
``make signoff GRADE=1200mhz``              r48     grade: PASS, 31 checks             57
``SIGNOFF_FLAGS=--release``                 r48e    grade's ECO: PASS, 32 checks
``make signoff DERIVATIVE=3lane``           r49     derivative: PASS, 31 checks        29
``SIGNOFF_FLAGS=--release``
==========================================  ======  =================================  =======

Every record check was equal to the recorded runs r06, r20, r15, r29 and
r46, and every own check, hand-off check, risk-path report and drop-in
check passed. The final DEFs of release 1.0, the grade and the derivative
equal the working builds' byte for byte. CI, with its part for the
derivative, took 4 minutes 50 seconds on commit ``36f70bf`` from a clean
clone, all six parts passing.

8.3 Known limitations
---------------------

The limitations of section 4 hold for the derivative in kind. The list
below gives the derivative's own figures where they are known, and the
limitations that are its own.

* The SRAM and report buffer views are typical-only, and the macros
  count 49.82 mW of the 62.31 mW: 23.82 mW from their own views and
  26.00 mW assumed (run r45). The drop analysis takes that sum for each
  macro, so the derivative's drop is pessimistic against the
  specification's macro power alone, which would give 38.50 mW in all.
* DRC ran on the windows that the sign-off command samples, as for the
  other configurations, and LVS traced metal and vias only.
* A metal-only fix on the spare cells is not part of this release. It
  needs a mode of its own in the ECO stage, which maps new logic onto
  spare instances of the same function in the owning unit's region and
  adds, removes and moves no instance. A spare that a fix takes keeps
  its ``spare_`` name, so that stage must also tell the clock, scan and
  reset checks which spares it used.
* The view check compares the models' setup and hold arcs at registers
  and not their combinational arcs, such as ``apb_psel`` to
  ``apb_pslverr``. The largest gap it found is +14.42 ps, pessimistic,
  at the ``apb_pwrite`` hold arc at SS, against a tolerance of 15 ps.
* The APB block's spares are RVT, the threshold flavour that the spare
  rules give the APB region, while the block's own cells are LVT, since
  synthesis and repair bar RVT. The fill uses RVT fillers there too.
* The residual pair's pin channel lies over the lanes' east edge (3.1 um
  of its 10 um over the lanes' region), not over the middle of the
  column, because the three SRAM pairs take 134.3 um of the core's
  144.0 um and leave the residual pair no room further west
  (specification, section 18.3). The reads to the lanes met timing with
  the rest (run r46).
* Each spare tie cell drives about 20 pins (15 to 21 fF). Global
  routing's tie repair leaves them, since they are dont_touch, and the
  sign-off found no slew, capacitance or fanout violation.
* OpenSTA's ``check_setup`` lists the 90 spare flops' clock pins as
  unclocked. The sign-off's constrained check passes, since the pins are
  constant.
* The three surviving mutants are release 1.0's equivalent mutants
  (verification plan, section 6).
* At 312,224 cycles an estimate of 816 subcarriers, 128 bins and 8
  paths, the derivative fits 17 ports in 5 ms, against about 22 for the
  four-lane builds. It has an abstract of its own and does not fit
  release 1.0's slot.

9. Release 1.5
==============

Release 1.5 adds ECO 2, ``melrose_pxe_3lane_eco2``: the three-lane
derivative changed in its metal layers alone, on its routed layout. A
write to ``ID``, ``STATUS``, ``ESTIMATES`` or ``DROPPED`` completes
without an error and changes nothing, and ``ID`` reads 0x50580004.
Reads and every other error are the derivative's. The new logic is seven
of the derivative's spare cells in the APB region, two cells left without
a load have their inputs tied, and only V1, M2, V2, M3, V3 and M4 change.
No instance is added, removed, moved or resized, so a wafer of the
derivative can take the change from V1 up. ECO 2 keeps the derivative's
abstract and slot. The five earlier configurations keep their RTL,
constraints, layouts and hand-off views.

The six configurations, the make options that select each one and the
``ID`` that each reads are listed below.

==============================  =======  ==================================  ==========  =============================
Configuration                   Release  Make options                        ``ID``      Write to a read-only register
==============================  =======  ==================================  ==========  =============================
``melrose_pxe``                 1.0      none                                0x50580001  error
``melrose_pxe_1200mhz``         1.1      ``GRADE=1200mhz``                   0x50580001  error
``melrose_pxe_eco1``            1.2      ``ECO=eco1``                        0x50580002  error
``melrose_pxe_1200mhz_eco1``    1.3      ``GRADE=1200mhz ECO=eco1``          0x50580002  error
``melrose_pxe_3lane``           1.4      ``DERIVATIVE=3lane``                0x50580003  error
``melrose_pxe_3lane_eco2``      1.5      ``DERIVATIVE=3lane ECO=eco2``       0x50580004  no error, nothing changed
==============================  =======  ==================================  ==========  =============================

9.1 Contents
------------

The release adds the files below to those of sections 2, 5.1, 6.1, 7.1
and 8.1.

====================================================  ======================================================
File                                                  Content
====================================================  ======================================================
``eco/eco2_rtl.patch``, ``eco/eco2_tb.patch``         the RTL change and the bench's new cases, applied
                                                      after the derivative's patches to a copy in
                                                      ``build/melrose_pxe_3lane_eco2/src``
``eco/eco2_changes.toml``                             the change list, written by hand from the RTL
                                                      difference
``designs/melrose_pxe_3lane_eco2.json``               ECO 2's design description
``flow/eco_eco2.mk``, ``flow/eco_metal.mk``           ECO 2's settings, and the metal-only stage's rules
``flow/eco_metal.py``, ``flow/defwires.py``           the metal-only stage: spare choice, connections, cut
                                                      branches, routing among held nets and the splice
``flow/eco_route.tcl``, ``flow/def_to_db.tcl``        the scratch routing session, and the spliced DEF
                                                      read into a database
``flow/eco_cones.tcl``                                the slack of the changed cones
``flow/check_masks.py``                               the mask check
``flow/eco_picture.py``                               the changed area's picture
``flow/check_layout.py``                              the stage's list of used spares and freed cells
``flow/check_views.py``, ``flow/check_views.tcl``     register paths searched directly, every register arc
                                                      required, and a waiver for one arc
``signoff/melrose_pxe_3lane_eco2.toml``               ECO 2's sign-off configuration and its limits
``signoff/melrose_pxe_3lane_eco2.limits.toml``
``tests/faults/eco_list_spare.py``,                   the faults of the placement check with the stage's
``tests/faults/shift_eco_via.py``                     list, and of the mask check
``tests/faults/eco2_derivative_error.patch``,         the RTL faults of the change
``tests/faults/eco2_release14_id.patch``
``handoff/melrose_pxe_3lane_eco2/``                   LEF abstract, timing models at SS, TT and FF, and
                                                      stand-alone SDCs of func, shift and capture
``doc/eco_area_3lane_eco2.png``                       the changed area as routed
``runs/signoff.csv``                                  sign-off record, with run r52's rows for ECO 2
====================================================  ======================================================

``make signoff DERIVATIVE=3lane`` goes on from the derivative to ECO 2,
whose run adds the mask check and the timing of the changed cones to the
own checks. CI gained the part ``ci-eco-3lane-eco2``: the function checks
on ECO 2's RTL, the model's tests on its patched sources, its synthesis
with the equivalence proof, and the early sign-off run on its netlist.
CI with that part took 4 minutes 40 seconds on commit ``2dbe15a`` from a
clean clone, all seven parts passing.

9.2 Sign-off record
-------------------

Run r52 is ECO 2's record run, ``make signoff DERIVATIVE=3lane ECO=eco2
SIGNOFF_FLAGS=--record`` on commit ``4038023`` (run record of runs r50 to
r52). Its main figures are listed below.

=======================================  ================================
Figure                                   Run r52
=======================================  ================================
Setup slack, func, SS                    +34.5 ps at 941 ps
Hold slack, every mode, FF               +7.1 ps
Setup slack, shift and capture, SS       +400.2 ps and +396.8 ps
Changed cones, SS                        +166.4 to +205.2 ps
Cells added, removed, moved, resized     0
Nets rerouted                            19, at most 19
Spares used, cells freed                 7, 2
Static IR drop                           0.975% (6.83 mV), limit 1.09%
Power on the workload                    62.3 mW
Project faults caught                    12 of 12
=======================================  ================================

Release 1.5 is commit ``61fe5dd``. It was built from three clean
checkouts with the release bars, side by side (run record of runs r53 to
r55). The results are listed below.

==========================================  ======  =================================  =======
Command                                     Run     Verdict                            Minutes
==========================================  ======  =================================  =======
``make signoff SIGNOFF_FLAGS=--release``    r53     release 1.0: PASS, 31 checks       56
                                            r53e    ECO 1: PASS, 32 checks
``make signoff GRADE=1200mhz``              r54     grade: PASS, 31 checks             52
``SIGNOFF_FLAGS=--release``                 r54e    grade's ECO: PASS, 32 checks
``make signoff DERIVATIVE=3lane``           r55     derivative: PASS, 31 checks        55
``SIGNOFF_FLAGS=--release``                 r55e    ECO 2: PASS, 32 checks
==========================================  ======  =================================  =======

Every record check was equal to the recorded runs r06, r20, r15, r29, r46
and r52, every committed view was rebuilt byte for byte, and every own
check, hand-off check, risk-path report, drop-in check and ECO 2's mask
check passed. The final DEFs of release 1.0, the grade, the derivative and
ECO 2 equal the working builds' byte for byte. A first attempt on the
commit before was stopped: three sign-offs at their heaviest ran the
machine out of memory, and ECO 2's sources and synthesis had not been
built in a clean checkout, which commit ``61fe5dd`` mends.

9.3 Known limitations
---------------------

The derivative's limitations of section 8.3 hold for ECO 2, apart from
the metal-only stage, which this release adds. Its own are these:

* The sign-off's frozen check counts a V1 via's M1 landing pad as an M1
  shape, so the 19 changes on the nets whose V1 vias the fix changed are
  listed under ``except``, with the mask check as the evidence that the
  M1 mask is unchanged.
* The view check now compares every register arc of the models. The
  earliest clock-to-output of ``apb_prdata[1]`` at SS is 15.37 ps
  (derivative) and 15.40 ps (ECO 2) before flat timing, beyond the 15 ps
  bound on the side that is safe for the SoC's hold, and is waived up to
  15.5 ps in those two configurations. The derivative's views are the
  ones released in 1.4, which the earlier check did not compare on that
  arc.
* The APB spares lie 15 to 25 um from the ports' final buffers, so the
  fix added about 390 um of wire and about 200 ps to the changed cones
  at SS. The spares are RVT.
* The stage's rule for a constant 1 (a spare inverter on a tie net) was
  not exercised, since the change needs no constant.
* The clock, scan shift and reset checks leave out every ``spare_``
  instance by name, which holds because ECO 2 uses no spare flop.
* No drawn mutant falls on the two changed RTL lines. The derivative's
  error rule is planted as a fault instead, and a ``write_ok`` without
  ``!read_only`` is caught by the bench's transfer case, which has one
  ``pclk`` edge of margin each way.

10. Release 1.6
===============

Release 1.6 adds the low-power build ``melrose_pxe_lp``: release 1.2's
function (the earliest-path guard, ``ID`` 0x50580002, ``LANES`` = 4) laid
out again at 941 ps in release 1.0's outline, pins and M7 straps, with
each macro's clock gated to its accesses and the registers that are
clocked while their unit holds them gated too. On the workload at TT it
takes 40.83 mW against ECO 1's 64.83 mW, within the goal of 42.5 mW. Its
abstract equals release 1.0's, so it takes the same slot as releases 1.0
to 1.3. The six earlier configurations keep their RTL, constraints,
layouts and hand-off views.

==============================  =======  ==================================  ==========  =============================
Configuration                   Release  Make options                        ``ID``      Write to a read-only register
==============================  =======  ==================================  ==========  =============================
``melrose_pxe``                 1.0      none                                0x50580001  error
``melrose_pxe_1200mhz``         1.1      ``GRADE=1200mhz``                   0x50580001  error
``melrose_pxe_eco1``            1.2      ``ECO=eco1``                        0x50580002  error
``melrose_pxe_1200mhz_eco1``    1.3      ``GRADE=1200mhz ECO=eco1``          0x50580002  error
``melrose_pxe_3lane``           1.4      ``DERIVATIVE=3lane``                0x50580003  error
``melrose_pxe_3lane_eco2``      1.5      ``DERIVATIVE=3lane ECO=eco2``       0x50580004  no error, nothing changed
``melrose_pxe_lp``              1.6      ``POWER=lp``                        0x50580002  error
==============================  =======  ==================================  ==========  =============================

10.1 Contents
-------------

The release adds the files below to those of the earlier releases.

====================================================  ======================================================
File                                                  Content
====================================================  ======================================================
``eco/lp_rtl.patch``                                  the gates, applied after ECO 1's four patches to a copy
                                                      in ``build/melrose_pxe_lp/src``
``designs/melrose_pxe_lp.json``                       the build's design description
``flow/power_lp.mk``                                  the build's settings (sources, outline, gate window)
``flow/power_split.py``                               the power split by group, macro, unit and register
                                                      group of a sign-off run's power check
``flow/cts.tcl``                                      gated macro pins found by query, each behind a leaf
                                                      of BUFx8 or BUFx12 at the pin, the gate balanced
``flow/check_clock_gates.tcl``                        the clock-gate check, and the database faults for it
``flow/unit_slack.tcl``                               the worst gate-enable slack by unit as well
``flow/check_views.tcl``, ``flow/check_views.py``     input paths also ended at clock-gate enables
``flow/derivative.mk``                                ``KEEP_SRC=1``, for a fault planted in a patched copy
``signoff/melrose_pxe_lp.toml``,                      the build's sign-off configuration, faults and limits
``signoff/melrose_pxe_lp.limits.toml``
``tests/faults/lp_late_gate.patch``,                  the RTL faults of review items L5 and L3
``tests/faults/lp_gate_no_reset.patch``
``handoff/melrose_pxe_lp/``                           LEF abstract, timing models at SS, TT and FF, and
                                                      stand-alone SDCs of func, shift and capture
``doc/layout_lp.png``                                 the build's routed layout
``runs/r56_power_split.rst``,                         the power split of ECO 1, the build's runs and the
                                                      release runs
``runs/r57_r59_lp.rst``,
``runs/r64_r72_release.rst``
``runs/signoff.csv``                                  sign-off record, with run r68's rows for the build
====================================================  ======================================================

``make signoff POWER=lp`` adds the clock-gate check and the drop-in check
to release 1.0's own checks. CI gained the part ``ci-power-lp``: the
function checks on the build's patched RTL (lock, design description,
bench), the flow to placement, the equivalence proof, the floorplan
checks and the early sign-off run. ``.ci/run`` from a clean clone of
the release commit ``26fa72a``, with ``CI=true`` and an empty home folder,
passed all eight parts in 5 minutes 17 seconds on the idle machine (15
cores), within the budget of 20 minutes.

10.2 Sign-off record
--------------------

Run r68 is the build's record run, ``make signoff POWER=lp
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``dd46862``, whose
layout is the released one (run record of runs r64 to r72). It ended in
SIGNOFF PASS with 30 checks passed and frozen, antenna, levels and record
not applicable, and every own check passed, the view check with a largest
gap of 10.37 ps at SS. The first record run, r59 on commit ``e3a5c10``
(run record of runs r57 to r59), passed the sign-off on the layout before
commit ``ff67d02`` moved the output port buffers beside their pins, but
its view check failed: the models' earliest clock-to-output of
``rpt_valid`` at SS was 16.96 ps before flat timing, against a bound of
15 ps. Run r68's rows replace run r59's in the record.

=======================================  ================================  ================================
Figure                                   Run r68, released layout          Run r59
=======================================  ================================  ================================
Setup slack, func, SS / TT / FF          +42.2 / +215.1 / +262.8 ps        +45.2 / +212.4 / +259.3 ps
Hold slack, every mode, FF               +8.3 ps                           +8.5 ps
Setup slack, shift and capture, SS       +586.0 ps and +586.0 ps           +599.3 ps and +580.3 ps
Clock insertion delay and skew, SS       301.3 ps and 50.8 ps (own check)  305.4 ps and 50.6 ps
Cells after routing                      49,436 (SLVT 6.3%)                49,257 (SLVT 7.4%)
Static IR drop                           0.46% (3.23 mV), limit 1.09%      0.46% (3.20 mV)
Power on the workload, TT                40.83 mW, goal at most 42.5 mW    40.94 mW
Project faults caught                    8 of 8                            8 of 8
=======================================  ================================  ================================

The worst gate-enable slack at SS on the released layout is +68.6 ps, at
the peak unit's centre gate (specification, section 20.4).

10.3 Release runs
-----------------

Release 1.6 is commit ``26fa72a``. Four clean checkouts of it were built
with the release bars and nothing pending in ``tb/pending``, two whole
sign-offs at a time on 15 cores, with at most 45.0 GB of the
machine's 47 GB in use:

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

Every make call ended with 0, and the four clones were left without a
changed or new tracked file. Each record check was equal to its
configuration's rows (runs r06, r20, r15, r29, r46, r52 and r68), each
rebuilt check passed, and the committed views of all seven
configurations equal the clones' builds byte for byte (``cmp``). Every
own check passed: placement, clock, scan shift, reset, the hand-off SDC
and view checks, the risk-path report (0 errors), the drop-in check of
the grade, the ECOs and the low-power build, the low-power build's
clock-gate check and ECO 2's mask check.

The same four commands had passed on commit ``dd46862`` (runs r64 to
r67), which differs from the release commit only in the low-power
build's record rows; run r68 recorded the low-power build
from a clean checkout of that commit. The earlier attempts on commits
``e3a5c10`` and ``2b0a156`` (runs r60 to r63b) ran four whole sign-offs
at once with CI beside them, more than the machine's memory holds: the
out-of-memory killer or a watchdog ended the sign-off runs of ECO 1, the
grade's ECO, ECO 2 and the low-power build (r60e, r61e, r62e and r63),
after their rebuilt checks had passed, and run r63b reran the low-power
build's sign-off alone in run r63's checkout, with SIGNOFF PASS and its
record check within the tolerance of run r59's rows.

10.4 Known limitations
----------------------

Release 1.2's limitations hold for the build. Its own are these:

* 21.44 mW of the build's saving of 24.00 mW rests on the macros' own
  Liberty views, which charge their clock energy on every edge of the
  clock pin. A compiled SRAM's view would state its idle clock power, and
  the saving of the macro gates must be read again from it.
* The fault that leaves the reset out of the report unit's pointer gate
  (review item L3) is not caught by the bench: within any reset of two
  cycles or more, the report unit's free-clocked output registers open
  the gate with the reset still high. The four-state reset check of the
  synthesized faulty netlist catches it (``rpt_valid`` unknown), and that
  check is the fault's catch.
* Coverage and mutants run on the build's patched RTL in the whole
  sign-off, not in CI's part, which runs the lock, design and bench
  checks only.
* The lanes' carry-save registers (256 bits, about 0.45 mW) stay behind
  the lane pipeline gate, which is open in almost every cycle of the
  workload; 160 register groups, 1.29 mW in all, still change in at most
  a quarter of the cycles (run r59's split) and are not gated.

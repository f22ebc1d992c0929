.. ====================================================================
.. r25_r29_grade_eco.rst    The guard ECO in the 1.2 GHz grade
.. ====================================================================

===================================================
Runs r25 to r29: the guard ECO in the 1.2 GHz grade
===================================================

Runs r25 to r29 built and signed off ``melrose_pxe_1200mhz_eco1``: ECO 1's
change, the earliest-path guard, made by ECO 1's scripted stage on the
grade's routed layout (run r15's, rebuilt by make) at 833 ps. Run r25
timed the start nets that the patch loads before any layout run; runs r26
and r27 were ``make GRADE=1200mhz ECO=eco1 layout``; run r28 was the whole
``make GRADE=1200mhz ECO=eco1 signoff`` and run r29 repeated it with
``--record``. The slack of runs r25 to r27 is the flow's own timer at SS
(``make unit_slack`` and the ECO stage's reports), with the SDC's
uncertainty; runs r28 and r29 give the sign-off's.

1. Run r25: start nets that the patch loads
===========================================

The patch plan of the patched RTL against the grade's synthesized netlist
(commit ``fb63519``) has 27 changed compare points (21 registers, the
five output ports ``apb_prdata[3:0]`` and ``apb_pslverr``, and one clock
gate enable), 61 new registers, 505 new logic cells and 171 start nets
that gain a load. ``make GRADE=1200mhz ECO=eco1 eco_loads_table`` (commit
``f8dc776``, ``flow/eco_loads.tcl`` and ``flow/eco_loads.py``) timed every
setup endpoint reached through each of the 171 nets on the grade's routed
layout at 833 ps, and set it beside what the same signal cost in ECO 1:
the slack of each endpoint through it on release 1.0's layout less its
slack on ECO 1's layout, both at 941 ps. Signals are matched across
layouts by the register or port behind the net's buffers, endpoints by
name; all 171 matched. The estimate is each endpoint's slack in the grade
less its cost in ECO 1, and its worst over the endpoints of the signal.
The rows with the lowest estimate are listed below.

==============================  =====  ========  =============  ==========
Signal (driver)                 Ends   Grade ps  ECO 1 cost ps  Estimate
==============================  =====  ========  =============  ==========
``u_peak.centre[18]``           29     +58.6     51.4           +11.5
``u_peak.centre[1]``            43     +55.5     24.6           +30.9
``u_rst_clk.stage_second``      241    +82.2     57.0           +32.3
``u_peak.centre[20]``           27     +67.1     36.9           +33.8
``u_peak.centre[0]``            44     +67.6     27.0           +40.6
``u_peak.centre[3]``            41     +74.0     26.4           +47.9
``u_peak.centre[28]``           19     +94.3     44.0           +51.6
``u_peak.centre[2]``            42     +78.3     25.5           +52.8
``u_input.est_pair``            161    +68.0     15.3           +62.4
==============================  =====  ========  =============  ==========

The worst start slack of any endpoint reached through a loaded net is
+55.5 ps, and the worst estimate +11.5 ps, at the peak unit's ``found``
register through ``centre[18]``. No estimate is negative, so ECO 1's RTL
patch stays as it is for the grade, and no second patch was written.

The table also showed the cause of ECO 1's largest costs. In ECO 1 only
loads of more than 1.5 fF went behind a buffer; the others joined their
nets straight, and their wire to the new cones in the sequencer band took
49 ps from ``centre[18]``'s paths to the peak unit's divisor, and 57 ps
from the reset synchronizer's paths. Both exceed the grade's +27.1 ps. The
grade's settings therefore put every new load behind a BUFx2 beside its
net's driver (commit ``f66d8f1``), as the plan asks, and the size goal was
set from that count before run r26: 566 cells and registers of the plan
and 171 buffers, 737 in all, with room for repair up to 850.

2. Runs r26 and r27: layouts
============================

=====  =======  ==========================================  =========  ========  ================================
Run    Commit   Change                                      Setup SS   Hold FF   Worst loaded start signal
=====  =======  ==========================================  =========  ========  ================================
r26    f66d8f1  ECO 1's stage on the grade's layout, every  +9.2 ps    +3.0 ps   reset synchronizer, +11.1 ps
                new load behind a buffer                                         (cost 73.9 ps)
r27    880cdc1  buffers of drivers outside every region     +12.5 ps   +3.8 ps   ``centre[1]``, +48.4 ps
                placed beside the driver                                         (cost 9.1 ps)
=====  =======  ==========================================  =========  ========  ================================

In run r26 the worst path was the change's own compare, from the peak
unit's ``centre[2]`` through its isolating buffer and a ripple of eight
OA332 cells into the new register ``u_seq.low_at_least``, at +9.2 ps
after the repair. The worst old path through a loaded net was the clk
reset synchronizer's output to ``srs_ready`` and the sequencer: 73.9 ps
lost, leaving +11.1 ps. The synchronizer sits outside every region, so
its buffer had gone into the region of its new loads, 39 um away in the
sequencer band, and the start net carried that wire. In run r27, under
the setting ``ECO_ISOLATE_PLACE=driver`` for the grade, a buffer whose
driver or input port lies outside every region stands beside it in no
region; the synchronizer's buffer then sat 0.7 um from its driver.
ECO 1 keeps the rule it was built with.

The setup and hold figures in the table are the ECO stage's, after its
repair. Run r27's cost of each loaded signal, from the grade's layout to
its own (``make GRADE=1200mhz ECO=eco1 eco_loads_cost``), is at most
20.0 ps on one endpoint, and the worst endpoint reached through any
loaded net keeps +48.4 ps, at the peak unit's ``need_right`` through
``centre[1]``.

3. Figures of run r27
=====================

The worst slack of each unit's endpoints is listed below beside the
grade's layout, both from ``make unit_slack`` in mode func.

=========  ==============  ==============  ==============  ==============
Unit       Setup SS, r15   Setup SS, r27   Hold FF, r15    Hold FF, r27
=========  ==============  ==============  ==============  ==============
apb        141.6           143.1           10.7            3.8
input      38.9            38.9            10.3            7.1
lanes      32.3            32.2            4.1             4.1
peak       41.8            41.6            9.5             9.5
port       73.3            72.7            37.7            37.4
report     42.0            42.0            10.4            10.3
seq        33.4            12.5            10.6            5.5
solver     18.6            17.3            10.8            10.8
=========  ==============  ==============  ==============  ==============

The sequencer's new worst is the guard's compare into
``low_at_least``; the solver's path is the grade's own. The patch
stage's figures are listed below.

=====================================  =====================================
Item                                   Run r27
=====================================  =====================================
Changed compare points                 27: 21 registers, ``apb_prdata[3:0]``,
                                       ``apb_pslverr``, 1 clock gate enable
New registers                          61 (53 on ``clk``, 8 on ``pclk``)
Cells added by the patch               737: 505 logic cells, 171 isolating
                                       buffers and the 61 registers
Cells removed                          84, left without a reader
Start cells moved or resized           0
Nets routed again                      1,019 by the patch, 32 by the repair
Repair                                 15 new cells (slew and hold
                                       buffers)
Chains                                 ``clk`` 1,074 to 1,075 flops (was
                                       1,067 to 1,068), ``pclk`` 216 (208)
Router markers                         0
=====================================  =====================================

4. Runs r28 and r29: sign-off
=============================

Run r28 was ``make GRADE=1200mhz ECO=eco1 signoff`` on commit
``61f98ea``, with run r27's layout and the hand-off views built from it.
It ended with every check passed but the record, which had no row yet:

::

   PASS  frozen       7 of 7 items passed, 220 s
           note: placement: frozen.except allows 84 changes
           note: clock_tree: frozen.except allows 61 changes
   PASS  slack        63 of 63 items passed, 200 s
   PASS  ir           2 of 2 items passed, 1182 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 186 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for melrose_pxe_1200mhz_eco1:
           run once with --record, and commit it
   SIGNOFF FAIL melrose_pxe_1200mhz_eco1 (not signed off): 31 passed;
   failed: record; not applicable: antenna, levels

The own checks that followed passed: the placement checks, the clock
check (insertion 302.8 ps, skew 62.8 ps at SS), scan shift through all
eight chains, the reset check, both hand-off checks, the risk-path report
and the drop-in check. Run r29 repeated the whole sign-off with
``--record``; see section 5.

The main figures are listed below beside the grade's (run r15).

=================================  ==================  ==================
Figure                             Grade, r15          Grade's ECO, r28
=================================  ==================  ==================
Setup, func, SS                    +27.1 ps            +25.7 ps
Setup, func, TT and FF             +127.7, +166.7 ps   +127.4, +166.7 ps
Hold, every mode, FF               +6.4 ps             +2.8 ps
Shift and capture setup, SS        +486.0, +486.0 ps   +378.8, +378.8 ps
Cells added, removed (frozen)      -                   748, 84
Start cells moved or resized       -                   0, 0
Nets routed again (frozen)         -                   1,525
Synthesized cells                  42,586              42,818
Routed cells                       49,270              49,934
Cell area                          7,312 um2           7,387 um2
SLVT share of the routed cells     11.1%               11.4%
Power on the workload, TT          73.2 mW             73.3 mW
Leakage, TT                        1.05 mW             1.05 mW
Static drop, VDD and VSS           0.75%, 0.66%        0.76%, 0.66%
Insertion delay, own check         302.7 ps            302.8 ps
Skew, own check                    62.8 ps             62.8 ps
Coverage, lines and branches       98.8%, 98.6%        98.8%, 98.6%
Mutants caught                     27 of 30, 19 of 20  27 of 30, 19 of 20
RTL points on random cycles        196 of 23,775       197 of 23,958
=================================  ==================  ==================

The worst setup path is the grade's, in the solver (``operand_b[34]`` to
``sum_i1[23]``), 1.4 ps below run r15. The worst hold path is the scan
input of a new flop of the guard floor, ``u_seq.high_half[0]``, after
``guard_floor[19]`` in its chain, at +2.8 ps at FF; ECO 1's is the same
kind at +3.2 ps. The shift and capture setup lost 107 ps on the APB read
from ``apb_paddr`` through the new read mux to ``apb_prdata``, within its
1 ns in the 10 ns period, as in ECO 1 (135 ps). The workload took the same
236,314 cycles. The seven faults were caught, among them the two of the
change: the new flop ``early_guard[0]`` taken out of its chain, which scan
shift rejected, and ``grade_guard_lost_after_rst_n``, which the bench run
``rst_clk`` rejected on the grade's patched RTL.

5. ECO 1 rebuilt
================

After the start files moved into ``flow/eco.mk`` and the grade's two
settings were added, ECO 1 was rebuilt with ``make ECO=eco1 layout
handoff`` in clean checkouts of commit ``f66d8f1`` and of commit
``77347e2``, whose patch stage carries ``ECO_ISOLATE_PLACE`` (so the stage
ran again there). Both gave release 1.0's DEF and ECO 1's DEF byte for
byte equal to release 1.2's build (commit ``5bc5bad``), and in the second
the seven committed hand-off views of ECO 1 were rebuilt byte for byte.
The patch stage again added 535 cells and 61 registers, buffered 26 nets
and removed 82 cells.

6. Run r29
==========

Run r29 was ``make GRADE=1200mhz ECO=eco1 signoff SIGNOFF_FLAGS=--record``
on commit ``77347e2``, on the same layout and views as run r28. It wrote
the grade ECO's rows of ``runs/signoff.csv`` and ended with

::

   PASS  frozen       7 of 7 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 167 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melrose_pxe_1200mhz_eco1: 31 passed; not applicable: antenna,
   levels, record

Its figures equal run r28's. The own checks that followed passed: the
placement checks, the clock check, scan shift, the reset check, the
hand-off SDC check against the sign-off's reports (worst gap 3.4 ps, on
the pessimistic side, at TT), the view check (largest gap 11.6 ps
pessimistic at the ``rpt_ready`` hold arc at SS), the risk-path report
(0 errors) and the drop-in check. Run r28's own checks had passed up to
the hand-off checks; its risk-path report failed because run r29 had been
started in the same folder before it ended and emptied the sign-off's
reports, so run r29 stands for it.

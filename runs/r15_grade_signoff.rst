.. ====================================================================
.. r15_grade_signoff.rst    Whole sign-off of the grade
.. ====================================================================

===================================================
Run r15: whole sign-off of the 1.2 GHz grade
===================================================

Commit ``24f7a90`` was cloned into an empty folder beside the locked
files and built with ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--record``:
synthesis to GDS, the hand-off views, the whole sign-off in the modes
func, shift and capture, the own checks, the hand-off checks, the
risk-path report and the drop-in check. The placed and routed figures
equal those of run r14, whose settings the commit holds. The sign-off
ended with

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  slack        63 of 63 items passed, 330 s
   PASS  power        4 of 4 items passed, 1286 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  faults       5 of 5 items passed, 57 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melrose_pxe_1200mhz: 30 passed; not applicable: frozen, antenna, levels, record

and the record rows of ``melrose_pxe_1200mhz`` were written to
``runs/signoff.csv``. The committed hand-off views of the grade equal
the rebuilt ones, so the build from a clean checkout gave the layout of
run r14.

1. Figures
==========

The main figures of the grade are listed below beside release 1.0's
(run r06).

=================================  ==================  ==================
Figure                             Release 1.0, r06    Grade, r15
=================================  ==================  ==================
Period of ``clk``                  941 ps              833 ps
Setup slack, func, SS              +64.0 ps            +27.1 ps
Setup slack, func, TT and FF       +217.3, +259.0 ps   +127.7, +166.7 ps
Hold slack, every mode, FF         +6.0 ps             +6.4 ps
Setup slack, shift and capture     +606.1, +568.8 ps   +486.0, +486.0 ps
Synthesized cells                  42,294              42,586
Routed cells                       48,424              49,270
Cell area                          7,242 um2           7,312 um2
SLVT share of the routed cells     8.6%                11.1%
Power on the workload, TT          64.8 mW             73.2 mW
Leakage, TT                        1.04 mW             1.05 mW
Static drop, VDD and VSS           0.99%, 1.09%        0.75%, 0.66%
Insertion delay, own check         310.8 ps            302.7 ps
Skew, own check                    58.4 ps             62.8 ps
Port registers from the mean       26.3 ps             32.1 ps
=================================  ==================  ==================

The workload took the same 236,314 cycles for its estimate and ended
successive estimates at most 236,307 cycles apart, since the RTL and
bench are release 1.0's. The five project faults of the grade's
configuration were caught: the four own-check faults on the grade's
build and the moved pin in its abstract.

2. Own checks
=============

The own checks passed:

::

   PASS  utilization            synthesized cells and macros 54.1% of the core (target 54%, tolerance 1%)
   PASS  slvt share             6660 of 44537 cells, 15.0% (at most 35%)
   PASS  path file flops        1904 of 1904 inside the region
     insertion delay         302.7 ps   limit 350.0 ps   pass
     skew                     62.8 ps   limit  80.0 ps   pass
   scan shift: all 8 chains passed
   reset check: every control output known in all 6 phases
   func     TT     sign-off    818        -3.44     127.3     18.8  pass
   check_handoff_sdc: pass
   Liberty SS: 232 pins, 726 arcs against flat timing, largest gap +11.83 ps at rpt_ready hold_rising rise
   check_views: pass

The hand-off SDCs reproduced the sign-off's port slacks within 3.44 ps
(TT), and the timing models were at most 11.83 ps pessimistic, at the
``rpt_ready`` hold arc at SS. In run r11 the same arc had read 15.8 ps,
over the 15 ps tolerance, on a layout whose tree the global-route repairs
had moved.

The placement check counts the SLVT cells at placement (6,660). The
repairs after the tree swapped about 1,200 of them back to LVT, so the
routed share is 11.1%.

The risk-path report passed (``PASSED: 0 errors``). Its sessions agreed
with the sign-off's slacks to 0.00 ps, the path file reads kept +173.6 ps
to the lanes and +194.8 ps to the solver at SS, and the paths of every
exception, in each mode, touch no path file cell. The drop-in check
passed:

::

   check_dropin: PASS  melrose_pxe 149.094 x 135.54 um, 232 signal pins and 34 M7 straps of 2 supplies equal to .../handoff/melrose_pxe.lef

The whole run took 47.5 minutes.

3. Unchecked
============

What release 1.0's record lists as unchecked holds here too: the macros'
typical-only views and assumed power, DRC on 42 of 210 windows, LVS by
metal and vias to the cells' pins, and the RTL equivalence with 196 of
23,775 compare points on random cycles (194 for release 1.0). No check was
skipped or waived in this run.

.. ====================================================================
.. r09_r10_grade_placement.rst    The grade's first placements
.. ====================================================================

===================================================
Runs r09 and r10: the 1.2 GHz grade at placement
===================================================

Both runs built the grade from commit ``4243244`` with ``make
GRADE=1200mhz place``, side by side at four threads each, in the
grade's outline taken from release 1.0's abstract. They differ only in
the constraints that synthesis read.

* Run r09 synthesized at 941 ps (``SYNTH_SDC`` set to release 1.0's SDC on
  the command line), which gives release 1.0's netlist, and placed and
  repaired it at 833 ps. Placement repair may size cells, buffer and swap
  LVT cells for SLVT ones, so this run measures how far cell swaps and
  sizing reach on release 1.0's logic.
* Run r10 synthesized at 833 ps (the grade's SDC, the setting that
  stands) and placed it the same way.

1. Figures at placement
=======================

The placement figures of both runs are listed below beside release 1.0's
own placement at 941 ps (the build of commit ``06422da``). The failing
endpoints before repair are those of run r08.

=============================  =============  ============  ============
Figure                         Release 1.0    r09           r10
=============================  =============  ============  ============
Synthesis period               941 ps         941 ps        833 ps
Synthesized cell area          6,074.9 um2    6,074.9 um2   6,104.2 um2
Starting utilization           53.9%          53.9%         54.1%
Placement period               941 ps         833 ps        833 ps
Setup slack at SS              +45.8 ps       +32.4 ps      +36.5 ps
Failing endpoints              0              0             0
Endpoints under 100 ps         292            723           776
Placed cells                   44,071         45,082        44,486
Cell area with taps            6,900.6 um2    7,010.4 um2   6,943.8 um2
SLVT share                     6.7%           17.1%         13.6%
=============================  =============  ============  ============

Synthesis at 833 ps grew the cell area by 29 um2 (0.5%), well inside the
210 um2 that the 54% starting utilization allows in the fixed outline.
Before repair, synthesis estimated a worst slack of -100.7 ps for r09's
netlist and -170.3 ps for r10's, both by ideal clocks and fan-out wires.

The near-critical endpoints of r10 are grouped below by unit.

=================  ============  ======  ==================================================
Start to end       Under 100 ps  WNS ps  Worst path
=================  ============  ======  ==================================================
peak to peak       57            +36.5   ``negative`` to ``remainder[41]``
lanes to lanes     307           +38.6   lane 0 ``cosine1[8]`` to ``sum_i2[12]``
solver to solver   152           +41.9   ``operand_b[0]`` to ``sum_q1[10]``
seq to lanes       126           +42.0   ``stream_restart`` to lane 3 ``sine1[3]``
input to input     49            +46.5   ``stage0_data[52]`` to ``real_high[22]``
port to report     66            +60.6   ``rpt_ready`` to ``skid[0][47]``
=================  ============  ======  ==================================================

2. Decision
===========

Cell swaps and sizing alone closed every endpoint of r08 at placement
(r09), but took the SLVT share from 6.7% to 17.1% and added 1,011 cells.
Synthesis at 833 ps (r10) met timing with 4 ps more slack, 3.5 points
less SLVT and 596 fewer cells, so the grade synthesizes at its own
period. No faster adder structure was needed, and none was added. The
clock arrival step of the plan was judged after the tree (runs r11 and
r12), since placement timing has ideal clocks.

3. Global route of run r10
==========================

Run r10 was carried on to the layout with the grade's first grid, whose
M5 and M6 straps were 4.32 um apart (release 1.0: 5.4 um). The tree left
+19.9 ps at SS. Global routing then stopped the flow at its overflow gate:

::

   groute: 2 gcell edges over the adjusted capacity
   comment: capacity:16 usage:17 congestion:1
   bbox = (74.1000, 10.2600) - (74.6700, 10.8300) on Layer -
   [INFO GRT-9011] Tightest area (73.0, 10.3) (75.2, 12.5) um: 107% of what detailed routing can fill

Both edges were horizontal, on M2 and M4, at the lanes' southeast corner
just above the sequencer's band, a spot that release 1.0's global route
also found tightest (107% to 109%). The closer M6 straps had taken 4% of
M6's capacity (346,446 against 361,146 tracks), and horizontal wires had
moved down to M2 and M4. The next run kept M6 at 5.4 um and put the
added strap metal on M5 alone.

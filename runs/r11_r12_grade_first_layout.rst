.. ====================================================================
.. r11_r12_grade_first_layout.rst    The grade's first routed layouts
.. ====================================================================

===================================================
Runs r11 and r12: the grade's first routed layouts
===================================================

Run r11 built commit ``b6d81ea`` with ``make GRADE=1200mhz signoff`` in
a worktree without the locked files beside it, so the sign-off's lock
check had nothing to compare. The grade synthesized at 833 ps as run r10
decided, on a grid whose core M5 straps were 3.24 um apart and whose
macro M5 straps were 2.16 um apart (release 1.0: 5.4 and 2.7 um). Run
r12 took r11's placed database through the layout again with the clock
arrival step of commit ``794f66c``.

1. Run r11
==========

The layout stages reported the figures below at SS and FF, in the flow's
own timer.

=======================  ==========  ==========  ========
Stage                    Setup SS    Hold FF     Overflow
=======================  ==========  ==========  ========
Placement                -1.0 ps     -           -
Clock tree               +21.4 ps    +10.0 ps    -
Global route             +11.1 ps    +10.1 ps    0 edges
Routed, before the ECO   +18.5 ps    +7.0 ps     -
After the ECO            +18.6 ps    +7.0 ps     -
=======================  ==========  ==========  ========

The ECO repaired capture-mode hold at the two reset synchronizers
(-48.5 ps at SS and -29.3 ps at FF before it) and left no failing end.
Detailed routing ended with no violation. The whole sign-off ended with

::

   FAIL  ir           1 of 2 items passed, 1313 s
           fail drop/VSS: 1.1473 % (at most 1.09), 8.03 mV at u_report.u_buffer.u_macro (143.824, 27.36)
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file handoff/melrose_pxe_1200mhz/melrose_pxe.lef
   ERROR faults       4 of 5 items passed, 24 s
           error macro_clock_off_balance: the command fails without the fault: ... check_clock] Error 1
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL melrose_pxe_1200mhz (not signed off): 26 passed; failed: ir, rebuilt, faults, record;
       not applicable: lock, frozen, antenna, levels

Setup passed with +22.7 ps at SS and hold with +6.7 ps at FF in every
mode, and the workload drew 73.27 mW. The rebuilt and record checks
failed only because the grade's views and record row were not yet
committed. The own clock check failed, and with it the clean copy of
the macro clock fault:

::

   insertion delay         335.6 ps   limit 350.0 ps   pass   (u_membank.g_channel[0].channel_value[5]$_DFF_P_/CLK)
   skew                     93.0 ps   limit  80.0 ps   FAIL   (u_engine.u_pathfile.g_path[1].position_word[25]$_DFF_P_/CLK)

The placement, scan shift and reset checks, the hand-off SDC check, the
risk-path report and the drop-in check passed. The drop-in check found
the grade's abstract equal to release 1.0's in size, in all 232 signal
pins and in the 34 M7 straps. The view check failed by 0.8 ps:

::

   Liberty SS: 232 pins, 732 arcs against flat timing, largest gap +15.80 ps at rpt_ready hold_rising fall
     SS: rpt_ready hold_rising fall min: Liberty 136.08 ps, flat 120.28 ps
   check_views: FAIL

The SS model's hold arc at ``rpt_ready`` was 15.8 ps more pessimistic than
flat timing, against a tolerance of 15 ps (release 1.0: 12.6 ps at the
same arc).

2. Drop at the report buffer
============================

Both rails drop most at the report buffer, as in release 1.0 (7.65 mV
there, at most 4.82 mV anywhere else). The buffer is 8.36 um wide, so
exactly one M7 strap of each net crosses it, and its whole current
(12.6 mA on VSS in this run) reaches M7 through the six core M6 straps
that cross it. The currents that the drop analysis wrote show about
1.8 mA in each of those six V6 arrays and 0.7 mA in each V5 array under
them, so the drop lies in the vias and the short M6 runs to the strap,
not in the M5 straps. The closer core M5 straps had lowered the drop
elsewhere to 3.72 mV but changed the report buffer's little.

The sign-off's VSS drop script was then run again, outside the flow, on
r11's final database with its grid rebuilt in two ways and the same
instance powers:

===============================================  ===============  ================
Grid                                             Worst VSS drop   Where
===============================================  ===============  ================
Release 1.0's, core M5 and M6 at 5.4 um          8.63 mV, 1.23%   report buffer
Release 1.0's core, report buffer M5 at 1.08 um  4.49 mV, 0.64%   clock buffer at
and M6 at 2.7 um                                                  (138.2, 42.7) um
===============================================  ===============  ================

Release 1.0's grid drops 1.23% on the grade's power, as the design
review had computed. A grid of its own over the report buffer removes
that spot, and the core keeps release 1.0's pitches, whose worst drop
away from the buffer is 4.96 mV (0.71%) on the grade's power. The core
M5 straps went back to 5.4 um, which also gave M3 and M4 back the 2.5%
of their capacity that the closer straps' via stacks had taken.

3. Skew
=======

The latencies of all 7,484 sinks at SS, read from the routed database,
put every unit within 248 ps to 301 ps except the 64 registers behind
the clock gate of SRAM channel 0, at up to 335.6 ps. The positions of
that gate's tree buffers by stage show the cause:

====================================  ====================  ====================
Buffer                                After the tree        After global route
====================================  ====================  ====================
``clkbuf_0_u_membank__0819_``         (71.1, 90.5) um       (76.0, 50.8) um
``clkbuf_leaf_1_u_membank__0819_``    (70.1, 90.2) um       (74.7, 50.5) um
====================================  ====================  ====================

The tree had put both in the gap between the membank strip and the SRAM
band, which lies in no region. The setup and hold repairs on the global
routes may move cells, and once a buffer there had moved, legalization
found no free site outside the exclusive regions nearer than the channel
between the lanes and the peak unit, 40 um south. The ECO stage already
holds the tree out of its repairs; the grade now does the same in global
routing (``ROUTE_HOLD_TREE``). Release 1.0 keeps its setting, since its
layout did not show the fault.

4. Run r12: clock arrival
=========================

Run r12 added a step after the clock gate balancing that moved a gate
branch one level earlier where its registers launched tighter paths than
they captured, and gave it a buffer in front in the opposite case, with
the spread of all registers held within 70 ps. It made 12 moves, for
example:

::

   clock arrival u_engine.u_solver.u_operand_gate.u_cell: launch -16.1 ps, capture 101.2 ps, clocked one level earlier, now 13.4 and 70.2 ps, spread 69.6 ps
   clock arrival: 12 steps, registers spread over 69.8 ps

The figures after the tree are compared below.

==========================  =============  ==============
Figure                      r11            r12
==========================  =============  ==============
Register spread, estimate   58.4 ps        69.8 ps
Setup at SS after repair    +21.4 ps       +7.2 ps
Setup at SS, global route   +11.1 ps       +17.0 ps
Global route overflow       0 edges        1 edge (M4)
==========================  =============  ==============

Each moved branch gained, but the 11 ps of added spread came back on the
paths into the solver's sums, whose capture side the step does not see,
and the worst slack after the tree fell by 14 ps. Since r11 already
closed setup by +22.7 ps at sign-off without it, the step was taken out
(commit ``44d1d17``), and the tree stays as the balancing builds it.
No faster adder structure was tried either, since no endpoint failed.

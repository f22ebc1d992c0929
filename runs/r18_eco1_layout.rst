.. ====================================================================
.. r18_eco1_layout.rst    First layouts of ECO 1
.. ====================================================================

=========================================
Run r18: first layouts of ECO 1
=========================================

Runs r18a to r18f built ECO 1, the earliest-path guard, with ``make
ECO=eco1 layout`` on release 1.0's routed layout (run r06's, rebuilt in
run r17): the patched RTL's synthesis, the sweep for changed compare
points, the patch stage and release 1.0's repair and finishing stages.
Each was judged by the repair stage's slack of every scene and by ``make
unit_slack`` on the finished layout, both in the flow's own timer with
the SDC's derates and uncertainty. Runs r18a to r18c were made from the
working tree before commit ``4cc30f0`` held the flow, and run r18d
from the working tree before commit ``98fa099``; r18e and r18f ran on
the commits named below.

1. Runs
=======

The runs are listed below, with the repair stage's worst setup slack at
SS after its repair.

=====  =======  ===========================================  =========  ==========================
Run    Commit   Change                                       Setup SS   Worst path
=====  =======  ===========================================  =========  ==========================
r18a   tree     first RTL patch: shift by G and 36-bit       -62.5 ps   ``est_pair`` through the
                compare in one cycle                                    copy mux, the shifter and
                                                                        a ripple compare
r18b   tree     path 0's power stored already shifted        +3.4 ps    peak unit's ``centre``
                                                                        through a 20-level ripple
                                                                        compare
r18c   tree     compare registered in two 18-bit halves      -2.2 ps    ``est_pair`` into the peak
                                                                        unit, a release 1.0 path
r18d   tree     new loads on start nets behind a buffer      +10.2 ps   the same path
r18e   98fa099  start cells dont-touch in the repair         +10.2 ps   the same path
r18f   d171dd6  each buffer beside its start net's driver    +56.2 ps   the solver's, as in
                                                                        release 1.0
=====  =======  ===========================================  =========  ==========================

2. Causes and fixes
===================

In run r18a the guard's compare took the guard from the pair's copy
through ``est_pair``, shifted path 0's power by it and compared the result
with the new path's C, all in one cycle, and missed by 62.5 ps after the
repair:

::

   u_input.est_pair$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)    359.04
   u_engine.u_seq.eco1_4765_/Y (OA21x2_ASAP7_75t_SL)      484.61   fanout 44
   ...
   u_engine.u_seq.qualifies$_DFF_P_/D                     1243.89
   slack (VIOLATED)                                        -62.54

G holds for a whole estimate, so the RTL patch stores path 0's power
already shifted by G. In run r18b the shift had left the path, but
synthesis built the 36-bit compare as a ripple of 20 OA and AO cells,
which passed by 3.4 ps only after the repair. The compare is now
registered as two 18-bit halves and a guard-off flag, joined in front of
the earliest update, which stays one cycle after release 1.0's (RTL patch of
commit ``f206db0``).

Run r18c's worst path was a release 1.0 path from ``est_pair`` into the
peak unit. The patch had hung a new inverter, sized by synthesis for the
new netlist, straight on the register's output net. Since run r18d, new
loads of more than 1.5 fF on a start net sit behind one BUFx2 (26 nets).
Run r18d's repair then resized one start cell and moved two cells of the
sequencer by a site, which the sign-off's [frozen] placement counts, so
in run r18e every start cell is dont-touch after the patch. Both runs kept
10.2 ps: the buffers stood among their new loads, so the start net
``_0760_`` of ``est_pair`` still carried a long wire (14.8 fF at a 163 ps
slew). In run r18f each buffer stands beside its net's driver, in the
driver's region.

3. Figures of run r18f
======================

The worst slack of each unit's endpoints is listed below beside release
1.0's layout, both from ``make unit_slack`` in mode func.

=========  ==============  ==============  ==============  ==============
Unit       Setup SS, r17   Setup SS, r18f  Hold FF, r17    Hold FF, r18f
=========  ==============  ==============  ==============  ==============
apb        -               -               11.2            6.3
input      57.2            57.2            10.0            10.0
lanes      63.8            63.2            4.0             3.9
peak       64.1            57.1            8.2             8.2
port       125.8           77.5            22.3            37.0
report     118.7           118.5           9.1             9.1
seq        93.9            94.2            8.8             3.8
solver     56.2            56.2            9.9             9.9
=========  ==============  ==============  ==============  ==============

A dash means that no endpoint of the unit lies within 200 ps. The port
row's setup is the APB read from ``apb_paddr`` through the new read mux
to ``apb_prdata``, against budgets of 3.6 ns outside each way in the
8 ns period.

The patch stage's figures are listed below.

=====================================  =====================================
Item                                   Run r18f
=====================================  =====================================
Changed compare points                 27: 19 registers of the earliest
                                       update, ``apb_prdata[3:0]``,
                                       ``apb_pslverr``, 2 registers and 1
                                       clock gate enable of the APB block
New registers                          61 (53 on ``clk``, 8 on ``pclk``)
Cells added by the patch               596: 535 logic and buffer cells,
                                       26 of them isolating buffers, and
                                       the 61 registers
Cells by region                        seq 398, apb 122, peak 36, input 12,
                                       lanes 2, with the registers
Cells removed                          82, left without a reader
Start cells moved or resized           0
Nets routed again                      874 by the patch, 34 by the repair
Repair                                 7 slew buffers, 9 hold buffers and
                                       1 new cell resized
Chains                                 ``clk`` 1,074 to 1,075 flops (was
                                       1,067 to 1,068), ``pclk`` 216 (208)
Router markers                         0
=====================================  =====================================

Nothing was left unchecked in these runs beyond what the flow's timer
covers; the sign-off of this layout is run r19.

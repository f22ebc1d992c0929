.. ====================================================================
.. r04_whole_signoff.rst    First whole sign-off run
.. ====================================================================

=================================
Run r04: first whole sign-off run
=================================

The layout was rebuilt from commit ``29c0e15`` (``make layout``, four
threads) with the fixes of run r03, and the whole sign-off ran on it with
the shift constraints of commit ``b6d7500`` and the shift port budgets of
the commit after it. It took 20 minutes. 26 checks passed, and three
failed:

::

   FAIL  crossings    5 of 7 items passed
         fail reset/rst_n: presetn reaches u_apb.u_config_send.u_data_gate.u_cell.ENA, which is no flip-flop,
              presetn to u_apb.bin_count[0]: stage 1 of 2 (u_apb.bin_count[0]) must feed one flip-flop ...
         fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1] ...
   ERROR record       runs/signoff.csv has no row for melrose_pxe

The reset synchronizer's output asserts at once through its flops' clear,
so that ``srs_ready``, ``rpt_valid`` and ``apb_pready`` close in reset, and
every other flop takes that output as a synchronous reset. The crossing
search follows the clear arc, so the reset scheme, which allows the raw
reset into synchronizer chains alone, saw it reach every flop. The reset
scheme now covers the two synchronizers, and the fan-out of their outputs
is listed as its own crossing with its reason. The shift-mode entry matched
nothing, since shift mode is not searched, and is gone. The scan outputs
had lost their port buffers when the stitch stage put an AND gate with
``scan_en`` in front of them, because port buffering passes over a net that
case analysis holds constant. The stitch stage now adds a buffer itself.
The record row follows from the next whole run with ``--record``.

The main figures are listed below. Timing is sign-off's, with extracted
parasitics and the SDC's derates.

==================================  ==========================
Figure                              r04
==================================  ==========================
Setup slack, func, SS / TT / FF     +27.3 / +188.9 / +238.4 ps
Hold slack, func, SS / TT / FF      +21.9 / +15.0 / +7.2 ps
Setup slack, shift, SS              +594.6 ps
Clock latency and skew (sign-off)   246 ps, 80 ps
Clock slew at TT                    45.7 ps
Placed cells                        48,688
Utilization                         60.2%
Static IR drop                      1.09% (7.65 mV)
Power on the workload               64.2 mW
DRC (42 of 210 windows), LVS        clean, clean
Coverage, lines and branches        98.8%, 98.6%
Mutants, all and control            27 of 30, 19 of 20
==================================  ==========================

The project's own clock check read 323 ps of insertion and 86.1 ps of
skew on this layout, over its 80 ps limit: the H1 pair's clock pins
arrived 36 ps before the mean and the residual pair's 35 ps after it. The
macro balancing of the clock tree stage is being reworked for that.

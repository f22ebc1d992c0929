.. ====================================================================
.. r19_eco1_signoff.rst    First whole sign-off of ECO 1
.. ====================================================================

=========================================
Run r19: first whole sign-off of ECO 1
=========================================

Run r19 was ``make ECO=eco1 signoff SIGNOFF_FLAGS=--record`` on the
layout of run r18f (commit ``d171dd6`` with the committed hand-off views
of commit ``d430bc3`` rebuilt from it). It ended with

::

   FAIL  frozen       6 of 7 items passed, 392 s
           fail placement: 1 changes: u_engine.u_seq._2607_ (was 86.562 4.32 R0, is 86.508 4.32 R0)
   FAIL  goals        3 of 4 items passed, 0 s
           fail cells_moved: 1 (at most 0)
   ERROR faults       5 of 6 items passed, 23 s
           error new_flop_unchained: the fault's build failed, which is no catch ...
           bypass_scan_flop: no scan flop u_apb.early_guard[0] in build/melrose_pxe_eco1/final/melrose_pxe.v
   SIGNOFF FAIL melrose_pxe_eco1 (not signed off): 28 passed; failed: frozen, goals, faults;
   not applicable: antenna, levels, record

Every other check passed, among them equiv (the final netlist against the
patched RTL's synthesized netlist), rtl (against the patched RTL; 195 of
23,958 points on random cycles), bench and gatesim on the patched bench,
coverage, mutants (the four survivors are those of release 1.0, none in
the change), slack in func, shift and capture, DRC, LVS, power and IR.
Its figures were written to ``runs/signoff.csv`` and replaced by run
r20's.

1. Causes and fixes
===================

The inverter ``u_engine.u_seq._2607_`` of release 1.0 moved one site west.
The patch stage had left it in place (its own count of moved start cells
was 0), and it was dont-touch, but the repair stage's legalizing of a new
hold buffer beside it still shifted it. The patch stage now also locks
every start cell, so that no later legalizing moves one. The goal
``cells_moved`` failed on the same cell.

The fault ``new_flop_unchained`` named its flop
``u_apb.early_guard[0]$_DFFE_PP_`` without quotes, so the shell took
``$_DFFE_PP_`` for an empty variable, and the fault's build found no
flop. The name is now quoted. Both fixes are in commit ``ad9a068``.

2. Own checks
=============

The own checks that followed ran on the layout rebuilt with the locked
start cells, since the patch stage's script had changed during the run:
the placement checks (the path file's 1,904 flops in their region, 8.6%
SLVT, chains of 1,074 to 1,075 and 216 flops), ``check_clock``
(insertion delay 312.6 ps and skew 59.9 ps at SS, every macro input
meeting hold at FF by 12.3 ps or more), the scan shift through all eight
chains and the four-state reset check passed. The hand-off checks were
stopped while they rebuilt the views, and were run in run r20.

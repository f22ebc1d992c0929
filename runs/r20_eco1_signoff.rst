.. ====================================================================
.. r20_eco1_signoff.rst    Whole sign-off of ECO 1
.. ====================================================================

=========================================
Run r20: whole sign-off of ECO 1
=========================================

Run r20 was ``make ECO=eco1 signoff SIGNOFF_FLAGS=--record`` on commit
``5c2a838``'s layout, which locks the start cells for the repair stage
(commit ``ad9a068``), with the hand-off views rebuilt from it. The
sign-off ended with

::

   PASS  frozen       7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       5 of 6 items passed, 26 s
           error pathfile_flop_outside: the fault's build failed, which is no catch ...
           move_pathfile_flop: no path file region or flop in build/melrose_pxe_eco1/final/melrose_pxe.def
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL melrose_pxe_eco1 (not signed off): 30 passed; failed: faults;
   not applicable: antenna, levels, record

The fault's script looked for a path file flop ``+ PLACED`` in the DEF,
and the ECO's locked start cells stand there as ``+ FIXED``; it now takes
either (commit ``404329e``). Run by hand on copies of the final DEFs,
it moved a path file flop out of its region in both release 1.0's and the
ECO's layout, and ``check_layout.py`` then failed ``path file flops``
(1,903 of 1,904 inside). Every other check passed, and the release run
r21 repeats the whole sign-off with the fixed fault. The figures of this
run are the ECO's record rows in ``runs/signoff.csv``.

1. Figures
==========

The main figures are listed below beside release 1.0's (run r06).

=================================  ==================  ==================
Figure                             Release 1.0, r06    ECO 1, r20
=================================  ==================  ==================
Setup, func, SS                    +64.0 ps            +64.0 ps
Setup, func, TT and FF             +217.3, +259.0 ps   +211.1, +258.6 ps
Hold, every mode, FF               +6.0 ps             +3.2 ps
Shift and capture setup, SS        +606.1, +568.8 ps   +471.3, +471.3 ps
Cells added, removed (frozen)      -                   621, 82
Start cells moved or resized       -                   0, 0
Nets routed again (frozen)         -                   1,423
Synthesized cells                  42,294              42,671
Cell area                          7,242 um2           7,308 um2
Power on the workload, TT          64.8 mW             64.8 mW
Leakage, TT                        1.04 mW             1.04 mW
Static drop                        1.09% (7.65 mV)     1.09% (7.65 mV)
Coverage, lines and branches       98.8%, 98.6%        98.8%, 98.6%
Mutants caught                     27 of 30, 19 of 20  27 of 30, 19 of 20
RTL points on random cycles        194 of 23,775       195 of 23,958
=================================  ==================  ==================

The worst setup path is release 1.0's, in the solver, and no path of the
change is within 100 ps of it at SS. The worst hold, +3.2 ps at FF, is
the scan input of the new flop ``u_engine.u_seq.guard_floor[7]``, which
the stitching put after ``u_apb.u_config_receive.data[57]``. The shift
and capture setup is the APB read from ``apb_paddr`` through the ECO's
new read mux to ``apb_prdata``, against the tester's 4.5 ns outside each
way. The worst drop is release 1.0's, at the report buffer. The four
surviving mutants are release 1.0's; none lies in the change.

2. Own checks
=============

The own checks that followed passed but one: the placement checks
against release 1.0's floorplan (the path file's 1,904 flops in their
region, 48,963 cells, 8.6% SLVT, chains of 1,074 to 1,075 and 216
flops), ``check_clock`` (insertion delay 312.6 ps and skew 59.9 ps at SS
against 310.8 ps and 58.4 ps for release 1.0; the macro inputs meet hold
at FF by 12.3 ps or more), the scan shift through all eight chains, the
four-state reset check, the view check (timing models at most 12.6 ps
pessimistic, at the ``rpt_ready`` hold arc, as for release 1.0), the
risk-path report and the drop-in check. The hand-off SDC check failed:

::

   Port slacks of the hand-off SDCs, tolerance 5.0 ps
   mode     corner against    rows worst gap ps  setup ps  hold ps  verdict
   func     SS     sign-off    881         1.95     113.4     32.9  pass
   func     TT     sign-off    872        -0.43     211.2     17.8  pass
   func     FF     sign-off    861         5.09     258.1      8.1  FAIL
       +5.09 ps at max setup u_apb.early_guard[2]$_DFFE_PP_/D
   ...
   check_handoff_sdc: FAIL

Every row over the tolerance is an APB input at FF, in each mode, where
the hand-off SDC gives 5.09 ps more setup slack than the sign-off (for
example 4.0485 ns against 4.0434 ns from ``apb_pwdata[14]`` to
``u_apb.early_guard[2]``). The hand-off SDC names one reference register
for each clock at every corner, the one whose arrival lies nearest the
mean at all three, which the sign-off's own helper picks. For ``pclk``
that is ``u_apb.config_req_before`` in both releases, 2.2 ps before the
FF mean in release 1.0 and 2.4 ps before it in the ECO, whose eight new
``pclk`` flops moved the mean. The sign-off, one corner at a time, counts
from that corner's mean. Release 1.0 measured 4.31 ps on the same rows.
The gap is 0.1% of the 3.6 ns budget, and the SDC is optimistic by it on
setup and pessimistic by 4 ps on hold, but the check misses its
tolerance, so it stands as an open item with this figure; no attempt to
close it was made in this session.

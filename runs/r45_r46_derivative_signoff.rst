.. ====================================================================
.. r45_r46_derivative_signoff.rst    Sign-off of the three-lane derivative
.. ====================================================================

===============================================
Runs r45 and r46: sign-off of the derivative
===============================================

Run r45 was the first whole ``make signoff DERIVATIVE=3lane`` of
``melrose_pxe_3lane``, on run r44's layout (working tree at commit
``3d14e1b``, the layout's inputs those of ``47b3773``). Run r46 repeated it
with ``SIGNOFF_FLAGS=--record`` on commit ``b6862b8``, with the same layout,
and wrote the derivative's rows of ``signoff.csv``. The hand-off views were
built and committed between the two runs (commit ``cfa2fd3``).

1. Run r45
==========

The sign-off passed 30 checks and failed only the record, since
``signoff.csv`` had no row for the derivative yet. Frozen, antenna and
levels do not apply. The project's own checks passed, except the view
check of ``make check_handoff``:

::

    Liberty SS: 232 pins, 752 arcs against flat timing, largest gap +14.42 ps at apb_pwrite hold_rising rise
      SS: apb_psel hold_rising rise min: Liberty -89.84 ps, flat -85.30 ps
    check_views: FAIL

The flat session had taken the worst hold path from ``apb_psel``, which
ran through the APB read mux to the output ``apb_pslverr`` (85.30 ps), as
the port's hold. That path is the model's combinational arc from
``apb_psel`` to ``apb_pslverr``, not its hold arc. The worst hold path to
a register, ``u_apb.threshold[16]``, has 90.49 ps of slack, which the
model's -89.84 ps meets within 0.65 ps on the pessimistic side. In the
four earlier configurations that feedthrough had more slack than every
register path, so the check had not met it. Commit ``a486a18`` makes the
flat session time each input's setup and hold at registers only. The check
then passed on the derivative, and on release 1.0's views it passed again
with the new session. The models' combinational arcs are not compared by
the check.

2. Run r46
==========

Run r46 ended in **SIGNOFF PASS**, with 30 checks passed and frozen,
antenna, levels and record not applicable (the record being written in
that run), in 15 minutes. Every own check passed. Its figures equal run
r45's and are listed below.

=====================================  ==========================================
Figure                                 Run r46
=====================================  ==========================================
Setup, func, SS, 941 ps                +34.4 ps (solver ``conjugate1`` to ``sum_q1[24]``)
Setup, func, TT and FF                 +195.0 ps and +241.8 ps
Hold, every mode, FF                   +7.1 ps (lane 1 ``gain_word[21]`` to lane 0 ``last``)
Setup, shift and capture, SS           +4.61 ns at 10 ns
Throughput case                        312,224 cycles (goal 330,000)
Die                                    146.124 um by 132.840 um, 19,411 um2 (goal 19,700)
Placed cells                           44,991, 8.5% SLVT, 480 of them spares
Cell area                              6,783.7 um2
Clock insertion and skew, SS           306.2 ps and 53.3 ps (own check)
Static drop                            0.667% on VDD, 0.975% on VSS (limit 1.09%)
Power on the workload, TT              62.31 mW
Coverage                               98.8% of lines, 98.6% of branches
Mutants                                27 of 30 and 20 of 20
Faults                                 7 of 7
RTL equivalence                        139 of 23,049 points on random cycles
=====================================  ==========================================

The power splits into 3.10 mW of clock tree, 4.47 mW of sequential and
4.92 mW of combinational cells (12.50 mW of standard cells) and 49.82 mW
of macros, of which 26.00 mW is the assumed macro power of the limits
(4 mW for each SRAM and 2 mW for the report buffer) and 23.82 mW the
macros' own views. The drop analysis takes that sum for each macro. At the
specification's macro power alone the block would draw about 38.50 mW, an
estimate from the same standard cells.

The worst VSS drop, 6.83 mV, lies at a macro clock buffer beside the report
buffer (135.2, 44.8 um), and the worst VDD drop, 4.67 mV, at a macro clock
buffer under the SRAM band (19.4, 130.4 um). The three mutant survivors are
release 1.0's equivalent mutants (verification plan, section 6), since the
derivative's patch touches none of their lines.

Not run here: the release run from a clean checkout, and the metal-only ECO
stage, which is not part of this release.

.. ====================================================================
.. r08_grade_baseline.rst    Release 1.0's layout timed at 833 ps
.. ====================================================================

==============================================
Run r08: release 1.0's layout timed at 833 ps
==============================================

Release 1.0's routed database (the layout of runs r06 and r07, rebuilt
from a clean checkout of commit ``06422da``) was opened at both corners
with its own SPEF and the 1.2 GHz grade's functional SDC, which differs
from release 1.0's only in the 833 ps period. The session used the flow's
stage opening and its placement timing report (``flow/stage_open.tcl``,
``flow/report_timing.tcl``) in the place-and-route tool, so the figures
are the flow's timer at SS with 5% OCV and 28 ps of setup uncertainty,
not the sign-off's. Nothing was repaired. The session script is not part
of the flow.

The timer reported the figures below.

::

   slack: clk       -51.8 ps at u_engine.u_solver.sum_i1[16]$_DFF_P_/D
   tns: clk       -5474.7 ps
   slow  setup  worst     -51.8 ps   tns     -5474.7 ps      318 failing ends
   fast  hold   worst       4.0 ps   tns         0.0 ps        0 failing ends

The 318 failing setup endpoints are grouped below by the units of their
start and end, with the worst slack of each group.

=================  =======  ======  ==================================================
Start to end       Failing  WNS ps  Worst path
=================  =======  ======  ==================================================
solver to solver   84       -51.8   ``conjugate1`` to ``sum_i1[16]``
input to input     35       -50.8   ``stage0_data[35]`` to ``real_low[22]``
seq to lanes       61       -44.2   ``stream_restart`` to lane 1 ``theta_word[22]``
peak to peak       20       -43.9   ``power[1]`` to the centre clock gate's enable
lanes to lanes     103      -42.4   lane 3 ``carry_q2[0]`` to ``accumulator_q[30]``
input to solver    10       -27.9   ``count_value[0]`` to ``partial[6]``
input to peak      2        -25.4   ``est_pair`` to ``state[1]``
lanes to seq       2        -14.1   lane 1 ``accumulator_q[0]`` to ``total_q[27]``
seq to seq         1        -5.5    ``unit_step16[0]`` to ``search_phase[23]``
=================  =======  ======  ==================================================

The worst path is the solver's sum after the conjugate multiply: a
ripple of eleven full adders (``FAx1``, nine of them LVT) behind a
conjugate select. Its launch register is clocked at 288.1 ps, through the
operand clock gate and a delay buffer that the clock gate balancing had
put in front of that gate, and its capture register at 237.1 ps, behind
the multiply-accumulate gate, so the path loses 51 ps to clock arrival
before the OCV derates. The input multiplier's worst path (the 16x12
product into ``real_low``) and the lanes' phase and accumulator paths
are of the same kind, with full-adder chains mapped for 941 ps.

Hold at FF and every setup check at FF pass. None of the 318 failing
paths starts or ends at a path file register (their start and end points
were listed and searched); whether one passes through the path file's
read logic was not searched in this run. The grade's work therefore lies in the
solver, the lanes and their sequencer inputs, the input multiplier and
the peak unit, in that order of endpoint count.

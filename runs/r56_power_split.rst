.. ====================================================================
.. r56_power_split.rst    Power split of ECO 1 before the low-power build
.. ====================================================================

=====================================================
Run r56: power of ECO 1 split by unit and group
=====================================================

Run r56 ran only the power check of ECO 1 (``melrose_pxe_eco1``) on its
routed layout, rebuilt from the committed files by ``make layout ECO=eco1``
on commit ``81666c8`` (this machine had been replaced, so release 1.0's
layout and ECO 1's were built again first):

::

   signoff run signoff/melrose_pxe_eco1.toml --only power --out build/signoff/r56-power-melrose_pxe_eco1

It passed its four items in about eight minutes and gave
``power_mw=64.833``, the figure of run r36 and of ECO 1's recorded row to
the digits written, so the layout is ECO 1's released one in power. Its
other figures, in mW: internal 31.54, switching 6.25, leakage 1.04, clock
3.56, sequential 5.09, combinational 6.38, macros 49.80 (23.80 of their
own views and 26.00 that the limits add); workload 668,398 ns.

The split below is the output of ``flow/power_split.py`` on the run's
folder. It reads each instance's power from ``power/instances.tsv`` and
each pin's toggle rate and duty from ``activity/activity.tcl``, the
workload's activity that the check applied. The groups are by cell and
name: clock gates and the tree's buffers (``clkbuf_*``, ``clock_*``) as
the clock tree, flip-flops as registers, placement repair buffers apart
from the other combinational cells. The 26.00 mW that the limits add for
the macros is not an instance's power and is not in these tables.

Power by group
==============

::

   power split of build/signoff/r56-power-melrose_pxe_eco1: 38.833 mW of instances' own power
   
   group                          mW
   macro                      23.797
   combinational               5.386
   register                    5.092
   clock tree                  3.563
   repair buffers              0.994
   port buffers                0.002
   taps and fill               0.000

Macros and their enabled share
==============================

Every macro clock pin runs at the clock's full rate (2.13e9 edges a
second) whether or not the macro is enabled. The enabled share is the
duty of the macro's ``ce_in`` (``wen_in`` and ``ren_in`` for the report
buffer) on the workload.

::

   
   macro                                    cell                        mW   leak   clock pins edges/s
   u_membank.u_h0_0.u_macro                 fakeram_256x64           2.990  0.129         clk:2.13e+09
   u_membank.u_h0_1.u_macro                 fakeram_256x64           2.989  0.129         clk:2.13e+09
   u_membank.u_h1_0.u_macro                 fakeram_256x64           2.988  0.129         clk:2.13e+09
   u_membank.u_h1_1.u_macro                 fakeram_256x64           2.988  0.129         clk:2.13e+09
   u_membank.u_res_0.u_macro                fakeram_256x64           3.001  0.129         clk:2.13e+09
   u_membank.u_res_1.u_macro                fakeram_256x64           2.994  0.129         clk:2.13e+09
   u_report.u_buffer.u_macro                fakeregfile_128x64       5.846  0.129 wclk:2.13e+09 rclk:2.13e+09

=============================  =========  ==========  =============  ====================
Macro                          Own view   Leakage     Enabled share  Gated, estimate
=============================  =========  ==========  =============  ====================
``u_membank.u_h0_0``           2.990      0.129       3.82%          0.238
``u_membank.u_h0_1``           2.989      0.129       2.27%          0.194
``u_membank.u_h1_0``           2.988      0.129       1.91%          0.184
``u_membank.u_h1_1``           2.988      0.129       1.13%          0.161
``u_membank.u_res_0``          3.001      0.129       25.73%         0.868
``u_membank.u_res_1``          2.994      0.129       15.28%         0.567
``u_report.u_buffer``          5.846      0.129       0.003% each    0.129
All seven                      23.797     0.903                      2.341
=============================  =========  ==========  =============  ====================

The estimate keeps each macro's leakage and scales the rest of its own
view's power by its enabled share, since the view charges the same energy
on every clock edge. Gating the macro clocks to their accesses therefore
saves about 21.46 mW, and leaves ``power_mw`` at about 43.37 mW before any
register change, 0.87 mW above the goal of 42.5 mW. The gate cells, their
leaf buffers and the enables' own power are left out of the estimate.

Power by unit
=============

::

   unit                                 clock tree     register combinationa repair buffe port buffers        macro     total
   u_report.u_buffer                         0.000        0.000        0.000        0.000        0.000        5.846     5.846
   (clock tree)                              3.409        0.000        0.000        0.000        0.000        0.000     3.409
   u_membank.u_res_0                         0.000        0.000        0.001        0.000        0.000        3.001     3.002
   u_membank.u_res_1                         0.000        0.000        0.000        0.000        0.000        2.994     2.995
   u_membank.u_h0_0                          0.000        0.000        0.000        0.000        0.000        2.990     2.990
   u_membank.u_h0_1                          0.000        0.000        0.000        0.000        0.000        2.989     2.989
   u_membank.u_h1_0                          0.000        0.000        0.000        0.000        0.000        2.988     2.988
   u_membank.u_h1_1                          0.000        0.000        0.000        0.000        0.000        2.988     2.988
   u_engine.g_lane[0]                        0.020        0.658        1.252        0.000        0.000        0.000     1.930
   u_engine.g_lane[1]                        0.018        0.631        1.248        0.000        0.000        0.000     1.898
   u_engine.g_lane[2]                        0.018        0.623        1.243        0.000        0.000        0.000     1.884
   u_engine.g_lane[3]                        0.019        0.636        1.221        0.000        0.000        0.000     1.877
   u_engine.u_seq                            0.010        0.881        0.248        0.000        0.000        0.000     1.139
   (top level)                               0.000        0.000        0.005        0.994        0.002        0.000     1.001
   u_engine.u_peak                           0.004        0.493        0.008        0.000        0.000        0.000     0.504
   u_input                                   0.000        0.344        0.007        0.000        0.000        0.000     0.351
   u_report                                  0.000        0.291        0.001        0.000        0.000        0.000     0.292
   u_membank                                 0.000        0.200        0.087        0.000        0.000        0.000     0.287
   u_engine.u_solver                         0.005        0.129        0.022        0.000        0.000        0.000     0.156
   u_membank.g_channel[1]                    0.003        0.063        0.000        0.000        0.000        0.000     0.066
   u_apb                                     0.000        0.058        0.000        0.000        0.000        0.000     0.059

Register groups clocked while they hold their value
===================================================

A group is a register name with its bit indices taken off. Listed are the
groups whose clock pins run at the full rate and whose outputs change in
at most a quarter of the cycles; the change share is the outputs' toggle
rate over the clock's rate, a lower bound of the cycles in which the group
loads (a load of the same value is not seen). The saving estimate is the
group's own power times the cycles in which its outputs do not change;
the tree's leaf buffers that feed only the group and the gate's own power
are left out.

::

   register groups clocked on every edge whose outputs change in at most 25% of the cycles, by power
   group                                                 bits      mW  change share  estimate saved mW
   u_engine.g_lane.u_lane.carry_q2                        128   0.228        0.1965              0.183
   u_engine.g_lane.u_lane.carry_i2                        128   0.226        0.1955              0.182
   u_report.skid                                          128   0.173        0.0000              0.173
   u_input.stage0_data                                     56   0.093        0.0017              0.093
   u_engine.u_seq.rpt_wr_data                              64   0.082        0.0000              0.082
   u_engine.u_seq.mem_wr_data                              64   0.082        0.0084              0.081
   u_report.rpt_data                                       64   0.082        0.0000              0.082
   u_engine.u_peak.divisor                                 42   0.054        0.0001              0.054
   u_engine.u_peak.remainder                               42   0.054        0.0000              0.054
   u_engine.u_peak.pf_wr_data                              40   0.051        0.0000              0.051
   u_engine.u_seq.guard_floor                              36   0.048        0.0000              0.048
   u_engine.u_peak.power_i                                 36   0.047        0.0011              0.047
   u_engine.u_peak.power                                   36   0.047        0.0013              0.047
   u_engine.u_solver.pf_wr_data                            36   0.045        0.0003              0.045
   u_engine.g_lane.u_lane.pf_rd_index                      32   0.042        0.0000              0.042
   u_membank.addr                                          24   0.037        0.1234              0.033
   u_engine.u_seq.bin_stride                               24   0.036        0.0000              0.036
   u_engine.u_seq.job_word                                 24   0.034        0.0001              0.034
   u_engine.u_seq.search_phase                             24   0.033        0.0000              0.033
   u_engine.u_seq.unit_step16                              24   0.033        0.0000              0.033
   u_engine.u_peak.origin                                  24   0.033        0.0000              0.033
   u_engine.u_peak.product                                 24   0.033        0.0001              0.033
   u_engine.u_peak.step                                    24   0.033        0.0000              0.033
   u_engine.g_lane.u_lane.write_word                       24   0.032        0.0000              0.032
   u_engine.g_lane.u_lane.pf_wr_word                       24   0.032        0.0000              0.032
   u_engine.u_seq.total_i                                  24   0.031        0.0073              0.031
   u_engine.u_seq.total_q                                  24   0.031        0.0072              0.031
   u_input.real_high                                       23   0.031        0.0013              0.030
   u_input.imag_high                                       23   0.030        0.0014              0.030
   u_input.g_copy.count_value                              22   0.030        0.0000              0.030
   u_input.imag_rounded                                    19   0.026        0.0012              0.026
   u_input.real_rounded                                    19   0.025        0.0012              0.025
   u_engine.u_peak.multiplicand                            16   0.022        0.0002              0.022
   u_apb.dropped                                           16   0.022        0.0000              0.022
   u_input.imag_low                                        17   0.022        0.0017              0.022
   u_input.real_low                                        17   0.022        0.0017              0.022
   u_apb.estimates                                         16   0.022        0.0000              0.022
   u_engine.u_peak.start                                   16   0.022        0.0000              0.022
   u_engine.u_seq.earliest_delay                           16   0.021        0.0000              0.021
   u_engine.u_peak.delay                                   16   0.020        0.0000              0.020
   u_engine.u_seq.stream_left                              11   0.019        0.1798              0.016
   u_engine.u_seq.read_path                                12   0.016        0.0001              0.016
   u_engine.u_seq.read_word                                10   0.015        0.0988              0.014
   u_engine.u_seq.last_sub                                 11   0.015        0.0000              0.015
   u_input.position                                        11   0.015        0.0006              0.015
   u_engine.u_seq.mem_rd_word                               9   0.014        0.1081              0.013
   u_engine.u_seq.words                                    10   0.014        0.0000              0.014
   u_input.stage1_index                                    10   0.014        0.0007              0.014
   u_input.stage0_index                                    10   0.014        0.0007              0.014
   u_input.stage2_index                                    10   0.014        0.0007              0.014
   u_engine.u_seq.last_pass_bin                             9   0.012        0.0000              0.012
   u_engine.u_seq.write_word                                9   0.012        0.0027              0.012
   u_engine.u_seq.mem_wr_word                               9   0.012        0.0027              0.012
   u_engine.g_lane.u_lane.fetch_action                      8   0.011        0.0003              0.011
   u_engine.g_lane.u_lane.operand_action                    8   0.011        0.0003              0.011
   u_report.stored                                          8   0.011        0.0000              0.011
   u_membank.ce                                             6   0.011        0.1672              0.009
   u_engine.u_solver.pf_rd_a_index                          8   0.010        0.0008              0.010
   u_engine.u_solver.pf_rd_b_index                          8   0.010        0.0007              0.010
   u_engine.u_seq.read_bin                                  8   0.010        0.0003              0.010
   217 groups, 2.818 mW in all

217 groups, 2.82 mW of register power, are clocked on every edge while
their outputs change in at most a quarter of the cycles. The plan's
candidates are among the largest: the report unit's skid and output words
(``u_report.skid``, ``u_report.rpt_data``, 192 bits, 0.255 mW, never
changing on the workload's scale), the sequencer's write-data words
(``rpt_wr_data``, ``mem_wr_data``, 128 bits, 0.164 mW), the peak unit's
divider and power registers (``divisor``, ``remainder``, ``power``,
``power_i``, ``pf_wr_data`` and others, over 200 bits, about 0.25 mW)
and the input unit's stages (``stage0_data`` and the stage indices). The
lanes' ``carry_q2`` and ``carry_i2`` (256 bits, 0.454 mW, changing in 20%
of the cycles) are the largest single groups.

What the split decided
======================

* The macro gates come first: about 21.5 mW of the 22.3 mW to be saved.
* The report unit's words (0.255 mW) and pointers (``write_pointer``,
  ``read_pointer``, ``stored``, ``full``, ``fetch_valid``, about 0.04 mW,
  with the reset in the gate's enable) are gated in the first patch, for
  about 0.29 mW.
* That leaves about 0.6 mW for further register groups from the table
  above (the sequencer's write-data words, the peak unit's divider and
  power registers, the input unit's stages, the lanes' carry registers),
  which are not yet in the patch.

What was not run: no layout of the patched RTL has been made, so none of
these estimates has been measured.

.. ====================================================================
.. r06_closure.rst    Closure run from a clean checkout
.. ====================================================================

=============================================
Run r06: closure from a clean checkout
=============================================

Commit ``742f491`` was cloned into an empty folder and built with
``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS, the hand-off
views, the whole sign-off in the modes func, shift and capture, the own
checks, the hand-off checks and the risk-path report. It took
59 minutes. The sign-off ended with

::

   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  faults       8 of 8 items passed, 187 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS melrose_pxe: 30 passed; not applicable: frozen, antenna, levels, record

and the record row was written to ``runs/signoff.csv``. Every own check,
hand-off check and the risk-path report passed:

::

   PASS  path file flops        1904 of 1904 inside the region
   PASS  scan chains            8 chains, 1067 1067 1067 1068 1067 1067 1068 208 flops, 7679 scan flops each once
     insertion delay         310.8 ps   limit 350.0 ps   pass
     skew                     58.4 ps   limit  80.0 ps   pass
   Hold at the macro inputs, fast corner: worst 12.3 ps, 0 of 524 inputs failing
   scan flops 7679, in chains 7679, in no chain 0, in two chains 0
   scan shift: all 8 chains passed
   reset check: every control output known in all 6 phases
   capture  FF     sign-off   1075         4.31     751.8      6.9  pass
   check_handoff_sdc: pass
   Liberty SS: 232 pins, 752 arcs against flat timing, largest gap +12.61 ps at rpt_ready hold_rising fall
   check_views: pass
   PASSED: 0 errors

The routed DEF is byte for byte the one of the working build that the changes below were
judged on (run r06a, commit ``a6260bf``, whose whole sign-off failed only
the capture crossing fixed below and the record).

1. Global route overflow
========================

Run r05's last global route left 7 gcell edges one track over the
adjusted capacity (its congestion table gave 1 track at most per edge, on
M2 five times and on M4 and M6 once, which its record summed as 3 tracks
on 3 edges). All seven lay at x = 107.7 to 108.9 um and y = 18 to 36 um,
the path file region's east edge, and every net through them was a path
file entry register output read by cells named ``u_engine.u_solver.*``:

::

   srcs: ... net:u_engine._0731_ net:u_engine._0767_ ... net:u_engine._1559_
   comment: capacity:16 usage:17 congestion:1
   bbox = (107.7300, 18.2400) - (108.3000, 18.8100) on Layer -

Flat synthesis had named 752 cells (108 um2) of the solver's two read
ports after the solver, so the solver's region drew them east and about
1,370 entry bits crossed the column edge. The floorplan now puts every
cell of a reader that reads a path file register, or two cells already
taken, in the path file region, and sizes the region with them (688.0
um2 of cells against 577.1), so 72 muxed bits cross. Global and detailed
routing became separate stages, and the global stage stops the flow when
its congestion report lists any edge.

The hot spots of the congestion map are listed below, before and after.

====================================  =========================  =========================
Figure                                r05                        r06
====================================  =========================  =========================
Overflow of the first routes          5,884 tracks, 3,184 edges  5,273 tracks, 2,393 edges
Edges over capacity at the end        7                          0
Tiles over 90% of their tracks        6                          0
Fullest tile                          97.6% at (86.4, 123.1)     77.1% at (73.4, 90.7)
Tightest area of the router's report  115%                       109%
Placed setup slack (SS)               +32.7 ps                   +45.8 ps
====================================  =========================  =========================

2. Capture mode
===============

Capture (``test_mode`` 1, ``scan_en`` 0, both clocks at 100 MHz, one
pulsed in each capture cycle) has its SDC, clocks and port budgets. The
ECO stage repairs it in two scenes of its own. Before the repair the
reset synchronizers' removal checks missed by 42.5 ps at SS, with
``rst_n`` and ``presetn`` timed as tester inputs through the test-mode
bypass, and 168 hold buffers closed them. The first whole sign-off of the
new layout failed crossings in capture, where ``rst_n`` reaches the pclk
synchronizer of the clk reset state through the clear of the clk
synchronizer. It is now a synchroniser crossing of capture mode.

3. Figures
==========

The main figures against run r05 are listed below.

==================================  ===============  ===============
Figure                              r05              r06
==================================  ===============  ===============
Sign-off verdict                    PASS             PASS
Modes                               func, shift      func, shift, capture
Setup slack, func, SS               +63.6 ps         +64.0 ps
Hold slack, every mode, FF          +8.7 ps          +6.0 ps
Shift setup, SS                     +595.5 ps        +606.1 ps
Capture setup, SS                   untimed          +568.8 ps
Capture hold, FF                    untimed          +6.0 ps
Insertion delay (own check)         310.6 ps         310.8 ps
Skew (own check)                    58.5 ps          58.4 ps
Placed cells                        49,129           48,424
SLVT share, routed                  9.1%             8.6%
Wire length                         361,440 um       346,190 um
Static IR drop                      1.09%            1.09%
Power on the workload               64.5 mW          64.8 mW
Die area, goal 20,300 um2           20,208 um2       20,208 um2
Project faults caught               none listed      8 of 8
==================================  ===============  ===============

4. Known-risk paths
===================

The sign-off's reports of this run were read by ``make risk_paths``. For
each risk class it gives the worst setup path at SS and the worst hold path
at FF, traced again in a fresh session of one corner on the sign-off's
SPEF, and that session's slack matched the sign-off's for the same
endpoint to 0.00 ps in every case. It then gives the clock arrival at the
path file and the lanes, and each exception with the endpoints that it
covers. No exception starts, passes or ends in the path file, whose read
logic (2,088 cells) is counted with it. The report ended with ``PASSED: 0
errors``. Its main part is quoted below.

::

   1. Worst paths by class

     1.1 Path file read to a lane operand register (func)
       setup SS  slack    306.4 ps (MET)  setup, clk to clk
         start    u_engine.g_lane[2].u_lane.pf_rd_group[1]$_DFFE_PP_/QN  (SDFHx1_ASAP7_75t_L)     353.3
         path file                              9 cells  to    816.2  AND2x2_ASAP7_75t_L, AND3x1_ASAP7_75t_L, BUFx5_ASAP7_75t_L, ...
         end      u_engine.g_lane[2].u_lane.operand[2]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     820.8
         check    session 306.4 ps, sign-off 306.4 ps for this end and start, difference +0.00 ps
       hold FF  slack     20.9 ps (MET)  hold, clk to clk
         start    u_engine.u_pathfile.g_path[5].position_word[12]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     186.3
         path file                              1 cells  to    197.7  OAI21x1_ASAP7_75t_L
         end      u_engine.g_lane[1].u_lane.operand[12]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     198.5
         check    session 20.9 ps, sign-off 20.9 ps for this end and start, difference -0.00 ps

     1.2 Path file read to a solver operand register (func)
       setup SS  slack    237.4 ps (MET)  setup, clk to clk
         start    u_engine.u_solver.pf_rd_a_index[0]$_DFFE_PP_/QN  (SDFHx1_ASAP7_75t_L)     360.4
         path file                             10 cells  to    912.4  AND4x1_ASAP7_75t_L, AND5x1_ASAP7_75t_L, BUFx3_ASAP7_75t_L, ...
         end      u_engine.u_solver.operand_a[19]$_DFF_P_/D  (SDFHx4_ASAP7_75t_SL)     912.6
         check    session 237.4 ps, sign-off 237.4 ps for this end and start, difference -0.00 ps
       hold FF  slack     20.6 ps (MET)  hold, clk to clk
         start    u_engine.u_pathfile.g_entry[26].entry_word[34]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     165.5
         path file                              3 cells  to    195.6  AND5x1_ASAP7_75t_L, INVx1_ASAP7_75t_L, OA332x1_ASAP7_75t_L
         end      u_engine.u_solver.operand_a[34]$_DFF_P_/D  (SDFHx4_ASAP7_75t_SL)     195.7
         check    session 20.6 ps, sign-off 20.6 ps for this end and start, difference +0.00 ps

     1.3 SRAM read, macro to the channel register (func)
       setup SS  slack    532.8 ps (MET)  setup, clk to clk
         start    u_membank.u_h0_0.u_macro/rd_out[33]  (fakeram_256x64)     515.6
         u_membank                              1 cells  to    595.2  AO32x1_ASAP7_75t_L
         end      u_membank.g_channel[0].channel_value[33]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     601.4
         check    the end's worst path starts at u_membank.read2_half$_DFF_P_/QN: session 444.1 ps, sign-off 444.1 ps, difference +0.00 ps
       hold FF  slack    169.1 ps (MET)  hold, clk to clk
         start    u_membank.u_h0_1.u_macro/rd_out[11]  (fakeram_256x64)     348.8
         u_membank                              1 cells  to    362.3  AO32x1_ASAP7_75t_L
         end      u_membank.g_channel[0].channel_value[11]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     362.3
         check    the end's worst path starts at u_membank.read2_half$_DFF_P_/QN: session 78.5 ps, sign-off 78.5 ps, difference -0.00 ps

     1.4 SRAM read, channel register to the read data register (func)
       setup SS  slack    621.0 ps (MET)  setup, clk to clk
         start    u_membank.g_channel[0].channel_value[0]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     390.5
         u_membank                              2 cells  to    494.9  INVx1_ASAP7_75t_L, OA332x1_ASAP7_75t_L
         end      u_membank.mem_rd_data[0]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     496.1
         check    the end's worst path starts at u_membank.read3_pair[0]$_DFF_P_/QN: session 538.4 ps, sign-off 538.4 ps, difference +0.00 ps
       hold FF  slack     26.9 ps (MET)  hold, clk to clk
         start    u_membank.g_channel[1].channel_value[4]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     175.8
         u_membank                              2 cells  to    191.7  INVx1_ASAP7_75t_L, OA332x1_ASAP7_75t_L
         end      u_membank.mem_rd_data[4]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     191.8
         check    session 26.9 ps, sign-off 26.9 ps for this end and start, difference -0.00 ps

     1.5 SRAM read, read data register to the sequencer (func)
       setup SS  slack    670.6 ps (MET)  setup, clk to clk
         start    u_membank.mem_rd_data[24]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     333.2
         top level                              1 cells  to    402.2  BUFx2_ASAP7_75t_L
         u_engine.u_seq                         2 cells  to    484.3  AO32x1_ASAP7_75t_L, INVx1_ASAP7_75t_L
         end      u_engine.u_seq.sample[24]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     484.4
         check    the end's worst path starts at u_membank.mem_rd_valid$_DFF_P_/QN: session 548.2 ps, sign-off 548.2 ps, difference +0.00 ps
       hold FF  slack     21.3 ps (MET)  hold, clk to clk
         start    u_membank.mem_rd_data[37]$_DFF_P_/QN  (SDFHx2_ASAP7_75t_L)     188.1
         u_engine.u_seq                         1 cells  to    205.2  INVx1_ASAP7_75t_L
         end      u_engine.u_seq.high_half[5]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     205.3
         check    session 21.3 ps, sign-off 21.3 ps for this end and start, difference -0.00 ps

     1.6 SRAM read, sequencer sample to a lane (func)
       setup SS  slack    531.3 ps (MET)  setup, clk to clk
         start    u_engine.u_seq.sample[23]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     371.9
         u_engine                               1 cells  to    436.5  INVx1_ASAP7_75t_L
         u_engine.g_lane[2].u_lane              3 cells  to    588.1  INVx1_ASAP7_75t_L, INVx2_ASAP7_75t_L, OA332x1_ASAP7_75t_L
         end      u_engine.g_lane[2].u_lane.x1_q[7]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     588.5
         check    the end's worst path starts at u_engine.u_seq.reconstruct$_DFFE_PP_/QN: session 370.1 ps, sign-off 370.1 ps, difference -0.00 ps
       hold FF  slack     51.9 ps (MET)  hold, clk to clk
         start    u_engine.u_seq.sample[20]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     195.4
         u_engine                               1 cells  to    209.4  INVx2_ASAP7_75t_L
         u_engine.g_lane[0].u_lane              1 cells  to    233.3  AO21x1_ASAP7_75t_L
         end      u_engine.g_lane[0].u_lane.x1_q[4]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)     233.3
         check    the end's worst path starts at u_engine.g_lane[0].u_lane.g_slot[1].gain_word[20]$_DFF_P_/QN: session 14.7 ps, sign-off 14.7 ps, difference +0.00 ps

     1.7 SRS input, from the srs_* inputs (func)
       setup SS  slack    177.6 ps (MET)  setup, clk to clk
         start    srs_valid  (port)     650.2
         top level                              3 cells  to    738.1  HB1xp67_ASAP7_75t_L
         u_input                                4 cells  to    966.4  AND2x2_ASAP7_75t_L, AO21x1_ASAP7_75t_L, AO32x1_ASAP7_75t_L, ...
         end      u_input.position[3]$_DFFE_PP_/D  (SDFHx1_ASAP7_75t_L)     966.5
         check    session 177.6 ps, sign-off 177.6 ps for this end and start, difference +0.00 ps
       hold FF  slack     10.8 ps (MET)  hold, clk to clk
         start    srs_data[12]  (port)     151.8
         top level                              2 cells  to    202.5  HB1xp67_ASAP7_75t_L, HB4xp67_ASAP7_75t_L
         end      u_input.stage0_data[12]$_DFF_P_/D  (SDFHx2_ASAP7_75t_SL)     202.5
         check    session 10.8 ps, sign-off 10.8 ps for this end and start, difference +0.00 ps

     1.8 SRS input, to the srs_* outputs (func)
       setup SS  slack    165.5 ps (MET)  setup, - to clk
         start    rst_n  (port)       0.0
         top level                              8 cells  to    398.7  BUFx3_ASAP7_75t_L, BUFx5_ASAP7_75t_SL, HB1xp67_ASAP7_75t_L, ...
         end      srs_ready  (port)     400.5
         check    session 165.5 ps, sign-off 165.5 ps for this end and start, difference +0.00 ps
         also in the sign-off's setup.rpt with slack 165.5 ps
       hold FF  slack     69.8 ps (MET)  output hold, clk to clk
         start    u_input.ready$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     192.7
         top level                              2 cells  to    228.0  HB1xp67_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
         end      srs_ready  (port)     229.6
         check    session 69.8 ps, sign-off 69.8 ps for this end and start, difference +0.00 ps

     1.9 Report output, from the rpt_* inputs (func)
       setup SS  slack    133.4 ps (MET)  setup, clk to clk
         start    rpt_ready  (port)     745.2
         top level                              2 cells  to    804.0  BUFx6f_ASAP7_75t_SL, NOR2x1_ASAP7_75t_SL
         u_report                               1 cells  to    854.4  OA332x1_ASAP7_75t_SL
         top level                              1 cells  to    896.4  BUFx5_ASAP7_75t_SL
         u_report                               2 cells  to    994.1  AO32x1_ASAP7_75t_L, INVx4_ASAP7_75t_SL
         end      u_report.skid[0][62]$_DFFE_PP_/D  (SDFHx1_ASAP7_75t_L)     994.1
         check    session 133.4 ps, sign-off 133.4 ps for this end and start, difference -0.00 ps
       hold FF  slack     19.2 ps (MET)  hold, clk to clk
         start    rpt_ready  (port)     151.8
         top level                              1 cells  to    172.8  BUFx6f_ASAP7_75t_SL
         u_report                               3 cells  to    205.1  AO32x1_ASAP7_75t_L, FAx1_ASAP7_75t_L, OR2x2_ASAP7_75t_L
         top level                              1 cells  to    215.7  HB1xp67_ASAP7_75t_L
         end      u_report.skid_count[1]$_DFFE_PP_/D  (SDFHx1_ASAP7_75t_L)     215.7
         check    session 19.2 ps, sign-off 19.2 ps for this end and start, difference +0.00 ps

     1.10 Report output, to the rpt_* outputs (func)
       setup SS  slack    151.0 ps (MET)  setup, - to clk
         start    rst_n  (port)       0.0
         top level                              7 cells  to    308.5  BUFx2_ASAP7_75t_L, BUFx3_ASAP7_75t_L, BUFx5_ASAP7_75t_SL, ...
         end      rpt_valid  (port)     320.0
         check    session 151.0 ps, sign-off 151.0 ps for this end and start, difference +0.00 ps
         also in the sign-off's setup.rpt with slack 151.0 ps
       hold FF  slack     52.4 ps (MET)  output hold, clk to clk
         start    u_report.rpt_data[51]$_DFFE_PP_/QN  (SDFHx1_ASAP7_75t_L)     185.0
         top level                              2 cells  to    209.3  BUFx2_ASAP7_75t_L, INVx1_ASAP7_75t_L
         end      rpt_data[51]  (port)     212.2
         check    session 52.4 ps, sign-off 52.4 ps for this end and start, difference -0.00 ps

     1.11 APB, from the apb_* inputs (func)
       setup SS  slack    406.1 ps (MET)  output setup, pclk to pclk
         start    apb_pwdata[14]  (port)    3712.7
         top level                             12 cells  to   4073.5  AND4x1_ASAP7_75t_SL, AO21x1_ASAP7_75t_SL, AO331x1_ASAP7_75t_SL, ...
         end      apb_pslverr  (port)    4078.6
         check    session 406.1 ps, sign-off 406.1 ps for this end and start, difference -0.00 ps
         also in the sign-off's setup.rpt with slack 406.1 ps
       hold FF  slack     15.7 ps (MET)  hold, pclk to pclk
         start    apb_pwdata[30]  (port)      61.1
         top level                              1 cells  to     80.8  BUFx2_ASAP7_75t_SL
         u_apb                                  1 cells  to     96.8  AO32x1_ASAP7_75t_L
         end      u_apb.threshold[30]$_DFFE_PP_/D  (SDFHx1_ASAP7_75t_L)      96.9
         check    session 15.7 ps, sign-off 15.7 ps for this end and start, difference -0.00 ps

     1.12 APB, to the apb_* outputs (func)
       setup SS  slack    406.1 ps (MET)  output setup, pclk to pclk
         start    apb_pwdata[14]  (port)    3712.7
         top level                             12 cells  to   4073.5  AND4x1_ASAP7_75t_SL, AO21x1_ASAP7_75t_SL, AO331x1_ASAP7_75t_SL, ...
         end      apb_pslverr  (port)    4078.6
         check    session 406.1 ps, sign-off 406.1 ps for this end and start, difference -0.00 ps
         also in the sign-off's setup.rpt with slack 406.1 ps
       hold FF  slack     31.0 ps (MET)  output hold, pclk to pclk
         start    apb_psel  (port)      61.1
         top level                              3 cells  to     95.9  AND4x1_ASAP7_75t_SL, BUFx3_ASAP7_75t_L, BUFx6f_ASAP7_75t_SL
         end      apb_pslverr  (port)     100.1
         check    session 31.0 ps, sign-off 31.0 ps for this end and start, difference +0.00 ps

     1.13 Crossing pclk to clk (func)
       setup SS  slack    790.0 ps (MET)  setup, pclk to clk
         start    u_apb.u_config_send.req$_DFFE_PP_/QN  (SDFHx1_ASAP7_75t_L)     193.7
         u_apb                                  1 cells  to    224.5  INVx1_ASAP7_75t_L
         u_apb.u_config_receive.u_req_sync      1 cells  to    250.5  AND2x2_ASAP7_75t_L
         end      u_apb.u_config_receive.u_req_sync.stage_first$_DFF_P_/D  (DFFHQNx1_ASAP7_75t_L)     250.5
         check    the end's worst path starts at rst_n: session 562.2 ps, sign-off 562.2 ps, difference -0.00 ps
       hold FF  not timed: removed by 'set_false_path -hold -from clocks:pclk -to clocks:clk'

     1.14 Crossing clk to pclk (func)
       setup SS  slack    780.6 ps (MET)  setup, clk to pclk
         start    u_apb.u_status_send.req$_DFFE_PP_/QN  (SDFHx1_ASAP7_75t_L)     397.6
         u_apb                                  1 cells  to    422.2  INVx1_ASAP7_75t_L
         u_apb.u_status_receive.u_req_sync      1 cells  to    446.5  AND2x2_ASAP7_75t_L
         end      u_apb.u_status_receive.u_req_sync.stage_first$_DFF_P_/D  (DFFHQNx1_ASAP7_75t_L)     446.6
         check    session 780.6 ps, sign-off 780.6 ps for this end and start, difference +0.00 ps
       hold FF  not timed: removed by 'set_false_path -hold -from clocks:clk -to clocks:pclk'

     1.15 Crossing rst_n (func)
       setup SS  slack    151.0 ps (MET)  setup, - to clk
         start    rst_n  (port)       0.0
         top level                              7 cells  to    308.5  BUFx2_ASAP7_75t_L, BUFx3_ASAP7_75t_L, BUFx5_ASAP7_75t_SL, ...
         end      rpt_valid  (port)     320.0
         check    session 151.0 ps, sign-off 151.0 ps for this end and start, difference +0.00 ps
         also in the sign-off's setup.rpt with slack 151.0 ps
       hold FF  not timed: removed by 'set_false_path -hold -from ports:presetn ports:rst_n'

     1.16 Crossing presetn (func)
       setup SS  slack   4135.8 ps (MET)  setup, - to pclk
         start    presetn  (port)       0.0
         top level                              4 cells  to    258.1  BUFx2_ASAP7_75t_L, INVx1_ASAP7_75t_L, OA222x2_ASAP7_75t_L
         end      apb_pready  (port)     264.2
         check    session 4135.8 ps, sign-off 4135.8 ps for this end and start, difference -0.00 ps
       hold FF  not timed: removed by 'set_false_path -hold -from ports:presetn ports:rst_n'

     1.17 Scan shift, every path of the mode (shift)
       setup SS  slack    606.1 ps (MET)  output setup, pclk to pclk
         start    apb_pwdata[14]  (port)    4612.7
         top level                             12 cells  to   4973.5  AND4x1_ASAP7_75t_SL, AO21x1_ASAP7_75t_SL, AO331x1_ASAP7_75t_SL, ...
         end      apb_pslverr  (port)    4978.6
         check    session 606.1 ps, sign-off 606.1 ps for this end and start, difference -0.00 ps
         also in the sign-off's setup.rpt with slack 606.1 ps
       hold FF  slack      6.0 ps (MET)  hold, clk to clk
         start    u_engine.g_lane[1].u_lane.sum_i2[15]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     193.6
         end      u_engine.g_lane[1].u_lane.carry_i2[15]$_DFF_P_/SI  (SDFHx1_ASAP7_75t_L)     193.8
         check    session 6.0 ps, sign-off 6.0 ps for this end and start, difference +0.00 ps
         also in the sign-off's hold.rpt with slack 6.0 ps

     1.18 Scan capture, every path of the mode (capture)
       setup SS  slack    568.8 ps (MET)  output setup, clk to clk
         start    rst_n  (port)    4775.2
         top level                              8 cells  to   5176.5  BUFx3_ASAP7_75t_L, BUFx5_ASAP7_75t_SL, HB1xp67_ASAP7_75t_L, ...
         end      srs_ready  (port)    5178.3
         check    session 568.8 ps, sign-off 568.8 ps for this end and start, difference +0.00 ps
         also in the sign-off's setup.rpt with slack 568.8 ps
       hold FF  slack      6.0 ps (MET)  hold, clk to clk
         start    u_engine.g_lane[1].u_lane.sum_i2[15]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_L)     193.6
         end      u_engine.g_lane[1].u_lane.carry_i2[15]$_DFF_P_/SI  (SDFHx1_ASAP7_75t_L)     193.8
         check    session 6.0 ps, sign-off 6.0 ps for this end and start, difference +0.00 ps
         also in the sign-off's hold.rpt with slack 6.0 ps

   2. Clock arrival at the path file and the lanes

     Latency of the rising clk edge from the clk pin to each register's clock pin, midway between
     early and late as the sign-off records it (sink rows of the func mode), in ps.

       corner group        registers      min      max     mean   spread
       FF     path file         1904    145.9    173.2    161.4     27.3
       FF     lanes             2140    147.5    181.1    163.1     33.5
       FF     both              4044    145.9    181.1    162.3     35.1   lanes' mean minus path file's +1.7
       SS     path file         1904    226.4    265.7    251.4     39.3
       SS     lanes             2140    230.7    274.6    251.1     43.8
       SS     both              4044    226.4    274.6    251.2     48.2   lanes' mean minus path file's -0.3
       TT     path file         1904    173.9    205.1    192.6     31.2
       TT     lanes             2140    176.2    212.2    193.3     36.0
       TT     both              4044    173.9    212.2    193.0     38.3   lanes' mean minus path file's +0.6

   3. Timing exceptions

     3.1 Mode func

       Each exception as written, with the endpoints that the sign-off finds it covering.

          244 endpoints  melrose_pxe.func.sdc:115  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
          244 endpoints  melrose_pxe.func.sdc:117  set_false_path -hold -from [get_ports rst_n]
          101 endpoints  melrose_pxe.func.sdc:120  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
          101 endpoints  melrose_pxe.func.sdc:122  set_false_path -hold -from [get_ports presetn]
           86 endpoints  melrose_pxe.func.sdc:125  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
           86 endpoints  melrose_pxe.func.sdc:127  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
           38 endpoints  melrose_pxe.func.sdc:130  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
           38 endpoints  melrose_pxe.func.sdc:132  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

       The same exceptions as the timer holds them. Paths counts endpoints of min and max paths that
       each exception's -from, -through and -to match, and path file those of paths that also start,
       pass or end in a path file cell.

       paths     38  path file   0  set_max_delay -ignore_clock_latency -from clocks:clk -to clocks:pclk 0.941000
       paths     86  path file   0  set_max_delay -ignore_clock_latency -from clocks:pclk -to clocks:clk 0.941000
       paths    101  path file   0  set_max_delay -ignore_clock_latency -from ports:presetn 8.000000
       paths    244  path file   0  set_max_delay -ignore_clock_latency -from ports:rst_n 0.941000
       paths     38  path file   0  set_false_path -hold -from clocks:clk -to clocks:pclk
       paths     86  path file   0  set_false_path -hold -from clocks:pclk -to clocks:clk
       paths    344  path file   0  set_false_path -hold -from ports:presetn ports:rst_n

       The path file is 2055 cells named u_engine.u_pathfile.* and 2088 cells of read logic in the
       fan-in of the readers' operand registers (23184 pins). A query through those pins alone finds
       paths to 4232 endpoints, so the filter does select paths.
       Of the sign-off's own lists, the audit's 124 crossing endpoints with their starts
       and sta.tsv's 342 endpoint slacks that start at presetn, rst_n
       name 0 path file registers.

     3.2 Mode shift

       Each exception as written, with the endpoints that the sign-off finds it covering.

           86 endpoints  melrose_pxe.shift.sdc:91  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
           86 endpoints  melrose_pxe.shift.sdc:93  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
           37 endpoints  melrose_pxe.shift.sdc:96  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
           37 endpoints  melrose_pxe.shift.sdc:98  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

       The same exceptions as the timer holds them. Paths counts endpoints of min and max paths that
       each exception's -from, -through and -to match, and path file those of paths that also start,
       pass or end in a path file cell.

       paths     37  path file   0  set_max_delay -ignore_clock_latency -from clocks:clk -to clocks:pclk 10.000000
       paths     86  path file   0  set_max_delay -ignore_clock_latency -from clocks:pclk -to clocks:clk 10.000000
       paths     37  path file   0  set_false_path -hold -from clocks:clk -to clocks:pclk
       paths     86  path file   0  set_false_path -hold -from clocks:pclk -to clocks:clk

       The path file is 2055 cells named u_engine.u_pathfile.* and 2088 cells of read logic in the
       fan-in of the readers' operand registers (23184 pins). A query through those pins alone finds
       paths to 4232 endpoints, so the filter does select paths.
       Of the sign-off's own lists, the audit's 123 crossing endpoints with their starts
       name 0 path file registers.

     3.3 Mode capture

       Each exception as written, with the endpoints that the sign-off finds it covering.

           86 endpoints  melrose_pxe.capture.sdc:86  set_max_delay $capture_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
           86 endpoints  melrose_pxe.capture.sdc:88  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
           38 endpoints  melrose_pxe.capture.sdc:91  set_max_delay $capture_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
           38 endpoints  melrose_pxe.capture.sdc:93  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

       The same exceptions as the timer holds them. Paths counts endpoints of min and max paths that
       each exception's -from, -through and -to match, and path file those of paths that also start,
       pass or end in a path file cell.

       paths     38  path file   0  set_max_delay -ignore_clock_latency -from clocks:clk -to clocks:pclk 10.000000
       paths     86  path file   0  set_max_delay -ignore_clock_latency -from clocks:pclk -to clocks:clk 10.000000
       paths     38  path file   0  set_false_path -hold -from clocks:clk -to clocks:pclk
       paths     86  path file   0  set_false_path -hold -from clocks:pclk -to clocks:clk

       The path file is 2055 cells named u_engine.u_pathfile.* and 2088 cells of read logic in the
       fan-in of the readers' operand registers (23184 pins). A query through those pins alone finds
       paths to 4232 endpoints, so the filter does select paths.
       Of the sign-off's own lists, the audit's 124 crossing endpoints with their starts
       name 0 path file registers.

5. Not checked or open
======================

The following stayed unchecked or open.

* The SRAM and report buffer views are typical-only, so timing, power and
  IR figures that touch them are estimates. The macros' power is the
  assumed 4 mW and 2 mW.
* The DRC deck ran on 42 of the die's 210 windows, as the sign-off samples
  them.
* The crossing from the reset synchronizers' outputs into synchronous
  resets is listed as "other" with its reason, and the sign-off does not
  verify it.
* The RTL equivalence check compared the design with ``scan_en`` and
  ``test_mode`` at 0 only, left the scan outputs out, and rested 194 of
  23,775 compare points on 20,000 random cycles instead of a proof.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* The flow's own timing reports of shift leave out the
  registers behind clock gates whose test enable is held at 1, which the
  sign-off times. Every mode passed at sign-off.
* The hand-off SDCs give the sign-off's port slacks within 5 ps, and the
  timing models are up to 12.6 ps pessimistic against flat timing.
* S2 of the design review has no project fault, since no bench run catches
  an acknowledge synchronizer reset to 0 (verification plan, section 7).

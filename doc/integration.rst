.. ====================================================================
.. integration.rst    SoC integration notes of melrose_pxe
.. ====================================================================

==============================
Melrose-PXE integration notes
==============================

1. Design
=========

``melrose_pxe`` is a flat ASAP7 block that estimates the multipath arrival
profile of one antenna port from its SRS comb subcarriers and reports the
paths found (specification, section 1). The SoC places two copies. Each copy
has separate clocks, resets, APB slave, SRS input, report output, scan chains
and supply pins, and the two copies share no state.

The main figures of one copy are listed below. A measured figure comes from
run r06, the whole sign-off of commit ``742f491`` from a clean checkout.
The power split comes from run r34, which ran the power check again on the
same layout and gave run r06's power to the last digit. Figures that touch
the SRAMs or the report buffer rest on typical-only views and are
estimates.

=========================  ==============================================  ==================
Item                       Value                                           Status
=========================  ==============================================  ==================
Compute clock ``clk``      1.0625 GHz (941 ps) at SS, 0.63 V and 100 C     constraint
APB clock ``pclk``         125 MHz (8 ns), asynchronous to ``clk``         constraint
Scan shift and capture     100 MHz on both clocks                          constraint
``clk`` insertion delay    310.8 ps at SS, limit 350 ps                    measured
``clk`` skew               58.4 ps at SS, limit 80 ps                      measured
Placed cells               48,424, planned about 51,000                    measured
Outline                    149.094 um by 135.540 um, width to height 1.1   measured
Macros                     six ``fakeram_256x64``, one
                           ``fakeregfile_128x64``
Static IR drop             1.09% (7.65 mV) from the M7 pins, limit 2%      measured, limit
                                                                           shared with the SoC
Power                      64.75 mW on the workload (run r34), of which    estimate
                           14.96 mW in the standard cells, 23.80 mW in
                           the macros by their own views and 26.00 mW
                           of assumed macro power (section 7)
Power at 4 mW and 2 mW     40.96 mW, the standard cells of run r34 with    estimate
                           the specification's 4 mW for each SRAM and
                           2 mW for the report buffer (section 7)
Throughput                 236,314 cycles an estimate for 816              measured, goal
                           subcarriers, 128 bins and eight paths           330,000
=========================  ==============================================  ==================

The block passed the whole sign-off in run r06, in the modes func, shift
and capture. The 1.2 GHz grade of the same block, for the same slot, is
described in section 11, and passed its own whole sign-off in run r15.

2. Hand-off views
=================

The views below make up the hand-off of the block. One set serves both
copies. ``make handoff`` builds every view from the routed database into
``build/melrose_pxe/handoff``, and the LEF abstract, the timing models and
the SDC files are also committed in ``handoff/``, where the sign-off's
rebuilt check holds them equal to each fresh build.

=======================  ==============================  ===============================================
View                     Corner or mode                  Held to the layout by
=======================  ==============================  ===============================================
``melrose_pxe.gds``                                      sign-off DRC and LVS; the macros' cells are
                                                         empty, because the kit has no layout for
                                                         ``fakeram_256x64`` and ``fakeregfile_128x64``
``melrose_pxe.lef``                                      own view check: size, pins, layers and
                                                         obstructions against the final DEF
``melrose_pxe_SS.lib``   SS (0.63 V, 100 C)              own view check: port arcs against flat timing
``melrose_pxe_TT.lib``   TT                              the same
``melrose_pxe_FF.lib``   FF (0.77 V, 0 C)                the same
``melrose_pxe.v``                                        sign-off equivalence, LVS and gate simulation;
                                                         routed, with the scan chains, without fill,
                                                         tap and decap cells
``melrose_pxe_*.spef``   SS, TT, FF                      one extraction, equal to the sign-off's line for
                                                         line; ASAP7 has one set of extraction rules, so
                                                         the three files are the same
``melrose_pxe.*.sdc``    ``func``, ``shift``,            own SDC check: port slacks against the
                         ``capture``                     sign-off's
=======================  ==============================  ===============================================

The SDC files stand alone. Each port budget is written against a named
reference register, the one whose clock arrival lies nearest the mean
arrival of the block's registers at all three corners, and a comment
gives that register's arrival and the mean at each corner. A fresh timing
session of the netlist, the SPEF and each SDC gives the sign-off's port
slacks within 5 ps at every corner (``make check_handoff``). One register
serves all three corners, where the sign-off picks one at each, so the APB
ports read up to 4.3 ps apart at FF. The reference
registers exist only in the netlist, so at the SoC level the Liberty
models stand for the block.

The timing models are written one corner a session, from the functional
SDC without its driving cell and without its derates. The model writer
would count the driving cell into every arc, and it applies the derates
to the setup and hold arcs but not to clock-to-output. The models
therefore carry no on-chip variation, and the SoC applies its own derates
to them. The block was signed off with 5% on cells and nets and 10% on
the macros. The view check compares each port arc (setup and hold at
``srs_*``, ``rpt_ready`` and ``apb_*``, clock-to-output at ``rpt_*``,
``srs_ready`` and ``apb_prdata``) with flat timing of the routed design
at that corner, without derates. An arc may be optimistic by at most 1 ps
or 1%, and pessimistic by at most 15 ps, since the model merges paths of
different slews. Pin names and directions of the LEF and of each model are
checked against the RTL's ports, and LEF rectangles against the DEF
within 0.001 um.

3. Clocks
=========

The block has two clock inputs, and it neither generates nor forwards a
clock. Both clocks are gated inside the block by integrated clock gates, 119
of them with ``LANES`` = 4. The clocks are listed below.

=========  ============================  ==========  ===============  ================================
Clock      Pin                           Mode func   Shift, capture   Source
=========  ============================  ==========  ===============  ================================
``clk``    south edge, southwest corner  941 ps      10 ns            compute clock spine of the SoC
``pclk``   south edge, east end          8 ns        10 ns            APB clock of the SoC
=========  ============================  ==========  ===============  ================================

``clk`` drives everything but the APB registers, and it is placed at the
southwest corner, where the SoC spine lands. Inside the block it runs on a
trunk to the centre of the lanes and the path file. The insertion delay from
the ``clk`` pin to every register and macro clock pin is 310.8 ps at SS with
58.4 ps of skew (run r06), against limits of 350 ps and 80 ps. The Liberty
models carry the measured latency, and the
SoC balances its tree to the block's registers with it, because the port
budgets of section 5 are given at the mean clock arrival of those registers.

``pclk`` clocks only the APB registers and their half of the two handshakes.
It has no phase or frequency relation to ``clk``. It must not run faster
than 125 MHz, at which the APB paths are timed, and the guarantee of the
specification, section 9.3, for ``rst_n`` pulses shorter than one ``pclk``
period rests on the 8 ns period. Both clocks must run for a configuration or
status transfer to complete. Either clock may stop while no reset is
asserted or being released: the release of ``presetn`` lasts two ``pclk``
edges, and that of ``rst_n`` 35 ``clk`` cycles, to the end of the status
sender's hold-off (specification, section 9.3). A configuration or status
transfer in flight then waits until both clocks run, and nothing is lost.

The constraints carry 28 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% OCV on cells and nets. The jitter of the SoC's clocks must fit
within that uncertainty.

4. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. The resets are listed below.

============  ===========  ==========================================================
Reset         Domain       During reset
============  ===========  ==========================================================
``rst_n``     ``clk``      ``srs_ready`` and ``rpt_valid`` low at once
``presetn``   ``pclk``     ``apb_pready`` low at once
============  ===========  ==========================================================

The other flops take a synchronous reset from the synchronizer, which stays
asserted for the first two edges of its clock after the release. A clock
must therefore run while its reset is released, and it then resets its whole
domain whatever the width of the reset pulse. The constraints bound the path
from ``rst_n`` to its synchronizer and the two outputs to one ``clk`` period,
and the path from ``presetn`` to one ``pclk`` period.

At power-up both resets are asserted together with both clocks running, and
they can be released in any order. Either reset can also be asserted alone at
any time, and the other domain keeps running (specification, section 9.2).
After ``rst_n`` is released, ``srs_ready`` stays low until the configuration
has come from the ``pclk`` side, so ``pclk`` must run and ``presetn`` must be
released before any SRS transfer is taken (interface, section 2, bounds the
wait). The input then discards the
transfers up to and including the first ``srs_last`` and counts one dropped
symbol. After ``presetn`` is released, ``apb_pready`` is high from the second
``pclk`` edge, the registers hold their reset values, and the ``pclk`` side
sends that configuration to the ``clk`` side once.

With ``test_mode`` high, each reset pin drives the synchronous resets of its
domain directly, and the synchronizers are bypassed.

5. Port timing
==============

The budgets outside the block are listed below, each at the mean clock
arrival of the block's registers. The share left inside is the period less
the outside delay and 28 ps of setup uncertainty.

==============  ====================================  ========  ========  =========  =======
Group           Ports                                 Clock     Outside   Outside    Inside
                                                                max       min
==============  ====================================  ========  ========  =========  =======
SRS input       ``srs_*``, west edge                  ``clk``   375 ps    0          538 ps
Reports         ``rpt_*``, east edge                  ``clk``   470 ps    0          443 ps
APB             ``apb_*``, south edge                 ``pclk``  3.6 ns    0          4.37 ns
Scan, func      ``scan_in``, ``scan_out``             ``clk``   470 ps    0          idle
All, shift      every port                            port's    4.5 ns    0          972 ps
All, capture    every port, resets included           port's    4.5 ns    0          972 ps
==============  ====================================  ========  ========  =========  =======

``apb_prdata`` and ``apb_pslverr`` are decoded from the APB inputs in the
access phase, so a path from ``apb_paddr`` through the block to
``apb_prdata`` has 8 ns less 3.6 ns at each end and 28 ps, which is 772 ps
inside. ``srs_ready``, ``rpt_valid`` and ``rpt_data`` come from registers,
gated only by the reset, and ``rpt_ready`` reaches only the output register
and its two skid words. In the test modes every port has the tester timing
of the table, which leaves 972 ps for the APB read path from address to
data, and in capture mode ``rst_n`` and ``presetn`` are inputs of ``clk``
and ``pclk``.

The constraints drive all inputs from ``BUFx4_ASAP7_75t_R`` and load the
outputs with 4 fF, and the ``rpt_*`` outputs with 8 fF. The SoC must drive the
inputs at least as strongly and load the outputs no more.

6. Pins and outline
===================

The LEF abstract of run r06 gives an outline of 149.094 um by 135.540 um (20,208 um2),
from the cell area at synthesis at 54% utilization and a width to height
of 1.1. The pin places below are read from it, in um from the southwest
corner along the edge. They follow the data flow from west to east.

=====  =====  ====================================================  =========================
Edge   Layer  Pins                                                  Place um
=====  =====  ====================================================  =========================
West   M4     ``srs_valid``, ``srs_ready``                          9.8, 11.0
West   M4     ``srs_data`` (56)                                     12.3 to 79.9
West   M4     ``srs_tag`` (4), ``srs_last``                         81.1 to 86.1
East   M4     ``rpt_valid``, ``rpt_ready``                          9.5, 10.0
East   M4     ``rpt_data`` (64)                                     10.6 to 46.7
South  M5     ``clk``, ``rst_n``, ``test_mode``                     1.6, 2.6, 3.6
South  M5     ``scan_in[i]``, ``scan_out[i]``, i = 0 to 6           8.7 to 105.7, 16 um apart
South  M5     ``scan_en``                                           57.2
South  M5     ``scan_in[7]``, ``scan_out[7]``                       113.8, 114.3
South  M5     ``apb_psel``, ``apb_penable``, ``apb_pwrite``         115.0 to 115.7
South  M5     ``apb_paddr`` (12), ``apb_pwdata`` (32)               116.1 to 132.4
South  M5     ``apb_prdata`` (32), ``apb_pready``, ``apb_pslverr``  132.8 to 145.3
South  M5     ``presetn``, ``pclk``                                 146.0, 147.0
North         no signal pins
=====  =====  ====================================================  =========================

Signals and power use M1 to M7, so routing of the SoC over the block is
limited to M8 and M9. The supply pins ``VDD`` and ``VSS`` are 17 M7 straps
each, running north to south over the whole height.

7. Power
========

The block has one supply domain with the nets ``VDD`` and ``VSS`` and no
power gating. The rails are on M1 and M2, with straps on M5, M6 and M7. The
M7 straps run north to south across the whole block and are the block's
supply pins, so the SoC grid connects to them from above. Their width and
pitch are in the LEF abstract.

The static drop is held to 2% of the supply per rail (14 mV of 0.7 V). The
two levels add, because the SoC grid drops down to the M7 straps and the
block's grid drops from them to the cell rails, so the 2% is shared between
the SoC and the block. The block's own drop from the M7 pins is 1.09%
(7.65 mV, run r06), which leaves 0.91% (6.35 mV) for the SoC grid.

The sign-off takes each macro's power from its own Liberty view and adds
the assumed macro power of the limits to it, which is the specification's
4 mW for each ``fakeram_256x64`` and 2 mW for the ``fakeregfile_128x64``,
or 4.52 mW and 2.26 mW in the two configurations at 833 ps. The own views
are typical-only and the assumed figures are not characterized, so every
figure that contains them is an estimate. In release 1.0 each SRAM is thus
taken as 6.99 mW (2.99 mW from its view and 4 mW assumed) and the report
buffer as 7.85 mW (5.85 mW and 2 mW), which is 49.80 mW a copy and
99.60 mW for two (run r34). The drop analysis takes the same sum for each
macro, so the static drop of every configuration is pessimistic against
the specification's 4 mW and 2 mW a macro (4.52 mW and 2.26 mW for the
grades at 833 ps). No drop was computed at the specification's figures
alone.

The power of each configuration on the workload run of the testbench, at
the typical corner, is split below as the sign-off splits it. Runs r34 to
r36 ran the power check alone on the layouts of runs r06, r15 and r20,
and each gave its run's recorded power to the last digit. The figures of
the grade's ECO and of the three-lane derivative are those of their whole
sign-offs, runs r29 and r46.

=====================================  ============  ============  ============  ============  ============
Power at TT, mW                        Release 1.0,  Grade,        ECO 1,        Grade's ECO,  Derivative,
                                       run r34       run r35       run r36       run r29       run r46
=====================================  ============  ============  ============  ============  ============
Clock tree                             3.55          3.84          3.56          3.87          3.10
Sequential cells                       5.03          5.66          5.09          5.72          4.47
Combinational cells                    6.38          7.53          6.38          7.54          4.92
Standard cells                         14.96         17.03         15.04         17.13         12.50
Each SRAM, own view                    2.99 to 3.00  3.36 to 3.38  2.99 to 3.00  3.36 to 3.38  about 3.0
Report buffer, own view                5.85          6.59          5.85          6.59          about 5.85
Macros, own views                      23.80         26.77         23.80         26.77         23.82
Macros, assumed by the limits          26.00         29.38         26.00         29.38         26.00
Power on the workload                  64.75         73.18         64.83         73.28         62.31
Leakage                                1.04          1.05          1.04          1.05          1.03
Power at the specification's macros    40.96         46.41         41.04         46.51         38.50
=====================================  ============  ============  ============  ============  ============

The leakage is not a part of its own. Of each leakage figure, about
0.90 mW lies in the macros' own views and the rest, 0.13 mW to 0.15 mW, in
the standard cells. Parts are rounded one by one, so a sum can differ by 0.01 mW. The
last row is an estimate, derived by adding the specification's macro power
(4 mW for each SRAM and 2 mW for the report buffer, or 4.52 mW and 2.26 mW
at 833 ps) to the standard cells of the same run and leaving the macros'
own views out. SLVT cells are limited to 35% of the cells to keep within
the SoC's leakage budget.

8. Scan
=======

The block has eight scan chains, stitched by location after a first global
placement. No chain crosses a clock domain, and the chains are listed below.

=========  ========  ===============================
Chain      Clock     Ports
=========  ========  ===============================
0 to 6     ``clk``   ``scan_in[i]``, ``scan_out[i]``
7          ``pclk``  ``scan_in[7]``, ``scan_out[7]``
=========  ========  ===============================

The test modes are listed below. Both are constrained and signed off at
every corner, with the tester timing of section 5.

=========  ============  ==============  ===========================================
Mode       ``scan_en``   ``test_mode``   Clocks
=========  ============  ==============  ===========================================
shift      1             1               both at 100 MHz
capture    0             1               both at 100 MHz, one pulsed in each capture
                                         cycle
=========  ============  ==============  ===========================================

``scan_en`` is the test enable of every clock gate, so the gated registers
shift; in capture each gate follows its functional enable. ``test_mode``
reaches no clock gate. It bypasses the reset
synchronizers, so the reset pins control the synchronous resets during
capture, as inputs of their clocks. The tester must pulse only one of the
two clocks in a capture cycle, because the paths between the clocks are
not timed for capture. In functional mode both pins are held at 0. The
flops of the data and reset synchronizers are kept off the chains, and the
SRAMs and the report buffer have no test logic. The flow lists the length
and the flops of each chain in ``build/flow/results/scan_chains.txt``.

The chains exist only in the routed netlist. In the RTL, ``scan_out`` is
driven low and ``scan_in`` is not connected. The project simulates shift
through every chain on the routed netlist, and it produces no test patterns.

9. Programming
==============

The registers and their reset values are given in the interface
specification, section 4. A copy is brought up as follows:

1. Assert ``rst_n`` and ``presetn`` with both clocks running, then release
   them in either order.
2. Write WINDOW, STEP, THRESHOLD, BINS and PATHS. A write that ends with
   ``apb_pslverr`` changes no register.
3. Wait 10 ``pclk`` periods after the access phase of the last write. The
   configuration has then reached the ``clk`` side.
4. Send symbols. The transfers up to and including the first ``srs_last``
   after a ``rst_n`` release are discarded, so a front end that starts with
   a whole symbol loses that symbol. A symbol of one transfer with
   ``srs_last`` can be sent first to avoid this.
5. Take the report words. A report ends with the word whose last flag is
   set. A word with path number 1 or 0 while a report is open means that the
   open report was cut off by ``rst_n`` and must be discarded.

A new configuration is written in the same way at any time, and it applies
to the symbols whose first transfer comes 10 ``pclk`` periods or more after
the write. A running estimate and a loaded symbol keep the configuration
that they copied. STATUS bit 0 shows only that the ``clk`` side holds a
configuration, and not which one.

10. Two copies
==============

The two copies are identical and independent. The points below follow from
that:

* No signal runs between the copies, and neither has a shared memory,
  register or counter. Each estimate, report stream, sequence number, tag
  and dropped count belongs to one copy.
* Each copy is a separate APB slave with 12 bits of byte address. The SoC
  decodes the two address windows. Both copies read the same ID, so
  software tells them apart by address.
* Each copy has a ``clk`` pin at its southwest corner, so the spine must
  reach two corners. The copies may share the clock and reset sources, and
  each can be reset alone.
* The report outputs are separate. The tag in a report word is the
  ``srs_tag`` of the copy's input, so a DSP that takes both streams must
  keep them apart by port.
* The SoC has 16 scan chains from the two copies, and connects them as its
  test plan needs.
* The drop budget and the macro power of section 7 apply to each copy.

11. The 1.2 GHz grade
=====================

The grade ``melrose_pxe_1200mhz`` is release 1.0's block closed at 833 ps
(1.2 GHz) at SS, for the same slot in the SoC. Its views are in
``handoff/melrose_pxe_1200mhz/``, and ``make GRADE=1200mhz handoff``
builds them with the GDS, netlist and SPEF into
``build/melrose_pxe_1200mhz/handoff``. The cell name in every view is
``melrose_pxe``, so the SoC takes one grade or the other for both copies.

The items below are equal to release 1.0's, so the grade drops into the
slot without a change to the SoC's floorplan, grid or software.

================================  ======================================================
Item                              Equal to release 1.0
================================  ======================================================
Outline                           149.094 um by 135.540 um
Signal pins                       every pin on the same edge, layer and rectangle
Supply straps                     the 17 M7 straps of ``VDD`` and of ``VSS``
Function and registers            the same RTL with ``LANES`` = 4, the same reports
                                  bit for bit and the same cycle counts
Port budgets                      SRS 375 ps, reports 470 ps, APB 3.6 ns outside, in
                                  absolute time
Clocks other than ``clk``         ``pclk`` at 8 ns, shift and capture at 10 ns
Scan                              eight chains, seven on ``clk`` and one on ``pclk``
================================  ======================================================

The grade's own abstract is byte for byte release 1.0's. The items below
differ.

===================================  ==============================  ==============================  ==============
Item                                 Release 1.0 (run r06)           Grade (run r15)                 Status
===================================  ==============================  ==============================  ==============
``clk`` in mode func                 941 ps                          833 ps                          constraint
``clk`` insertion                    310.8 ps at SS                  302.7 ps at SS                  measured
``clk`` skew                         58.4 ps at SS                   62.8 ps at SS                   measured
Power on the workload                64.75 mW at TT, run r34         73.18 mW at TT, run r35         estimate
Standard cells                       14.96 mW, run r34               17.03 mW, run r35               measured
Macros, own views                    23.80 mW, run r34               26.77 mW, run r35               estimate
Macros, assumed by the limits        26.00 mW, run r34, 4 mW and     29.38 mW, run r35, 4.52 mW      assumed
                                     2 mW a macro                    and 2.26 mW a macro
Power at the specification's macros  40.96 mW, run r34               46.41 mW, run r35               estimate
Leakage at TT                        1.04 mW, run r34                1.05 mW, run r35                estimate
SLVT share                           8.6% of the routed cells        11.1% of the routed cells       measured
Static drop                          1.09% (7.65 mV), limit 2%       0.75% (5.26 mV), limit 1.09%    measured
===================================  ==============================  ==============================  ==============

The grade draws 13% more current, as its clock runs 13% faster, so each
copy takes 73.18 mW on the workload (run r35). Of it 56.15 mW is in the
macros, 26.77 mW from their own views and the 29.38 mW that the grade's
limits add, and 17.03 mW in the standard cells. Its own drop of 0.75%,
taken with that macro power, stays within the 1.09% that section 7 gives
the block, so the SoC grid keeps its 0.91% for either grade. The leakage
is 1% above release 1.0's (runs r35 and r34), all of the rise in the
standard cells, since the SLVT cells rose from 8.6% to 11.1% of the cells.

The grade's timing models are written from its layout and its 833 ps SDC
in the same way as release 1.0's (section 2), and the view check holds
them to flat timing with the same tolerances. The largest pessimism is
11.8 ps at the ``rpt_ready`` hold arc at SS. The stand-alone SDCs of the
grade differ from release 1.0's in the ``clk`` period of mode func and
in the reference registers that the port budgets are written against.
Port budgets in absolute time are the same, so the SoC's budgets need no
change, but the SoC must close its side of the ``clk`` paths at 833 ps.

12. Release 1.2: the earliest-path guard
========================================

Release 1.2 is release 1.0's block with ECO 1, the earliest-path guard,
made on release 1.0's routed layout (specification, section 16). Its
configuration is ``melrose_pxe_eco1``, and its views are in
``handoff/melrose_pxe_eco1/``. ``make ECO=eco1 handoff`` builds them with
the GDS, netlist and SPEF into ``build/melrose_pxe_eco1/handoff``. The
cell name in every view is ``melrose_pxe``. The 1.2 GHz grade keeps
release 1.1's function and has no guard. The release commit is
``5bc5bad``; its release run r23 signed off release 1.0 and the ECO from
a clean checkout, and run r24 the grade (release notes, section 6).

Software sees two changes. ``ID`` reads 0x50580002, and the register
``EARLY_GUARD`` at 0x018 holds the guard G in bits [3:0], with reset 0
(interface specification, section 4). With G at 0 every report is
release 1.0's bit for bit, so software that never writes 0x018 runs as
before, apart from the ``ID`` value. To use the guard, write G with the
other configuration registers in step 2 of section 9; a symbol takes it
at its first transfer like the other fields.

The items below are equal to release 1.0's, so release 1.2 takes the same
slot in the SoC.

================================  ======================================================
Item                              Equal to release 1.0
================================  ======================================================
Outline and abstract              the same LEF, byte for byte
Signal pins                       every pin on the same edge, layer and rectangle
Supply straps                     the 17 M7 straps of ``VDD`` and of ``VSS``
Port budgets                      SRS 375 ps, reports 470 ps, APB 3.6 ns outside
Clocks                            ``clk`` at 941 ps, ``pclk`` at 8 ns, shift and capture at
                                  10 ns, and the same clock tree
Cycle counts                      236,314 cycles for the throughput case
================================  ======================================================

The items below differ. The figures of release 1.2 come from run r20,
the ECO's whole sign-off on commit ``5c2a838``, and its power split from
run r36, the power check alone on the same layout, which gave run r20's
power to the last digit.

=========================  ==============================  ==============================  ==============
Item                       Release 1.0 (run r06)           Release 1.2 (run r20)           Status
=========================  ==============================  ==============================  ==============
``ID``                     0x50580001                      0x50580002                      register
0x018                      unmapped, ends in error         ``EARLY_GUARD``                 register
Cells                      48,424                          48,963, of which 621 added      measured
                                                           and 82 removed by the ECO
Scan chains                ``clk`` 1,067 or 1,068 flops,   ``clk`` 1,074 or 1,075 flops,   measured
                           ``pclk`` 208                    ``pclk`` 216
``clk`` insertion          310.8 ps at SS                  312.6 ps at SS                  measured
``clk`` skew               58.4 ps at SS                   59.9 ps at SS                   measured
Setup, func, SS            +64.0 ps                        +64.0 ps                        measured
Hold, every mode, FF       +6.0 ps                         +3.2 ps                         measured
Power on the workload      64.75 mW at TT, run r34         64.83 mW at TT, run r36         estimate
Standard cells             14.96 mW, run r34               15.04 mW, run r36               measured
Macros, own views          23.80 mW, run r34               23.80 mW, run r36               estimate
Macros, assumed            26.00 mW, run r34, 4 mW and     26.00 mW, run r36, 4 mW and     assumed
                           2 mW a macro                    2 mW a macro
Power at 4 mW and 2 mW     40.96 mW, run r34               41.04 mW, run r36               estimate
Leakage at TT              1.04 mW, run r34                1.04 mW, run r36                estimate
Static drop                1.09% (7.65 mV), limit 2%       1.09% (7.65 mV), limit 2%       measured
=========================  ==============================  ==============================  ==============

The test program must take the new chain lengths; the chains keep their
ports and clocks, and no chain crosses a clock domain. The ECO adds
0.08 mW in the standard cells, and its macros draw what release 1.0's do
(runs r36 and r34). The block's own drop stays at release 1.0's 1.09%,
taken with the macro power of section 7, so the SoC grid keeps its 0.91%
share of the 2% limit. The timing models and the stand-alone SDCs are
the ECO's own, written from its layout as release 1.0's are (section 2),
and the view check holds the models to flat timing within the same
tolerances, at most 12.6 ps pessimistic. One rule differs: the eight
new ``pclk`` flops left the mean ``pclk`` arrival in the gap between the
tree's two groups of leaves at FF, so the register nearest the mean at
every corner (``u_apb.config_req_before``, 2.4 ps early at FF) and the
register that the sign-off takes at FF lie in different groups, and the
APB budgets counted from the first gave up to 5.1 ps more setup slack
than the sign-off. The ECO's SDCs therefore count each clock's budgets
from the register nearest, at every corner, to the register that the
sign-off takes at that corner: ``pclk`` from
``u_apb.u_status_receive.data[25]``, at most 4.1 ps from the sign-off's
picks, and ``clk`` from ``u_engine.u_pathfile.g_path[0].gain_word[29]``,
at most 0.8 ps. Each SDC names the three picks in a comment. Against the
sign-off's port slacks they are now at most 4.1 ps apart, and on the
pessimistic side (TT), within the project's 5 ps.

13. Release 1.3: the guard in the 1.2 GHz grade
===============================================

Release 1.3 adds the grade's ECO, ``melrose_pxe_1200mhz_eco1``: the 1.2 GHz
grade with release 1.2's earliest-path guard, made by the same functional
ECO on the grade's routed layout (specification, section 17). Its views
are in ``handoff/melrose_pxe_1200mhz_eco1/``, and ``make GRADE=1200mhz
ECO=eco1 handoff`` builds them with the GDS, netlist and SPEF into
``build/melrose_pxe_1200mhz_eco1/handoff``. The cell name in every view is
``melrose_pxe``, so the SoC takes one of the four configurations below for
both copies. The release commit is ``064d532``; its release runs r32
and r33 signed off all four configurations from clean checkouts
(release notes, section 7).

==============================  ===========  ========  ===========  ============================
Configuration                   ``clk``      Guard     ``ID``       Views
==============================  ===========  ========  ===========  ============================
``melrose_pxe`` (release 1.0)   941 ps       no        0x50580001   ``handoff/``
``melrose_pxe_1200mhz``         833 ps       no        0x50580001   ``handoff/melrose_pxe_1200mhz/``
``melrose_pxe_eco1``            941 ps       yes       0x50580002   ``handoff/melrose_pxe_eco1/``
``melrose_pxe_1200mhz_eco1``    833 ps       yes       0x50580002   ``handoff/melrose_pxe_1200mhz_eco1/``
==============================  ===========  ========  ===========  ============================

The three-lane derivative of release 1.4 has an outline of its own and
does not take this slot. Section 14 lists it with all five configurations.

Software sees the same two changes as in release 1.2 (section 12): ``ID``
reads 0x50580002, and ``EARLY_GUARD`` at 0x018 holds G, reset 0. Software
written for release 1.2 runs unchanged on the grade's ECO, and with G at
0 every report is release 1.0's bit for bit.

The items below are equal in all four configurations.

================================  ======================================================
Item                              Equal in all four
================================  ======================================================
Outline and abstract              the same LEF, byte for byte
Signal pins                       every pin on the same edge, layer and rectangle
Supply straps                     the 17 M7 straps of ``VDD`` and of ``VSS``
Port budgets                      SRS 375 ps, reports 470 ps, APB 3.6 ns outside, in
                                  absolute time
Clocks other than ``clk``         ``pclk`` at 8 ns, shift and capture at 10 ns
Cycle counts                      236,314 cycles for the throughput case
Scan                              eight chains, seven on ``clk`` and one on ``pclk``
================================  ======================================================

The items below differ. The grade ECO's figures come from run r29 on
commit ``77347e2`` (equal to run r28's), and the others from runs r06, r15
and r20. The power split of those three comes from runs r34 to r36, which
ran the power check alone on the same layouts and gave each recorded
power to the last digit (section 7).

====================================  ====================  ====================  ====================  ====================  ==========
Item                                  Release 1.0           Grade                 ECO 1                 Grade's ECO           Status
====================================  ====================  ====================  ====================  ====================  ==========
Setup, func, SS                       +64.0 ps at 941 ps    +27.1 ps at 833 ps    +64.0 ps at 941 ps    +25.7 ps at 833 ps    measured
Hold, every mode, FF                  +6.0 ps               +6.4 ps               +3.2 ps               +2.8 ps               measured
Scan chains, flops                    ``clk`` 1,067-1,068,  ``clk`` 1,067-1,068,  ``clk`` 1,074-1,075,  ``clk`` 1,074-1,075,  measured
                                      ``pclk`` 208          ``pclk`` 208          ``pclk`` 216          ``pclk`` 216
``clk`` insertion, SS                 310.8 ps              302.7 ps              312.6 ps              302.8 ps              measured
``clk`` skew, SS                      58.4 ps               62.8 ps               59.9 ps               62.8 ps               measured
Power on the workload, TT             64.75 mW (r34)        73.18 mW (r35)        64.83 mW (r36)        73.28 mW (r29)        estimate
Standard cells                        14.96 mW (r34)        17.03 mW (r35)        15.04 mW (r36)        17.13 mW (r29)        measured
Macros, own views                     23.80 mW (r34)        26.77 mW (r35)        23.80 mW (r36)        26.77 mW (r29)        estimate
Macros, assumed by the limits         26.00 mW (r34)        29.38 mW (r35)        26.00 mW (r36)        29.38 mW (r29)        assumed
Assumed, each SRAM and the buffer     4 mW and 2 mW         4.52 mW and 2.26 mW   4 mW and 2 mW         4.52 mW and 2.26 mW   assumed
Power at the specification's macros   40.96 mW (r34)        46.41 mW (r35)        41.04 mW (r36)        46.51 mW (r29)        estimate
Leakage at TT                         1.04 mW (r34)         1.05 mW (r35)         1.04 mW (r36)         1.05 mW (r29)         estimate
Static drop                           1.09% (7.65 mV)       0.75% (5.26 mV)       1.09% (7.65 mV)       0.76% (5.34 mV)       measured
Timing models                         release 1.0's         the grade's           ECO 1's               the grade ECO's       built
====================================  ====================  ====================  ====================  ====================  ==========

The grade's ECO draws what the grade draws, 0.10 mW more on the
workload, all of it in the standard cells (runs r29 and r35). Its own
drop of 0.76% stays within the 1.09% that section 7 gives the block, so
the SoC grid keeps its 0.91% for every configuration. Every static drop
above was taken with each macro at its own view plus the assumed power,
so it is pessimistic against the specification's 4 mW and 2 mW a macro
(4.52 mW and 2.26 mW for the grades). The SoC
must close its side of the ``clk`` paths at 833 ps for either grade. The
test program takes the ECO's chain lengths for both ECO configurations.

The grade ECO's timing models and stand-alone SDCs are written from its
layout as release 1.0's are (section 2), with ECO 1's rule for the SDCs'
reference registers (section 12): each clock's budgets count from the
register nearest, at every corner, to the one that the sign-off takes
there. Against the sign-off's port slacks they are within 3.4 ps, on
the pessimistic side (run r29). The
view check holds the timing models to flat timing within the same
tolerances; the largest gap is 11.6 ps pessimistic at the ``rpt_ready``
hold arc at SS.

14. Release 1.4: the three-lane derivative
==========================================

Release 1.4 adds ``melrose_pxe_3lane``, release 1.2's block with three
lanes instead of four, laid out from its own synthesis in a smaller outline
(specification, section 18). Its views are in
``handoff/melrose_pxe_3lane/``, and ``make DERIVATIVE=3lane handoff``
builds them with the GDS, netlist and SPEF into
``build/melrose_pxe_3lane/handoff``. The cell name in every view is
``melrose_pxe``. Its outline, pins and supply straps differ from those of
the four earlier configurations, so the derivative takes a slot of its own
in the SoC floorplan. Its figures come from run r46, the derivative's whole
sign-off on commit ``b6862b8``. Release 1.4 is commit ``cc8d21c``, whose
release run r49 rebuilt the derivative and its views from a clean
checkout with every record figure equal.

Software sees release 1.2's registers and reports with one change, an
``ID`` of 0x50580003. ``EARLY_GUARD`` at 0x018 holds the guard G as in
release 1.2 (section 12), and every report is release 1.2's bit for bit.
The ``ID`` values of all five configurations are listed below. Software
tells the three-lane engine, with its lower throughput, from the four-lane
ones by this value.

============================  =======  =========  =======  =====  ==========  =====================================
Configuration                 Release  ``LANES``  ``clk``  Guard  ``ID``      Views
============================  =======  =========  =======  =====  ==========  =====================================
``melrose_pxe``               1.0      4          941 ps   no     0x50580001  ``handoff/``
``melrose_pxe_1200mhz``       1.1      4          833 ps   no     0x50580001  ``handoff/melrose_pxe_1200mhz/``
``melrose_pxe_eco1``          1.2      4          941 ps   yes    0x50580002  ``handoff/melrose_pxe_eco1/``
``melrose_pxe_1200mhz_eco1``  1.3      4          833 ps   yes    0x50580002  ``handoff/melrose_pxe_1200mhz_eco1/``
``melrose_pxe_3lane``         1.4      3          941 ps   yes    0x50580003  ``handoff/melrose_pxe_3lane/``
============================  =======  =========  =======  =====  ==========  =====================================

The derivative's LEF abstract gives an outline of 146.124 um by 132.840 um
(19,411 um2), at a width to height of 1.1, against release 1.0's
149.094 um by 135.540 um (20,208 um2). Its 232 signal pins keep the edges
and order of section 6, spaced for the shorter edges, and are listed below
by group. The place of each pin is read from that abstract.

=====  ========================================  =====  ====================================
Edge   Pins                                      Count  Place
=====  ========================================  =====  ====================================
West   ``srs_*``                                 63     at the input region's height
East   ``rpt_*``                                 66     at the report region's height
South  ``clk``, ``rst_n``                        2      ``clk`` within 5 um of the southwest
                                                        corner
South  ``scan_*``, ``test_mode``                 18
South  ``apb_*``, ``presetn``, ``pclk``          83
North  no signal pins
=====  ========================================  =====  ====================================

Signals and power use M1 to M7, so routing of the SoC over the block is
limited to M8 and M9, as for the other configurations. The supply pins
``VDD`` and ``VSS`` are 17 M7 straps each, 0.544 um wide at an 8.64 um
pitch, running north to south over the whole height of the derivative's
outline.

The throughput case (816 subcarriers, 128 bins and eight paths) takes
312,224 cycles an estimate (run r46) against 236,314 cycles for the
four-lane configurations, inside the goal of 330,000 cycles, and the
derivative's successive estimates end within the 379,464 cycles that
fourteen ports allow (specification, section 13). A 5 ms period of
5,312,500 cycles therefore serves 17 ports of that case, against 22 with
four lanes.

The derivative draws 62.31 mW on the workload at TT (run r46). Of it
12.50 mW is in the standard cells, 23.82 mW in the macros by their own
views and 26.00 mW is the assumed macro power of its limits, the
specification's 4 mW for each SRAM and 2 mW for the report buffer. At the
specification's macro power alone it would draw about 38.50 mW. Section 7
gives the split beside the other configurations'. The static drop from the
M7 pins is 0.975% (6.83 mV) on VSS and 0.667% (4.67 mV) on VDD, within the
1.09% that section 7 gives the block, so the SoC grid keeps its 0.91%. The
drop analysis takes the sum of the own view and the assumed power for each
macro, about 7.0 mW for each SRAM and 7.85 mW for the report buffer, so the
drop is pessimistic against the specification's 4 mW and 2 mW.

The derivative carries 480 spare cells in 30 clusters, 90 of them scan
flops (specification, section 18.5). Every spare input and every spare
flop's clock is tied low and every output is open, so the spares add no
function, no clock tree sink and no scan cell. They lie in no chain, and
the test program takes the derivative's chain lengths given below. A later
fix on the spares would change only the metal layers, but release 1.4
makes none, and the stage for such a fix has not been written.

The items below are equal to release 1.2's.

================================  ======================================================
Item                              Equal to release 1.2
================================  ======================================================
Function and registers            the guard, every register and every report bit for bit,
                                  apart from the ``ID`` value
Port budgets                      SRS 375 ps, reports 470 ps, APB 3.6 ns outside, in
                                  absolute time
Clocks                            ``clk`` at 941 ps, ``pclk`` at 8 ns, shift and capture at
                                  10 ns
Resets and programming            sections 4 and 9
Scan                              eight chains, seven on ``clk`` and one on ``pclk``
Pin groups                        the same edges and order, ``clk`` at the southwest corner
Drop share                        1.09% for the block and 0.91% for the SoC grid
================================  ======================================================

The items below differ. The figures of release 1.2 come from run r20 and
its power split from run r36 (section 12).

=========================  ==============================  ==============================  ==============
Item                       Release 1.2 (run r20)           Derivative (run r46)            Status
=========================  ==============================  ==============================  ==============
``ID``                     0x50580002                      0x50580003                      register
``LANES``                  4                               3                               parameter
Outline                    149.094 um by 135.540 um        146.124 um by 132.840 um        measured
                           (20,208 um2)                    (19,411 um2)
Pins and M7 straps         release 1.0's places            the derivative's places         abstract
Throughput case            236,314 cycles                  312,224 cycles                  measured, goal
                                                                                           330,000
Ports in 5 ms              22                              17                              derived
Cells                      48,963                          44,991, of which 480 spare      measured
Scan chains                ``clk`` 1,074 or 1,075 flops,   ``clk`` 1,031 or 1,032 flops,   measured
                           ``pclk`` 216                    ``pclk`` 216
``clk`` insertion          312.6 ps at SS                  306.2 ps at SS                  measured
``clk`` skew               59.9 ps at SS                   53.3 ps at SS                   measured
Setup, func, SS            +64.0 ps                        +34.4 ps                        measured
Hold, every mode, FF       +3.2 ps                         +7.1 ps                         measured
Power on the workload      64.83 mW at TT, run r36         62.31 mW at TT                  estimate
Standard cells             15.04 mW, run r36               12.50 mW                        measured
Macros, own views          23.80 mW, run r36               23.82 mW                        estimate
Macros, assumed            26.00 mW, run r36, 4 mW and     26.00 mW, 4 mW and 2 mW a       assumed
                           2 mW a macro                    macro
Power at 4 mW and 2 mW     41.04 mW, run r36               38.50 mW                        estimate
Leakage at TT              1.04 mW, run r36                1.03 mW                         estimate
Static drop                1.09% (7.65 mV), limit 2%       0.975% (6.83 mV), limit 1.09%   measured
Timing models              ECO 1's                         the derivative's                built
=========================  ==============================  ==============================  ==============

The timing models and stand-alone SDCs are written from the derivative's
layout as release 1.0's are (section 2), and the sign-off's rebuilt check
holds the seven committed views equal to a fresh build. The SDCs give the
sign-off's port slacks within 1.22 ps in every mode and at every corner.
The view check holds the LEF to the DEF (234 pins and the outline) and the
models to flat timing within the tolerances of section 2. The largest gap
is 14.42 ps pessimistic, at the ``apb_pwrite`` hold arc at SS.

In run r45 the view check failed at the ``apb_psel`` hold arc at SS, where
the Liberty model read -89.84 ps and flat timing -85.30 ps. The check had
taken the path from ``apb_psel`` through the read mux to ``apb_pslverr``, a
combinational path to an output port, as the input's hold. In the four
earlier configurations that path had more slack than every register path,
so the check had not met it. Since commit ``a486a18`` the check times each
input's setup and hold at registers alone, and the model's ``apb_psel``
hold arc then lies within 0.65 ps of flat timing, on the pessimistic side
(run record of runs r45 and r46). The check does not compare the models'
combinational arcs, from the APB inputs to ``apb_prdata`` and
``apb_pslverr``, with flat timing, so those arcs are not checked.

15. Release 1.5: metal-only ECO 2 on the derivative
===================================================

Release 1.5 adds ``melrose_pxe_3lane_eco2``, the derivative changed in its
metal layers alone (specification, section 19). Its views are in
``handoff/melrose_pxe_3lane_eco2/``, and ``make DERIVATIVE=3lane ECO=eco2
handoff`` builds them with the GDS, netlist and SPEF into
``build/melrose_pxe_3lane_eco2/handoff``. Its abstract equals the
derivative's (outline, 232 signal pins and 34 M7 straps, by the drop-in
check), so ECO 2 takes the derivative's slot. Its figures come from run
r52, its record run on commit ``4038023``. Release 1.5 is commit
``61fe5dd``, whose release run r55 rebuilt the derivative and ECO 2 and
their views from a clean checkout with every record figure equal.

Software sees the derivative's registers and reports with two changes. A
write to ``ID``, ``STATUS``, ``ESTIMATES`` or ``DROPPED`` completes
without an error and changes nothing, so a driver can write a register
block in one loop under an interconnect that turns a slave error into a
bus abort. ``ID`` reads 0x50580004. Reads, and the errors of unmapped,
misaligned and out-of-range accesses, are unchanged (interface, section
4). The six configurations' ``ID`` values are listed below.

============================  =======  =========  =====  ==========  ==============================  ==========================================
Configuration                 Release  ``LANES``  Guard  ``ID``      Write to a read-only register    Views
============================  =======  =========  =====  ==========  ==============================  ==========================================
``melrose_pxe``               1.0      4          no     0x50580001  error                           ``handoff/``
``melrose_pxe_1200mhz``       1.1      4          no     0x50580001  error                           ``handoff/melrose_pxe_1200mhz/``
``melrose_pxe_eco1``          1.2      4          yes    0x50580002  error                           ``handoff/melrose_pxe_eco1/``
``melrose_pxe_1200mhz_eco1``  1.3      4          yes    0x50580002  error                           ``handoff/melrose_pxe_1200mhz_eco1/``
``melrose_pxe_3lane``         1.4      3          yes    0x50580003  error                           ``handoff/melrose_pxe_3lane/``
``melrose_pxe_3lane_eco2``    1.5      3          yes    0x50580004  no error, nothing changed       ``handoff/melrose_pxe_3lane_eco2/``
============================  =======  =========  =====  ==========  ==============================  ==========================================

ECO 2 keeps every mask of the derivative from the wells to M1, and V4 to
M7, and changes V1, M2, V2, M3, V3 and M4 only. Every cell keeps its
master and place, the fill and the clock tree stay, and no cell was added,
removed or resized (frozen check, run r52). The M1 mask is unchanged as
well, since the fix's V1 vias land inside the cell pins (specification,
section 19.6). A derivative wafer can therefore take ECO 2 at V1.

The items below differ from the derivative's. Everything else, the
outline, pins, straps, clocks, port budgets, scan chains, resets and
programming, is the derivative's (section 14).

=========================  ==============================  ==============================  ==============
Item                       Derivative (run r46)            ECO 2 (run r52)                 Status
=========================  ==============================  ==============================  ==============
``ID``                     0x50580003                      0x50580004                      register
Read-only write            error                           no error, nothing changed       register
Masks                      all                             V1, M2, V2, M3, V3 and M4       frozen check
                                                           changed
Cells used                 480 spare cells unused          7 spares used (APB), 2 cells    measured
                                                           freed and tied
Changed cones, SS          +379.7 to +409.3 ps             +166.4 to +205.2 ps             router's timer
Setup, func, SS            +34.4 ps                        +34.5 ps                        measured
Hold, every mode, FF       +7.1 ps                         +7.1 ps                         measured
Setup, shift and capture   +546.6 and +539.0 ps            +400.2 and +396.8 ps            measured
Power on the workload      62.31 mW at TT                  62.31 mW at TT                  estimate
Static drop                0.975% (6.83 mV)                0.975% (6.83 mV)                measured
Timing models              the derivative's                ECO 2's                         built
=========================  ==============================  ==============================  ==============

The timing models and stand-alone SDCs are written from ECO 2's layout
as the derivative's are. The models' earliest clock-to-output of
``apb_prdata[1]`` at SS comes out 15.40 ps before flat timing, as the
derivative's does (15.37 ps), on the side that is safe for the SoC's hold
checks. It is 0.40 ps beyond the view check's 15 ps bound and is waived
up to 15.5 ps, for that arc alone, in both configurations (section 2).
The block's paths from the APB inputs to ``apb_pslverr`` and
``apb_prdata[2:0]`` are about 200 ps longer at SS than the derivative's
and still fit between the two 3.6 ns budgets, so an SoC that meets the
derivative's APB budgets meets ECO 2's.

16. Release 1.6: the low-power build
====================================

Release 1.6 adds the low-power build ``melrose_pxe_lp``: release 1.2's
function in release 1.0's slot, with each macro's clock gated to its
accesses and the registers that are clocked while their unit holds them
gated too (specification, section 20). Its views are in
``handoff/melrose_pxe_lp/``, and ``make POWER=lp handoff`` builds them
with the GDS, netlist and SPEF into ``build/melrose_pxe_lp/handoff``. The
cell name in every view is ``melrose_pxe``. Its figures come from run
r68, its record run on commit ``dd46862``, whose layout is the released
one.

The build takes the same slot as releases 1.0 to 1.3: its abstract equals
release 1.0's byte for byte (outline 149.094 x 135.540 um, 232 signal
pins and 34 M7 straps, drop-in check), and its clocks, port budgets,
scan chains, resets and programming are release 1.2's (section 12).
Software sees release 1.2 exactly: ``ID`` reads 0x50580002, the register
``EARLY_GUARD`` is at 0x018, and every report, register read and cycle
count is release 1.2's, since ECO 1's bench, cases and model pass
unchanged on the build's RTL and netlists. A driver written for ECO 1
runs on it unchanged.

=========================================  ==================  ==================
Item                                       ECO 1 (r20, r36)    Low-power build
                                                               (r68)
=========================================  ==================  ==================
Setup, func, SS                            +64.0 ps            +42.2 ps
Hold, every mode, FF                       +3.2 ps             +8.3 ps
Clock insertion delay and skew, SS         312.6 and 59.9 ps   301.3 and 50.8 ps
Clock gates                                119                 144
Static drop, worst rail                    1.09% (7.65 mV)     0.46% (3.23 mV)
Power of one engine on the workload, TT    64.83 mW            40.83 mW
Power of the SoC's two engines, TT         129.66 mW           81.65 mW
Standard cells of one engine, TT           15.04 mW            12.47 mW
Macros' own views of one engine, TT        23.80 mW            2.36 mW
Assumed macro power of one engine          26.00 mW            26.00 mW
At the specification's macro power alone   41.04 mW            38.47 mW
(estimate)
=========================================  ==================  ==================

The power figures hold the caveats of section 7. Of the saving of
24.00 mW an engine, 21.44 mW rests on the macros' own Liberty views,
which charge their clock energy on every edge of the clock pin whether or
not the macro is enabled. A compiled SRAM's own view would state its idle
clock power, and the saving of the macro gates on the SoC's memories
must be read again from those views; the 2.57 mW of the standard cells
(registers and clock tree) stand on the cells' own views. The 26.00 mW of
assumed macro power is the same in both builds. The last row adds the
specification's 4 mW an SRAM and 2 mW for the report buffer to the
build's standard cells, as section 7 does, so it does not see the macro
gates at all.

The macro clock pins are gated inside the block, so the SoC's clock and
its tree at the block's ``clk`` pin are unchanged. In shift the gates
are held open by ``scan_en`` (test enable), and in capture they follow
their functional enables, as every other gate of the block does. The timing models count the clock-gate checks of
the gates' enables into the input arcs, as release 1.0's do.

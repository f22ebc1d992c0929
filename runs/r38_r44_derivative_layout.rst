.. ====================================================================
.. r38_r44_derivative_layout.rst    First layouts of the three-lane derivative
.. ====================================================================

==================================================
Runs r38 to r44: first layouts of the derivative
==================================================

Runs r38 to r44 laid out ``melrose_pxe_3lane`` with ``make DERIVATIVE=3lane
layout`` at 941 ps, from its own synthesis. Runs r38 to r43 were made from
the working tree between commits ``8ed2e8d`` and ``6ce2a9e``, before the
settings that they tried were committed. Run r44 is the content of commit
``47b3773``, whose settings are the ones kept. Runs r38 to r42 stopped the
flow after the clock tree and routed that layout without spare cells, since
the spare stage was not yet written. Slack is the flow's own timer at SS,
with the SDC's derates and uncertainty, and hold is at FF.

1. Run r38: synthesis, outline and first global route
=====================================================

The derivative's synthesis gave 37,199 cells and 5,517.7 um2. With the 30
spare clusters of the plan (66.0 um2) the starting cells come to
5,583.7 um2, against the plan's estimate of about 5,660 um2. The three
lanes take 1,974.7 um2, 658 um2 a lane against the estimate of 642 um2.

==========  ======  =========
Unit        Cells   Area um2
==========  ======  =========
input       2,791   420.0
membank     1,185   201.6
lanes       14,392  1,974.7
peak        3,725   547.6
pathfile    2,908   692.9
solver      7,137   964.5
seq         2,673   401.2
report      775     116.4
apb         867     150.1
top         746     48.7
total       37,199  5,517.7
==========  ======  =========

At 54% of cells, spares and macros (4,494.3 um2) and 1.1:1 the die came to
145.530 um by 132.300 um (19,253.6 um2), inside the 19,700 um2 goal.
Placement met the period by +43.6 ps and the clock tree left +45.8 ps of
setup and +10.0 ps of hold. The global route then overflowed on 7 gcell
edges:

::

    violation type: Horizontal congestion
        comment: capacity:13 usage:15 congestion:2
        bbox = (66.1200, 11.9700) - (66.6900, 12.5400) on Layer -
    groute: 7 gcell edges over the adjusted capacity

The tightest area (86.6, 9.1) um was at 109% of what detailed
routing can fill, and the edges over capacity lay at the lanes' southeast
corner (x 66 um, y 8 to 14 um), just above the sequencer's band, and at
the path file's west edge.

2. Runs r39 to r41: channels and spreading
==========================================

The grade had met its overflow at the same corner, so run r39 turned on the
placer's routability mode. The overflow rose to 9 edges at the same two
places. The cells in the box x 60 to 95 um, y 9 to 18 um showed the cause:
the channels between the columns were full of cells of no region (the
engine's and the top's own gates, mostly inverters, port and scan
buffers, and placement repairs), which meet the sequencer there. Run r40
widened the channels from 3 um to 4.5 um, and the overflow fell to one
track on 3 edges.

The global routes of run r41 crossing the lanes' east edge at x 66.1 um
between y 8 and 21 um were counted by net. Of 443 nets, about 107 joined
the input unit's configuration copy to the peak unit (76 of them through
repair buffers) and 138 were buses of the lanes and the path file. They
crossed on M2 (184), M4 (134) and M6 (125). Run r41 also lowered the
placement density from 0.62 to 0.58, and the overflow rose to 10 edges, so
that change was taken back.

3. Run r42: a taller south band
===============================

Run r42 raised the south band from 8.1 um to 10.8 um. The sequencer's cells
fell from 50% to 34% of their region, and with that the horizontal tracks
just above the band were freed. The global route ended with no edge over
capacity, its tightest area at 101% to 102%. Detailed routing then left 320
violations, all on the report buffer's west pins at x 136.1 um (184 M4
spacing, 78 M4 shorts, 51 end-of-line keep-outs), and the ECO stage's
extraction refused the layout (78 nets touching another net's metal).
One entry of the router's violation report reads:

::

    violation type: Lef58EolKeepOut
        srcs: net:u_report._0157_ net:VDD
        bbox = (136.1280, 13.4400) - (136.1530, 13.4400) on Layer M4


The buffer's west edge was at 136.080 um, a quarter of an M5 track off the
phase at which release 1.0 and the grade had it (139.644 um, a multiple of
0.432 um plus 0.108 um, on both the site and the M5 track grid). The grade
routed its pins clean under the same 1.08 um M5 straps. The floorplan now
puts the buffer on that phase (commit ``66a1297``), which leaves release
1.0's and the grade's places unchanged.

4. Runs r43 and r44: spare cells and the outline
================================================

Run r43 added the report buffer's phase and the spare stage: 30 clusters,
480 cells and 90 flops, 66.05 um2. Its global route overflowed by one track
on M2 on 2 edges, in the APB block at (119.7, 9.1) um and at the path file's
west edge at (88.9, 16.0) um, with the tightest area at 109%. Both are
single tracks at places that earlier runs had within a track of their
capacity. Run r44 therefore sized the outline for 53.5% starting
utilization instead of 54%, within the placement check's point of
tolerance, which gives every region about 1% more room.

=====  ==============================  =======  ======  ========  ==========  ===========
Run    Change                          Place    Tree    Overflow  Tightest    Routed DRC
=====  ==============================  =======  ======  ========  ==========  ===========
r38    first layout                    +43.6    +45.8   7         109%        -
r39    routability mode                +38.9    +31.8   9         109%        -
r40    4.5 um channels                 +37.2    +30.7   3         112%        -
r41    density 0.58 (taken back)       +37.0    -       10        114%        -
r42    10.8 um south band              +37.4    -       0         102%        320
r43    report phase, spare cells       +41.6    -       2         109%        -
r44    53.5% utilization               +41.6    +29.9   0         106%        0
=====  ==============================  =======  ======  ========  ==========  ===========

Run r44's die is 146.124 um by 132.840 um (19,411 um2), at 53.6%. Its
global route had no edge over capacity (tightest 106%, at the SRAM band's
channel), detailed routing ended with no violation, and the ECO stage
repaired five ends (two capture-mode hold ends among them) with 50 cells.
After that stage the flow's timer gave +26.4 ps of setup at SS and +8.6 ps
of hold at FF, with every mode clean. The placement check counted 44,991
placed cells (plan 45,000), 8.5% of them SLVT, all 480 spare cells in their
regions with every input and flop clock on a tie net, and 1,904 path file
flops in their region. The clock check measured 306.2 ps of insertion delay
and 53.3 ps of skew at SS.

Not tried: a per-lane placement region, which would have given each lane's
buses to the path file their own height at the lanes' east edge.

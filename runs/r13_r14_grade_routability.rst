.. ====================================================================
.. r13_r14_grade_routability.rst    Global route overflow of the grade
.. ====================================================================

=====================================================
Runs r13 and r14: global route overflow of the grade
=====================================================

Run r13 built commit ``7415484`` (``make GRADE=1200mhz layout``) with the
report buffer's own grid and the tree held out of the global-route
repairs, the fixes of run r11. The tree left +25.6 ps of setup at SS and
a register spread of 47.1 ps on placement estimates, but the global route
stopped the flow:

::

   violation type: Horizontal congestion
           comment: capacity:26 usage:27 congestion:1
           bbox = (74.1000, 10.8300) - (74.6700, 11.4000) on Layer -
   violation type: Horizontal congestion
           comment: capacity:18 usage:19 congestion:1
           bbox = (114.5700, 11.4000) - (115.1400, 11.9700) on Layer -
   groute: 2 gcell edges over the adjusted capacity

1. Cause
========

Both edges lie on M2 at the top of the sequencer's band, where the column
channels meet it: the first at the lanes' southeast corner, the second
between the path file and the solver. Release 1.0's global route was
already 107% to 109% full at the first spot, and the grade had overflowed
there in runs r10 and r12 as well. A window of 4 um by 3.8 um at the
spot held cells over 74% of its area after the tree (release 1.0: 71%
after its global route), among them 38 glue cells of the engine that
belong to no region, 24 repair buffers and 14 clock buffers. The grade's repairs add those cells, and
the spot tips over by one track.

2. Trials
=========

Six layouts were taken to global routing side by side, four threads
each, from commits ``34ed8c5``, ``1bb5ba2`` and ``e9c413c``. The first
four change the floorplan through ``FLOORPLAN_SETTINGS``: the channel
between the region columns (3 um in release 1.0) and the height of the
south band (8 um). The last two place for routability as well as timing
(``PLACE_ROUTABILITY``), so that the placer reads its own global routes
and swells cells where they crowd.

======================================  =========  ======  ==========  ========  =============================
Trial                                   Placement  SLVT    After tree  Overflow  Tightest area
======================================  =========  ======  ==========  ========  =============================
r13, release 1.0's floorplan            +34.5 ps   12.7%   +25.6 ps    2 edges   (73.0, 9.1) um, 111%
Channel 4 um                            +30.5 ps   15.6%   +5.9 ps     4 edges   (71.8, 9.1) um, 110%
Channel 5 um                            +33.7 ps   13.4%   +28.2 ps    5 edges   (114.0, 6.8) um, 109%
South band 10.8 um                      +35.8 ps   13.9%   +3.4 ps     2 edges   (73.0, 12.5) um, 113%
South band 10.8 um, channel 4 um        +30.8 ps   16.6%   +21.9 ps    1 edge    (120.8, 9.1) um, 109%
Routability                             +30.6 ps   15.0%   +16.4 ps    0         (73.0, 10.3) um, 98%
Routability, band 10.8 um, channel 4    +34.0 ps   15.5%   +9.5 ps     0         (73.0, 119.7) um, 107%
======================================  =========  ======  ==========  ========  =============================

Wider channels and a taller band moved the spot to the next junction of
a channel and the band, or up with the band's edge, and left it as full.
Routability-driven placement emptied it: the tightest area fell to 98%,
with the floorplan of release 1.0. The grade therefore keeps release
1.0's floorplan and places for routability (commit ``138e597``).

3. Routed result
================

The routability trial was carried on to the routed layout. Its figures
at SS and FF, in the flow's timer, are listed below.

=========================  ==========  ==========
Stage                      Setup SS    Hold FF
=========================  ==========  ==========
Clock tree                 +16.4 ps    -
Global route               +18.2 ps    +4.1 ps
Routed, before the ECO     +18.6 ps    +4.1 ps
After the ECO              +18.6 ps    +4.1 ps
=========================  ==========  ==========

The ECO mended two pins over their limits, detailed routing ended with
no violation, and the layout holds 49,270 cells with 11.1% SLVT. The own
clock check passed with 302.7 ps of insertion delay and 62.8 ps of skew,
and the placement check with a starting utilization of 54.1%.

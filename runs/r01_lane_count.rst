.. ====================================================================
.. r01_lane_count.rst    Trial synthesis and the lane count
.. ====================================================================

====================================
Run r01: trial synthesis, lane count
====================================

The RTL of commit 3f5f38d was synthesized and placed at three and at four
lanes, with the same flow settings, to choose ``LANES`` as the plan asks: the
lane count whose placed cell count comes nearer 51,000.

The cell counts at synthesis, by unit, are listed below.

==========  =============  =============
Unit        LANES = 3      LANES = 4
==========  =============  =============
input       2,730          2,754
membank     1,188          1,188
lanes       14,700         18,588
peak        3,767          3,755
pathfile    2,147          2,055
solver      7,769          7,874
seq         2,388          2,598
report      776            772
apb         857            827
top         714            1,883
Total       37,036         42,294
==========  =============  =============

The placed results at the slow corner, before the clock tree, are listed
below.

======================  ===========  ===========
Figure                  LANES = 3    LANES = 4
======================  ===========  ===========
Placed cells            39,429       44,073
Utilization             58.5%        58.1%
Worst setup slack, clk  +88.3 ps     +35.7 ps
SLVT share              14.2%        7.1%
Throughput estimate     312,212      236,302
======================  ===========  ===========

The clock tree and hold repair add about 2,000 to 3,000 cells, so three
lanes would end near 42,000 cells and four near 47,000. Four lanes come
nearer the planned 51,000, so ``LANES`` is set to 4. The path file was
about 2,100 cells against the plan's 11,000, because every word has one
writer by schedule and each read port reaches only the words its reader
uses, which removes the write multiplexers. That difference, and not the lane
count, is why both counts stay below the plan.

The throughput figures are the engine's own count from hand-over to the
last report word, for 816 subcarriers, 128 bins and eight paths. The
placed slack includes scan flops, clock gates, 5% derates and the setup
uncertainty, with ideal clocks.

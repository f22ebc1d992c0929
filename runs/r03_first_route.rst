.. ====================================================================
.. r03_first_route.rst    First clock tree, routing and GDS
.. ====================================================================

========================================
Run r03: first clock tree, route and GDS
========================================

The back-end stages ran on the placed design of run r02 (44,277 cells),
with the flow files that commit ``ddafaeb`` holds, four threads. The tree
builder took the gated nets first, then the tree below the trunk tap at
(76.5, 47.3) um, then ``pclk``. Each macro clock pin was taken off the
clock net before the tree and given its own leaf buffer afterwards.

The results are listed below. Timing is from the flow's own extraction
unless marked as sign-off.

==========================================  =========================
Figure                                      Result
==========================================  =========================
Insertion delay at SS, limit 350 ps         316.5 ps
Skew at SS, limit 80 ps                     68.4 ps
Macro clock pins from the mean              -12 ps to +24 ps
Global route overflow                       0 on every layer
Router markers after detailed route         816, all V6 cut spacing
func setup at SS and FF (sign-off)          +35.0 ps, +252.8 ps
func hold at SS and FF (sign-off)           +24.8 ps, +7.9 ps
Cells after routing                         48,391 (3,691 hold cells)
Utilization                                 60%
==========================================  =========================

A partial sign-off run (placement, macros, grid, routing, lvs, slack,
clocks, electrical, drc) passed placement, grid, macros, routing, LVS,
clocks and electrical, and failed two checks:

::

   fail output_setup/shift/SS: -0.44018 ns (at least 0), rst_n to srs_ready; 36 of 108 endpoints miss
   fail removal/shift/FF: -0.004405 ns (at least 0), presetn to u_rst_pclk.stage_second$_DFF_PN0_/RESETN
   fail rule/V6.S.1-2-3: 18 of 'Min. spacing between V6 : 45nm' at (89.65, 93.49) in melrose_pxe ...

The shift-mode misses are port-to-port paths from the reset pins through the
test-mode bypass, which half a period of input and half of output budget
cannot carry, and a removal check on the pclk reset synchronizer. The
tester holds both resets static while it shifts, so the shift constraints
now set them by case analysis (commit ``b6d7500``). The V6 markers lay in
the SRAM band, where the macro grid laid its own M6 to M7 via array over
the core grid's; the macro grid now leaves that connection to the core
grid. The own reset check also found ``scan_out[0,1,2,5]`` unknown after a
reset in functional mode, because those chains end on flops without reset,
and the swapped flops' supply pins were left unconnected until the finish
stage. The stitch stage now gates every ``scan_out`` with ``scan_en`` and
connects the supplies. All four fixes are in commit ``29c0e15``; run r04
repeats the layout with them.

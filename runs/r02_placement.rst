.. ====================================================================
.. r02_placement.rst    First placement of the four-lane design
.. ====================================================================

==================================
Run r02: placement with four lanes
==================================

The flow of commit ``bb4e0c6`` ran from synthesis to detailed placement
(``make flow``, four threads) with ``LANES`` = 4, then the floorplan
checks, the equivalence proof of the synthesized netlist and the early
sign-off run on the placed DEF.

The early run of the commit before it had failed the ``sdc`` check on two
counts, quoted below.

::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
   fail input_delay/shift: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 116 more: no [[timing.port]] gives input_ns
   note: timed by set_max_delay alone, with no port budget: scan_in[7], scan_out[7]

The locked limits give port budgets only for the functional ports in mode
``func``. The configuration now gives the scan ports the reports' 470 ps in
``func`` and every port half the 10 ns period in ``shift``. The pclk chain's
ports were timed on ``clk``, so only the crossing bound held them; both SDC
files now time ``scan_in[7]`` and ``scan_out[7]`` on ``pclk``. After the fix
the early run passes ``sdc``, ``constrained`` and ``exceptions`` in both
modes.

The placed figures are listed below.

==========================  ==================  ===================
Figure                      Before (r01b)       After (r02)
==========================  ==================  ===================
clk setup slack at SS       +35.7 ps            +38.0 ps
Placed cells                44,073              44,277
Utilization with taps       58.1%               58.3%
Early sign-off              sdc failed          PARTIAL, no failure
==========================  ==================  ===================

The worst path runs inside the solver, into ``sum_i1[23]``. The plan's risk
paths have margin: the path file read reaches the lanes with +523 ps and
the solver with +558 ps, the SRAM read reaches its channel register with
+559 ps, and the SRS input and report outputs have +245 ps and +130 ps
(figures of the same flow at commit ``c9ea733``). Hold was not repaired
or measured at placement.

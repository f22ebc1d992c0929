.. ====================================================================
.. design_review.rst    Design review findings and their cover
.. ====================================================================

============================
Melrose-PXE design review
============================

1. Findings
===========

The plan was checked against the requirements before design work, in
three separate searches for faults in ordinary operation, in limits and mode
changes, and in budgets. A second reading of the plan added the cases S1 to
S4. Each fault below was shown with a failing case, and the specification
carries its fix. Bench runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back symbols: symbol C overwrote the H that the running
       estimate of symbol A still read, and one tag register served both
       pairs.
     - high
     - A loaded pair waits for the running estimate; ``srs_ready`` falls
       while one pair is under estimation and the other is loaded; tag,
       count and configuration are kept per pair.
     - bench run workload, every report checked
   * - R2
     - A waiting symbol counted its wait: about 620,700 cycles against the
       330,000 goal, although fourteen ports fit in 5 ms.
     - high
     - ``estimate_cycles`` counts from the hand-over to the last report word
       accepted; successive estimates must end at most 379,464 cycles apart.
     - bench run workload, ``FIGURE estimate_cycles`` and interval check
   * - R3
     - An estimate with no path wrote no report, so a silent port looked
       like a lost one.
     - medium
     - One word with path number 0, the tag and the last flag.
     - bench run empty
   * - R4
     - A reset of one domain alone left the two sides with different
       configurations, and a write during ``rst_n`` opened a request that
       was never answered.
     - high
     - After ``rst_n`` the ``clk`` side asks for the configuration and holds
       ``srs_ready`` low; requests are held while the ``clk`` side is in
       reset; after ``presetn`` the reset configuration is sent once.
     - bench runs rst_clk and rst_pclk
   * - R5
     - A ``rst_n`` pulse shorter than a ``pclk`` period let the open status
       request be taken as answered, and the status kept stale values.
     - medium
     - Sender data registers have no reset; a sender leaves reset waiting for
       a low synchronized acknowledge.
     - bench run short_resets
   * - R6
     - Reconstruction in two passes clipped the partial residual: 8,767
       instead of 21,000, and the result depended on ``LANES``.
     - medium
     - One reconstruction pass per iteration, all paths summed before a
       single saturating subtraction.
     - model tests at three and four lanes; bench run opposite
   * - R7
     - After ``rst_n`` in mid-symbol a shifted, truncated symbol was
       estimated; a missing ``srs_last`` wrapped the address and broke the
       accumulator bound.
     - medium
     - After ``rst_n`` the input discards up to and including the first
       ``srs_last`` and counts a dropped symbol; a symbol is dropped at its
       1,025th transfer.
     - bench runs rst_clk and framing
   * - R8
     - The path file region (1,122 um2) was smaller than its cells (about
       1,400 um2), and the middle band was 86% full.
     - high
     - Regions sized from synthesis at no more than 65% local density; the
       path file gets about 2,000 um2 and the peak unit its own slot.
     - floorplan region density report; path file placement check
   * - R9
     - With the band ordered H0, H1, residual, the residual buses crossed the
       path file.
     - medium
     - Band ordered H0, residual, H1.
     - placed layout picture; SRAM read paths in the placed timing report
   * - R10
     - Macro clock pins (25 fF each) hung on a finished tree slowed their
       leaves by 20 to 40 ps and widened the hold window.
     - medium
     - Each macro clock pin is a sink of the tree from the start, on its own
       leaf buffer, balanced to the registers that exchange data with it.
     - clock tree insertion and skew script; hold at the macro inputs at the
       fast corner
   * - R11
     - The 524 driven macro inputs need about 1,000 hold cells that the cell
       budget left out.
     - low
     - Counted in the estimate; the lane count uses the count after repair.
     - placed cell count in the run table
   * - S1
     - A configuration write during an estimate changed the unit step
       between paths of one estimate; a ``presetn`` did the same.
     - high
     - The configuration is copied beside the pair at the symbol's first
       accepted transfer, and the estimate uses only the copy
       (specification, section 9.4).
     - bench runs apb and rst_pclk
   * - S2
     - A short ``rst_n`` pulse cleared the acknowledge synchronizer, so the
       sender raised a new request that the stale acknowledge completed.
     - high
     - Acknowledge synchronizer flops reset to 1, so a sender waits for a real
       low acknowledge.
     - bench run short_resets
   * - S3
     - Interpolation was undefined at the window's edges, and bin 128 existed
       with three lanes but not with four.
     - medium
     - One guard bin on each side, used only as a neighbour: 130 bins, 44
       passes, 317,358 cycles; the refined delay is clamped.
     - bench run limits; model tests at three and four lanes
   * - S4
     - After ``rst_n`` a cut-off report joined the next one at a receiver
       that frames by the last flag.
     - medium
     - Every report starts with path number 1 or 0, so the receiver discards
       an open report; the interface specification states it.
     - bench run rst_clk

2. Review of the 1.2 GHz grade
==============================

The speed grade was checked against the budgets with release 1.0's
measured figures, in one search. The port budgets, the path file reads,
insertion delay, skew, the SLVT share and the handshake hold-off were
computed again at 833 ps on release 1.0's layout and found met. The three
faults below were shown with a failing case, and the grade's limits and
settings carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.0 drops 7.65 mV (1.09%) and leaves the SoC grid 0.91%. On
       the same grid the grade's current drops 1.23%, so the block and the
       SoC together reach 2.14%, while a 2% limit on the block alone
       passes.
     - high
     - The grade's limit is 1.09%, and its grid is derived again from its
       current under the fixed M7 straps (specification, section 11.2).
     - sign-off drop check of the grade against 1.09%; runs r11 and r15
   * - G2
     - Synthesis at 833 ps with faster adders everywhere grows the cells
       beyond the 3.5% that the 54% starting utilization allows in the
       fixed outline.
     - medium
     - The outline stays; timing is closed first by threshold swaps and
       placement repair, then by synthesis at 833 ps, and larger
       structures only where endpoints still fail.
     - placement check of the grade's build; synthesized area in runs r09
       and r10
   * - G3
     - The assumed macro power kept the 941 ps figures, 3.4 mW less than
       the same accesses per cycle draw at 833 ps.
     - low
     - The grade's limits take 4.52 mW and 2.26 mW, still assumed values.
     - sign-off power and drop figures of the grade, run r15

3. Review of the earliest-path guard ECO
========================================

The functional ECO of release 1.2 was checked in one search for faults at
limits, errors, resets and mode changes, and in the ECO method itself,
against release 1.0's RTL, testbench, scan structure and floorplan. The
width of the guard's compare, the number of new flops, the room in the
regions of the peak unit, the sequencer and the APB block, the APB port
budget and the timing of the later earliest update were computed again and
found sound. The three faults below were shown with a failing case, and the
specification, the ECO's flow and its testbench carry their fixes. The
checks in the last column passed in the ECO's whole sign-off of run r20
and in the release run r23 of release 1.2's release commit ``5bc5bad``,
with the scan shift check among the own checks that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After the ECO, ``ID`` is read, then 5 is written to 0x018 and read
       back. ``apb_prdata`` and ``apb_pslverr`` are decoded without a
       register from the address and the read mux, which holds the ``ID``
       constant. With only the changed registers' cones copied, the new
       register takes the write, but the old decode still drives both
       ports, so ``ID`` reads 0x50580001 and 0x018 reads 0 with an error.
     - high
     - Every compare point whose function changed is found by equivalence,
       output ports and clock gate enables as well as registers, and its
       cone is copied (specification, section 16.4).
     - sign-off checks equiv and rtl of the ECO; bench run apb (``ID`` and
       ``EARLY_GUARD`` read back) on the ECO netlist
   * - E2
     - The new ``pclk`` flops (``EARLY_GUARD`` and the four new data bits of
       the configuration sender) are placed in the APB region, beside the
       ``clk`` flops of the APB block's ``clk`` side, which lie on ``clk``
       chains. Stitched into the nearest chain, a new flop can join a chain
       of the other clock. That chain then mixes ``clk`` and ``pclk``, which
       the scan plan forbids and the scan shift check rejects, and mode
       shift has no hold check between the two clocks. The plan also took
       all eight chains to be within one flop, while release 1.0 has seven
       ``clk`` chains of 1,067 or 1,068 flops and one ``pclk`` chain of 208.
     - high
     - Each new flop joins the nearest chain of its own clock, ``pclk``
       flops only the ``pclk`` chain, and the seven ``clk`` chains stay
       within one flop of each other.
     - scan shift simulation through every chain of the ECO netlist; chain
       lengths in the ECO's run record
   * - E3
     - The apb run of release 1.0's bench lists 0x018 among the unmapped
       addresses and expects an error there. With ``EARLY_GUARD`` at 0x018
       the access ends without error, and the run fails on the patched RTL
       although the RTL is right.
     - high
     - The bench patch also replaces 0x018 in that list by the free address
       0x818. The regression is release 1.0's bench with its ``ID`` value
       and that list changed, and with the guard tests added.
     - bench run apb of the patched bench on the patched RTL and on the ECO
       netlist

4. Review of the guard ECO in the 1.2 GHz grade
===============================================

Release 1.3 gives the 1.2 GHz grade the guard of release 1.2 by the same
functional ECO on the grade's routed layout (specification, section 17).
The plan was searched for faults across the grade's layout, ECO 1's
stages and make files, and the budgets at 833 ps, working each case
through the project's files and run records. The scan quotas, the clock
tree's room, the drop share, the change's own paths, the drop-in abstract
and the time of CI were computed again and found sound. The three faults
below were shown, and the plan and the flow carry their fixes. The checks
in the last column passed in the grade ECO's whole sign-off runs r28 and
r29 and in the release runs r32 and r33 of release 1.3's release commit
``064d532`` (and runs r30 and r31 of commit ``649c335``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GE1
     - ``GRADE=1200mhz ECO=eco1``: the ECO's settings named release 1.0's
       synthesized netlist, routed database, DEF, chains and floorplan as
       the start while the start target built the grade. In a clean
       checkout the start files were missing and the stage failed; after
       release 1.0's build it found the changed points against release
       1.0's netlist and patched its 941 ps layout, which fails 318
       endpoints at 833 ps. ``make signoff GRADE=1200mhz`` did not go on
       to an ECO, and CI had no part for the pair.
     - high
     - The start files are set once in ``flow/eco.mk`` from the
       configuration that the ECO patches, so ``GRADE=1200mhz ECO=eco1``
       reads the grade's build and ``ECO=eco1`` release 1.0's. ``make
       signoff GRADE=1200mhz`` goes on to the grade's ECO, and ``make ci``
       has a part ``ci-eco-1200mhz-eco1``.
     - ECO 1 rebuilt from clean checkouts of commits ``f66d8f1`` and
       ``77347e2`` with its DEF byte for byte equal to release 1.2's build
       and its hand-off views to the committed ones, and again in release
       runs r30 and r32 with its record check; the grade's ECO
       built by ``make GRADE=1200mhz ECO=eco1 layout`` and signed off in
       run r28, and built and signed off from a clean checkout by ``make
       signoff GRADE=1200mhz`` in release runs r31 and r33; CI on a clean
       clone of commit ``064d532``, with the grade's part, which commits
       ``61f98ea`` to ``b6da88e`` had skipped
   * - GE2
     - The path from ``est_pair`` into the peak unit kept +82.6 ps before
       ECO 1 and the peak unit's worst was +57.1 ps after it, so a loaded
       start net can cost up to 25 ps, more than the grade's +27.1 ps.
       After the patch every start cell is locked and dont-touch, so the
       repair can neither resize nor move the net's driver.
     - medium
     - Before the first run, every endpoint reached through a start net
       that gains a load is timed on the grade's layout at 833 ps beside
       that net's cost in ECO 1, endpoint by endpoint, and the grade's RTL
       patch may move a load off a start net, with reports and register
       reads cycle for cycle the same.
     - the table of loaded start nets in the run record of runs r25 to
       r28 (worst estimate +11.5 ps, so ECO 1's RTL patch stays), the
       grade's setting that puts every new load behind a buffer beside its
       driver, and the sign-off's setup slack at 833 ps in run r28
   * - GE3
     - The routed picture was named by the grade alone and the placement
       picture by the ECO alone, so ``GRADE=1200mhz ECO=eco1`` would write
       the grade's routed picture and ECO 1's placement picture, which the
       specification shows. ``ECO=eco1`` likewise wrote release 1.0's
       routed picture.
     - low
     - Both pictures are named by configuration:
       ``doc/layout_1200mhz_eco1.png`` and
       ``doc/placement_1200mhz_eco1.png`` for the grade's ECO, while the
       existing pictures keep their names.
     - the committed pictures of each configuration, unchanged after the
       grade ECO's build wrote ``doc/placement_1200mhz_eco1.png``; ``make
       -n`` of the picture targets of all four configurations

5. Review of the three-lane derivative
======================================

Release 1.4 adds the three-lane derivative with spare cells in its base
layers (specification, section 18). Its plan was checked in one search for
faults across its function, outline, spare cells and budgets, against the
requirements and the project's figures. The macro area, the core and die at
54% and 1.1:1, the SRAM band in the narrower core, the regions at 65%
density, the pins on each edge, the split of the drop into 1.09% and 0.91%,
the cycle budget against 330,000 cycles and the 379,464-cycle spacing, and
the path file's five read and five write ports were computed again and
found sound. The five faults below were shown, and the plan, the flow and
the derivative's sign-off configuration carry the fixes of D1, D2, D4 and
D5. D3 is not fixed in this release. The sign-off checks in the last
column passed in the derivative's first whole sign-off, run r45, in its
record run r46, and in run r49, the release run of release 1.4's commit
``cc8d21c``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first size estimate scaled release 1.0's synthesis by the lane
       count alone. It left out the guard of ECO 1 and the third
       reconstruction slot of each lane, so the die-area goal, which is
       locked once set, would have held the outline to an area that the
       synthesized cells could outgrow.
     - medium
     - The estimate counts the guard, the third slot and the spares, about
       642 um2 a lane and about 5,660 um2 of starting cells. The goal
       allows at most 19,700 um2 of die, which holds up to about
       5,800 um2 of starting cells at 54%, and the placement check keeps
       the 54% rule within one point.
     - the first synthesis, run r38 (658 um2 a lane, 5,583.7 um2 of
       starting cells with the spares); the sign-off's die-area goal in
       run r46 (19,411 um2)
   * - D2
     - Spares spread by area, with one flop a cluster, put few spares and
       flops in the sequencer, APB, input and peak regions, where ECO 1
       made every change. A 4-bit register needs four flops, and a spare
       flop without scan cannot join a chain.
     - medium
     - Half of the clusters go to the sequencer, APB, input and peak
       regions, each cluster holds three scan flops with scan enable and
       scan input tied low, and the spares take the flavour that the plan
       gives each region, RVT in the APB block and LVT elsewhere. The APB
       block's own cells are LVT, so its spares are slower than the cells
       around them (specification, section 18.5).
     - the placement check's counts of spares and spare flops by region
       against the plan in runs r45 and r46 (480 cells and 90 flops, of
       them 240 cells and 45 flops in the four regions)
   * - D3
     - ECO 1's stage places new cells on free sites, adds isolating
       buffers, removes dead cells and renews the fill. A fix made through
       it on the derivative changes the base layers while spare gates of
       the same function stand nearby, and a frozen table that lists the
       removed cells as exceptions would pass it.
     - medium
     - The metal-only mode that a later fix needs is specified
       (specification, section 18.6): new logic maps onto ``spare_``
       instances of the same function in the owning unit's region, no
       instance is added, removed or moved, the fill is kept, freed
       inputs are tied and the frozen table keeps the base layers. The
       stage itself is not part of release 1.4.
     - not covered in release 1.4. Release 1.5 covers it with ECO 2's
       metal-only stage (section 6): the frozen check kept the base layers,
       every instance with its master and place, and the clock tree, with
       no cell added, removed, moved or resized, in runs r51 and r52 and in
       the release run r55
   * - D4
     - Spare flops with their clock pins tied low have no clock arrival,
       so the clock check cannot give a figure and fails. The scan check,
       which holds every flop to a chain, fails on them too. With
       stitching and spare insertion in no stated order, the stitcher
       could take a spare flop into a chain that then stops shifting at
       it.
     - medium
     - The spares are inserted after the clock tree and the stitching and
       held dont-touch. The clock, scan shift and reset checks leave out
       ``spare_`` instances by query and print how many, and the
       placement check holds every spare flop's clock to a tie net and
       fails on a chain through a spare.
     - the own checks on the derivative's layout in runs r45 and r46
       (90 spare flops left out of the clock, scan shift and reset
       checks, 480 spare cells on 60 tie nets); the project faults
       ``spare_flop_clocked`` and ``spare_flop_chained``, each caught by
       the placement check
   * - D5
     - Release 1.2 serves about 22 ports of the throughput case in 5 ms
       and the derivative 17, and both would read ``ID`` 0x50580002. A
       driver that assigns ports or sets an estimate's time-out from the
       ``ID`` would overload the derivative or time out on its estimates.
     - low
     - The derivative reads ``ID`` 0x50580003, set by its RTL patch, and
       its bench patch expects that value.
     - bench run apb on the derivative's RTL and on its synthesized and
       final netlists in run r46; the project fault
       ``d5_release12_id.patch`` (``ID`` 0x50580002), which the apb run
       catches

6. Review of the metal-only ECO 2
=================================

Release 1.5 makes the first metal-only fix on the derivative's spare cells
(specification, section 19). Its plan was checked in one search for faults
across the changed function, the mapping onto spare cells, the mask budget,
timing without resizing, the frozen comparison and the bench. Five faults
were reported. M1, M2, M4 and M5 were shown and the plan changed as each
fix says. M3 is not a fault of the RTL as built, and its gate-level form
was taken all the same. The checks in the last column passed in ECO 2's
record run r52 on commit ``4038023`` and in run r55, the release run of
release 1.5's commit ``61fe5dd``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``apb_pslverr`` and ``apb_prdata`` are combinational from the APB
       inputs, so the changed cones have about 0.77 ns between the two
       3.6 ns budgets, not nanoseconds. Two or three x1 RVT spares and their
       wire could take much of it, and nothing can be resized afterwards.
     - high
     - The cones were timed at SS on run r46's layout before the change
       list was written (+379.7 to +409.3 ps), the new gates join the ends
       of the cones in front of the ports' final buffers, and their delay
       was counted against that slack.
     - ``make eco_cones_start`` in run r50; ``make eco_cones_final`` and
       the sign-off's slack check at SS in run r52 (+166.4 to +205.2 ps
       on the cones in the router's timing)
   * - M2
     - A new driver of ``apb_prdata[2]`` or ``apb_pslverr`` must route the
       port net again, and the south pins are on M5, which the fix may not
       touch. Any net that gains or loses a load with wire on M5 to M7
       meets the same wall.
     - high
     - Port nets keep their drivers and wires, and new logic drives the
       inputs of the ports' final buffers. A net keeps every wire but the
       branch to a pin that leaves it, a new branch runs on M2 to M4 to the
       nearest point of its tree, and a cut or route outside V1 to M4 stops
       the stage.
     - the frozen check's ports, pins and layers V4 to M7 (no change) in
       run r52; the mask check, which holds M1 to its cell pins and V4 to
       M7 unchanged, and its fault ``eco_via_off_pin``
   * - M3
     - Had ``value_error`` checked the written bits at read-only
       addresses, ``!hit_any || (pwrite && value_error)`` would still raise
       ``apb_pslverr`` on a write of the value just read. The RTL does not
       do this, but synthesis need not keep a ``value_error`` net.
     - medium, not shown
     - The RTL states the error as ``!hit_any || (apb_pwrite && !read_only
       && value_error)``, the gate change joins ``!(apb_pwrite &&
       read_only)`` at the end of the old error's cone, and the bench writes
       all ones, zero and the value just read to each read-only register
       and makes misaligned writes at read-only addresses.
     - bench runs apb, rst_clk and rst_pclk on the RTL and on the
       synthesized and final netlists, and equivalence of the final
       netlist with the resynthesized patched RTL, in run r52; the fault
       ``eco2_derivative_error.patch``
   * - M4
     - Each used spare loses pins from its tie net, and freed cells' inputs
       leave their nets, so the stage touches nets that the change list
       does not name, and a goal counted from the list alone would fail or
       be edited after the run.
     - medium
     - The ``nets_rerouted`` goal is set from the stage's dry run before
       routing: the list's nets, each tie net that loses a pin and each net
       that loses a freed cell's pin. Freed inputs go to a tie net that the
       fix already cuts, so they add no net.
     - the frozen goals in run r52 (19 nets rerouted, at most 19 from the
       dry run, no cell added, removed, moved or resized)
   * - M5
     - Every cluster holds only TIELOx1, so a change list that needs a 1 on
       an AND-type input could only tie it low.
     - low
     - The change list names each constant's value. A 0 is the nearest tie
       net and a 1 the output of a spare inverter whose input stays on its
       tie net, counted as a used spare and listed as a tie-high net, which
       the placement check accepts.
     - not exercised by ECO 2, whose change list has no constant. The
       stage's rule and the placement check's tie-high rule exist, and the
       check's tie-high handling was tried only on a DEF edited by hand
       outside the project

7. Review of the low-power build
================================

Release 1.6 adds the low-power build ``melrose_pxe_lp``, release 1.2's
function in release 1.0's slot with its macro clocks and idle registers
gated (specification, section 20). Its plan was checked in one search for
faults in ordinary operation, at resets, mode changes and back-pressure,
and against the timing, clock, area, drop and power budgets. Five faults
were reported, three of them serious, and the plan was changed as each fix
says. The checks in the last column ran in the build's record runs r59
and r68 and its release run r72 (section 20 of the specification and
section 10 of the release notes give their commits) unless another run
is named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The wrapper's gate is an x1 cell, and the tree builder builds
       nothing on a net with one sink, so the gate would drive each 25 fF
       macro clock pin itself: about 290 ps of transition and 144 ps of
       delay at SS, every macro pin after 350 ps, the skew over 80 ps, and
       the hold margin at the macro inputs lost at FF.
     - high
     - The tree script finds each macro clock pin behind a gate by query,
       puts a leaf buffer of release 1.0's macro-leaf strength (BUFx8, or
       BUFx12 where balancing asks for it) 1.4 to 1.9 um from the pin, and
       balances the gate's clock input so that the pin arrives with the
       registers that exchange data with the macro. The hold margins
       (10 ps after the tree and after routing) were kept after the hold
       at the macro inputs was read again at FF from the new arrivals.
     - the own clock check (insertion and skew at every register and
       macro clock pin, hold at the 524 macro inputs at FF); the
       sign-off's clock slew and hold at FF; the clock-gate check, which
       fails on a leaf weaker than BUFx8 (seen on the layout before the
       leaf size was bounded) and on the faults ``macro_pin_on_tree`` and
       ``macro_gate_tied_on``
   * - L2
     - Gating the macro clocks alone was estimated to reach about
       43.4 mW, so a goal of 50.0 mW would pass a build with no register
       gating and even one that left the report buffer ungated.
     - high
     - The goal is at most 42.5 mW on ``power_mw``, with the 26.00 mW of
       assumed macro power kept in the figure, so register gating that
       the power split justifies is needed.
     - the goal on ``power_mw`` in the build's locked limits; the power
       split of ECO 1 (run r56) and of the build (runs r57 and r59) in the
       run records
   * - L3
     - With words waiting and ``rpt_ready`` low, ``read`` is 0; with
       ``rst_n`` alone asserted, ``write`` is 0; so a pointer gate enabled
       by ``write || read`` stays closed through the reset, and the port
       offers the abandoned words again. From power-up the enable is
       unknown.
     - high
     - Every gate in front of registers that reset has the reset in its
       enable (the report unit's pointer gate: ``rst || write || read ||
       fetch_valid``). The other new gates are in front of registers
       without a reset.
     - the bench's reset runs on the patched RTL and the netlists; the
       four-state reset check of the routed netlist; the fault
       ``gate_without_reset``, which the bench does not catch (the free
       clocked output registers re-open the gate within any reset of two
       cycles or more) and the four-state reset check of the synthesized
       faulty netlist does (``rpt_valid`` unknown after each reset)
   * - L4
     - The report buffer's write and read enables are combinational from
       the unit's pointers and the sequencer's valid, so the plan's
       argument that every macro gate's enable is registered beside it
       did not hold there.
     - medium
     - Both enables are timed at SS against the gates' early clock like
       every other gate enable, and the clock-gate check takes the write
       and read enables as the report buffer's access.
     - the sign-off's setup at SS; ``make POWER=lp unit_slack``, which
       lists the worst gate-enable slack by unit (section 20.4 of the
       specification)
   * - L5
     - The locked pending list may list any bench item, and the bench is
       the only proof that every report stays the same; a gate that opens
       a cycle late loses its macro's accesses.
     - medium
     - The release runs with nothing pending, so every bench run passes
       on the RTL and on the netlists, and a fault shows a late gate
       failing the bench.
     - the release run of release 1.6 with ``--release``; the fault
       ``lp_late_gate.patch``, which fails the workload run

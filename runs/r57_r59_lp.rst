.. ====================================================================
.. r57_r59_lp.rst    Layout, power and sign-off of the low-power build
.. ====================================================================

===========================================================
Runs r57 to r59: the low-power build melrose_pxe_lp
===========================================================

This record covers the layouts and runs that decided the low-power build
(``make POWER=lp``), after the power split of ECO 1 in run r56. Every
layout below was made by ``make POWER=lp layout`` with four threads on
this machine, and took four to six minutes from synthesis to the GDS.

Run r57: the first patch, power only
====================================

Commit ``65142e3`` (the patch of commit ``f4e0443``: the macro gates, the
report unit's words and pointers and the sequencer's memory write and
report words). Its layout left each macro gate on its own pin: the tree
script of that commit skipped a macro pin that was not on the clock port
net, and the tree builder put one BUFx12f root buffer behind each gate.

::

   signoff run signoff/melrose_pxe_lp.toml --only power --out build/signoff/r57-power-melrose_pxe_lp

It passed with ``power_mw=42.048`` in 732 s, below the goal of 42.5 mW
by 0.45 mW, against the estimate of about 42.9 mW from run r56's split.
The split (``flow/power_split.py``) gave, in mW: clock tree 2.735,
registers 4.562, combinational 5.401, repair buffers 0.994, macros' own
views 2.355; each SRAM's clock pin ran at its enabled rate (from 2.4e7 to
5.5e8 edges a second) and the report buffer's at 7.2e4. 207 register
groups (2.33 mW) were still clocked on every edge while their outputs
changed in at most a quarter of the cycles. The margin of 0.45 mW was
thin for a layout whose tree was still to change, so the next groups of
run r56's list went in (commit ``a834bc4``): the peak unit's powers,
divider, multiplier and position word, the input unit's three stages and
counts, and the sequencer's guard floor, earliest path, estimate sizes,
search phase and residual totals. The bench passed its 16 runs on the
patched RTL.

Layouts between r57 and r58
===========================

* Working tree of commit ``a834bc4`` with the tree script of commit
  ``397c644`` (each gated macro pin behind a leaf buffer at the pin, the
  gate balanced to the macro's registers). Routed with no router marker;
  the flow's slack at SS +28.1 ps, hold at FF +2.5 ps. The own clock check
  passed with 329.6 ps of insertion and 79.9 ps of skew against 80: the
  latest sinks were lane 1's slot 1 theta registers (329.6 ps), the
  earliest lane 3's slot 0 gain registers (249.7 ps), both behind ECO 1's
  lane slot gates, whose branches the tree script holds to 20 ps of the
  registers' mean. The clock-gate check passed.
* Trial in a clean clone of commit ``7a7281c`` with ``CTS_GATE_WINDOW=15``
  on the command line, the one change: 24 gate branches moved at the tree
  step (6 with 20), the spread at placement 39.3 ps (49.0 ps with 20);
  routed, the own clock check gave 304.5 ps of insertion and 50.6 ps of
  skew, and the flow's slack at SS +35.8 ps. Commit ``6f6967b`` sets 15 for
  the build.

Run r58: first whole sign-off
=============================

Commit ``6f6967b``, ``make POWER=lp signoff`` (layout, hand-off views,
sign-off and own checks), 52 minutes. The sign-off ended in SIGNOFF FAIL
with 29 checks passed: ``rebuilt`` failed because the committed views in
``handoff/melrose_pxe_lp/`` were those of the layout before (they were
copied again while the run started), and ``record`` had no row yet.
``power_mw`` was 40.931 mW. The layout had 49,265 cells after routing (read from the trial's finish report, made with the same settings; run r58's own was overwritten by the next layout). The view check, an own check, failed: the
timing models' setup arcs of ``apb_penable`` and ``apb_psel`` read up to
50.6 ps above flat timing. The models end an input's paths at clock-gate
enables too (here ``u_apb.u_config_send.u_data_gate``, whose clock comes
about 60 ps before its registers'), and the check's flat timing ended
them at registers only. Commit ``4102bfc`` ends the flat paths at the
gates' enables as well; the largest gap was then 13.5 ps, and release
1.0's views compared as before (largest gap 12.61 ps). The clock-gate
check passed on this layout, where the leaf at ``u_h0_0`` was a BUFx4:
the tree script's leaf sizing then ranged over every tree buffer.
Commit ``bee56f5`` bounds a gated leaf to BUFx8 and BUFx12, release
1.0's macro-leaf strength (review item L1), and the clock-gate check
takes only those as a leaf; run on the layout of run r58, the check
failed on ``u_h0_0`` as it should.

Run r59: record run
===================

Commit ``e3a5c10`` (the bounded leaf, the views written again),
``make POWER=lp signoff SIGNOFF_FLAGS=--record``. It ended in
``SIGNOFF PASS melrose_pxe_lp: 30 passed; not applicable: frozen,
antenna, levels, record`` and wrote the build's 15 figures to
``runs/signoff.csv``. Excerpt of its figures line::

   bench_estimate_cycles=2.3631e+05 synth_cells=42537 die_area_um2=20208 core_area_um2=19598
   cell_area_um2=7274.5 wire_length_um=3.5586e+05 power_mw=40.937 period_ns=0.941
   setup_slack_ns=0.045247 hold_slack_ns=0.008485 timed_endpoints=48247 exceptions=24
   excepted_endpoints=1468 max_delays_ns=18.941 standard_cell_power_mw=12.582

The worst setup at SS is +45.2 ps (solver), at TT +212.4 ps and at FF
+259.3 ps; the worst hold +8.5 ps at FF; shift and capture at SS +599.3
and +580.3 ps. The drop is 0.43% on VDD and 0.46% on VSS (3.20 mV),
against 1.09%. The faults check caught its eight faults, among them
``macro_pin_on_tree`` and ``macro_gate_tied_on`` (the clock-gate check
printed ``check_clock_gates: fail``) and ``gate_without_reset`` (the
four-state reset check of the synthesized faulty netlist printed
``reset_check: FAIL``).

Own checks of run r59 (``make POWER=lp signoff``)::


   checks, check_clock, scan_shift, reset_check, check_handoff_sdc: pass
   check_views: FAIL
     Liberty SS: 232 pins, 832 arcs against flat timing, largest gap -16.96 ps at rpt_valid clock_to_output rise
       SS: rpt_valid clock_to_output rise min: Liberty 397.12 ps, flat 414.08 ps
   risk_paths, check_dropin, check_clock_gates: pass

So run r59's sign-off passed, but the view check did not: the timing
model's earliest clock-to-output of ``rpt_valid`` at SS was 16.96 ps
before flat timing, on the side that is safe for the SoC's hold but over
the check's bound of 15 ps, and the build's views take no waiver (on run
r58's layout the same arc had been 13.45 ps). Flat timing showed the
path ``u_report.out_valid`` to ``_1300_`` (NOR2) to ``output219``
(BUFx2) to the port, with 13.06 ps of wire after the buffer: the port
buffer stood at (113.9, 17.6) um, 43.1 um from the pin at the east edge.
The port buffers' net to the pin is where the model and flat timing
part, and 100 of the build's output buffers stood 15 to 55 um from their
pins. Commit ``ff67d02`` moves each output port buffer that stands over
15 um from its pin beside the pin at the tree stage, by a layout hook of
the build's own (``flow/power_lp_hook.tcl``, which reads the flow's hook
first); the other configurations' layouts are untouched.

Layout after r59: output buffers beside their pins
==================================================

Commit ``2b0a156`` (views written again from this layout). The tree
stage moved 100 output buffers; routed with no router marker and 0 gcell
edges over capacity, 49,436 cells (SLVT 6.3%), the flow's slack at SS
+35.0 ps and hold at FF +3.6 ps. Own checks on it: the clock check with
301.3 ps of insertion and 50.8 ps of skew, hold at the 524 macro inputs
+16.6 ps at FF; the clock-gate check passed with BUFx8 leaves at seven
pins and a BUFx12 at ``rclk``, 1.5 to 1.8 um from their pins; the view
check passed with its largest gap 10.37 ps (``apb_prdata[1]`` at SS); the
CI part ``ci-power-lp`` (``make POWER=lp ci-layout``: equivalence,
floorplan checks, early sign-off run) passed. The hand-off SDC check,
run before any sign-off on this layout, compared the new SDCs with run
r59's sign-off folder and failed on the output ports whose buffers had
moved (``rpt_valid`` up to 93.6 ps); it was left to the release run,
which signs off this layout first.

# Melrose-PXE

Melrose-PXE is the SRS multipath arrival estimator of a 5G base-station
baseband SoC, hardened as one flat ASAP7 block, `melrose_pxe`. It
multiplies one antenna port's SRS comb subcarriers by their reference,
searches the channel response for up to eight paths by correlation over
128 delay bins at 4x oversampling, refines each delay by three-point
interpolation, solves the path gains by Gauss-Seidel sweeps, and reports
the path list with the earliest path flagged. The block holds four
correlation lanes, a path file of 1,904 flops, six 256x64 SRAMs and a
128x64 report buffer.

The block comes in four configurations: release 1.0, `melrose_pxe` at
1.0625 GHz (941 ps), the default build; the 1.2 GHz grade,
`melrose_pxe_1200mhz` at 833 ps, built from the same RTL with
`GRADE=1200mhz`; ECO 1 (release 1.2), `melrose_pxe_eco1`, release 1.0
with an earliest-path guard added by a functional ECO on its routed
layout and built with `ECO=eco1`; and the grade's ECO (release 1.3),
`melrose_pxe_1200mhz_eco1`, the same change made the same way on the
grade's routed layout and built with `GRADE=1200mhz ECO=eco1`. The guard
is a register `EARLY_GUARD` that lets a path take the earliest flag only
within a programmed power ratio of the strongest path. The two ECO
configurations have the guard and read `ID` 0x50580002; release 1.0 and
the grade have none and read 0x50580001. All four take the same slot:
their die, signal pins and M7 supply straps are equal, and their
abstracts are the same file byte for byte.

![Routed melrose_pxe](doc/layout.png)

The picture is release 1.0's routed layout (run r06), drawn by
`flow/image.tcl` and reduced by `make doc/layout.png`. The placement
picture with each unit's region, the grade's routed layout and each
ECO's placement with its added cells are in the specification's
floorplan, speed grade and ECO sections.

All four configurations are signed off. `make signoff GRADE=1200mhz`
from a clean checkout of commit `24f7a90` gave **SIGNOFF PASS** for the
grade (30 checks passed; frozen, antenna, levels and record not
applicable), and every own check, both hand-off checks, the risk-path
report and the drop-in check passed (run r15). Release 1.0's figures
come from run r06 on commit `742f491`, ECO 1's from run r20 on commit
`5c2a838`, and the grade ECO's from run r29 on commit `77347e2`, which
gave **SIGNOFF PASS** for it (31 checks passed, the [frozen] check among
them; antenna, levels and record not applicable, the record being
written in that run), with every own check, both hand-off checks, the
risk-path report and the drop-in check passed. The release runs r17, r21 to
r24 and r30 to r33 rebuilt each layout with every record figure equal. The SRAM and report buffer views are
typical-only models and part of their power is assumed, so timing, power and IR
figures that touch them are estimates.

**Release 1.1** is commit `019b6d9`. It adds the grade to release 1.0,
whose RTL, constraints, layout and hand-off views it keeps unchanged. Its
release runs, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout with nothing pending, ended in **SIGNOFF PASS** for both
configurations (31 checks passed each, every record check equal to runs
r06 and r15), and every own check passed (runs r16 and r17).

**Release 1.2** is commit `5bc5bad`. It adds the ECO, with the
earliest-path guard, to release 1.0 and the grade, whose RTL,
constraints, layouts and hand-off views it keeps unchanged; the grade
has no guard there (release 1.3 adds it). Its release runs from clean checkouts with nothing pending
ended in **SIGNOFF PASS** for all three: `make signoff
SIGNOFF_FLAGS=--release` for release 1.0 (31 checks passed) and then the
ECO (32 passed, the [frozen] check among them), and `make signoff
GRADE=1200mhz SIGNOFF_FLAGS=--release` for the grade (31 passed), with
every record check equal to runs r06, r20 and r15 and every own check,
hand-off check, risk-path report and drop-in check passed (runs r23 and
r24, which repeated runs r21 and r22 of commit `de4a13d` with one ECO
fault more). The release notes in `doc/` list each release's contents, its
sign-off record and its known limitations.

**Release 1.3** is commit `064d532`. It adds the grade's ECO, with the
guard, to release 1.0, the grade and ECO 1, whose RTL, constraints,
layouts and hand-off views it keeps unchanged. Its release runs from
clean checkouts with nothing pending ended in **SIGNOFF PASS** for all
four: `make signoff SIGNOFF_FLAGS=--release` for release 1.0 (31 checks
passed) and then ECO 1 (32 passed), and `make signoff GRADE=1200mhz
SIGNOFF_FLAGS=--release` for the grade (31 passed) and then its ECO (32
passed, the [frozen] check among them), with every record check equal to
runs r06, r20, r15 and r29, every committed hand-off view rebuilt byte
for byte, and every own check, hand-off check, risk-path report and
drop-in check passed (runs r32 and r33, which repeated runs r30 and r31
of commit `649c335` after the grade's CI part had been found skipped
there).

## Targets and results

Each figure below names the run and commit that made it: run r06 on
commit `742f491` for release 1.0, run r15 on commit `24f7a90` for the
grade, run r20 on commit `5c2a838` for ECO 1, and run r29 on commit
`77347e2` for the grade's ECO. Slack is the
sign-off's, and figures marked own check come from the project's scripts
in the same run.

| Target | Specification | Release 1.0 (r06) | 1.2 GHz grade (r15) | Release 1.2, ECO 1 (r20) | Grade's ECO (r29) |
|---|---|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C | 941 ps, 833 ps for the grade | setup +64.0 ps (SS), +217.3 ps (TT), +259.0 ps (FF) | setup +27.1 ps (SS), +127.7 ps (TT), +166.7 ps (FF) | setup +64.0 ps (SS), +211.1 ps (TT), +258.6 ps (FF) | setup +25.7 ps (SS), +127.4 ps (TT), +166.7 ps (FF) |
| Hold, every corner and mode | no violation | +6.0 ps worst (FF) | +6.4 ps worst (FF) | +3.2 ps worst (FF) | +2.8 ps worst (FF) |
| Scan shift at 100 MHz | no violation | setup +606.1 ps at SS | setup +486.0 ps at SS | setup +471.3 ps at SS | setup +378.8 ps at SS |
| Scan capture at 100 MHz | no violation | setup +568.8 ps at SS, hold +6.0 ps at FF | setup +486.0 ps at SS, hold +6.4 ps at FF | setup +471.3 ps at SS, hold +3.2 ps at FF | setup +378.8 ps at SS, hold +2.8 ps at FF |
| Throughput, 816 subcarriers, 128 bins, 8 paths | 330,000 cycles | 236,314 cycles (`bench_estimate_cycles`) | 236,314 cycles | 236,314 cycles | 236,314 cycles |
| Fourteen ports in 5 ms | 379,464 cycles apart | 236,307 at most between estimate ends | 236,307 at most | 236,307 at most | 236,307 at most |
| Insertion delay at SS (own check) | at most 350 ps | 310.8 ps | 302.7 ps | 312.6 ps | 302.8 ps |
| Skew at SS, registers and macro pins (own check) | at most 80 ps | 58.4 ps | 62.8 ps | 59.9 ps | 62.8 ps |
| Placed cells | about 51,000 | 48,424 after the tree and hold repair | 49,270 | 48,963: 621 added and 82 removed by the ECO | 49,934: 748 added and 84 removed by the ECO |
| Starting utilization | 54%, within one point | 53.9% (60.3% when routed) | 54.1% (60.7% when routed) | release 1.0's floorplan, 53.9% (60.2% when routed) | the grade's floorplan, 54.1% (61.0% when routed) |
| Outline | 1.1:1; the grade and the ECOs in release 1.0's slot | 149.094 x 135.540 um, 1.100 | the same, equal by own check | the same, equal by own check | the same, equal by own check |
| Die area (goal) | at most 20,300 um2 | 20,208 um2 | 20,208 um2 | 20,208 um2 | 20,208 um2 |
| SLVT share | at most 35% | 8.6% of the routed cells | 11.1% of the routed cells | 8.6% of the routed cells | 11.4% of the routed cells |
| Path file in one region between lanes and solver | yes | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside |
| Global route | no overflow | 0 gcell edges over capacity | 0 gcell edges over capacity | touched nets routed again incrementally, 0 router markers | touched nets routed again incrementally, 0 router markers |
| Static IR drop per rail | 2%; 1.09% for the grade | 1.09% (7.65 mV) | 0.75% (5.26 mV) | 1.09% (7.65 mV) | 0.76% (5.34 mV) |
| Routing layers | M1 to M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 |
| DRC | no class beyond a stock block's | clean | clean | clean | clean |
| LVS | no class beyond a stock block's | clean: metal and vias traced to the cells' pins; the kit has no device-level deck | clean, traced the same way | clean, traced the same way | clean, traced the same way |
| ECO size (frozen, goals) | ECO 1 at most 700 cells added, the grade's at most 850, no start cell moved | - | - | 621 added, 0 moved or resized | 748 added (at most 850), 0 moved or resized |
| Power on the workload, TT | | 64.75 mW (r34), of it 14.96 mW standard cells, 23.80 mW the macros' own views and 26.00 mW assumed macro power, 1.04 mW leakage | 73.18 mW (r35), of it 17.03 mW standard cells, 26.77 mW the macros' own views and 29.38 mW assumed macro power, 1.05 mW leakage | 64.83 mW (r36), of it 15.04 mW standard cells, 23.80 mW the macros' own views and 26.00 mW assumed macro power, 1.04 mW leakage | 73.28 mW (r29), of it 17.13 mW standard cells, 26.77 mW the macros' own views and 29.38 mW assumed macro power, 1.05 mW leakage |
| Power at the specification's macro power alone, TT (estimate) | the run's standard cells plus 4 mW a 256x64 SRAM and 2 mW the report buffer (4.52 mW and 2.26 mW at 833 ps) | 40.96 mW (r34) | 46.41 mW (r35) | 41.04 mW (r36) | 46.51 mW (r29) |

## Closed and open

Closed for every configuration: the specification, interface, integration
notes, verification plan and review table (`doc/`), the bit-exact model
and its cases, the RTL at full size with `LANES` = 4, frozen at commit
`9e52bfe`, the twelve-run testbench, now locked (coverage 98.8% of lines
and 98.6% of branches, mutants 27 of 30 and 19 of 20), the constraints of
func, shift and capture, the flow from synthesis to GDS with the clock
trunk, macro clock balancing, a global route gated on overflow and the
post-route ECO stage, the hand-off views (committed in `handoff/`,
`handoff/melrose_pxe_1200mhz/`, `handoff/melrose_pxe_eco1/` and
`handoff/melrose_pxe_1200mhz_eco1/`, held to the layout by own checks),
the project faults (eight for release 1.0, five for the grade, seven for
each ECO) and the known-risk path report.

Closed for the grade: synthesis at 833 ps within the fixed outline, a
grid of its own over the report buffer for the 1.09% drop limit, the
drop-in check against release 1.0's abstract, and the grade in CI.

Closed for the ECO: the guard's RTL, model, cases and bench as patches in
`eco/`, applied to a copy of the frozen tree, with coverage and mutants
on the patched RTL (the four survivors are release 1.0's); the ECO flow
on release 1.0's routed database, which finds the changed compare points
by equivalence, copies their cones, removes the cells left without a
reader, places the new cells in their units' regions with every start
cell locked, stitches each new flop into the nearest chain of its own
clock and routes only the touched nets; its sign-off configuration with
the [frozen] table (621 cells added, 82 removed, none moved or resized),
equivalence with the patched RTL's netlist, and its own checks; the
drop-in check; the ECO in CI; and its whole sign-off with the release
bars, SIGNOFF PASS in runs r21 and r23. Release 1.0's layout is
unchanged: the release runs r21 and r23 rebuilt it from a clean checkout with run r06's record
figures and hand-off views, byte for byte for the views.

Closed for the grade's ECO: the ECO stage's start files taken from the
configuration that it patches, so that `GRADE=1200mhz ECO=eco1` patches
the grade's routed layout and `ECO=eco1` still release 1.0's, with ECO
1's layout and hand-off views rebuilt unchanged; the table of the 171
start nets that the patch loads, timed on the grade's layout at 833 ps
beside their cost in ECO 1 before the first layout run (worst estimate
+11.5 ps, so ECO 1's RTL patch stays); every new load behind a buffer
beside its driver; the sign-off configuration with its [frozen] table
on the grade's layout (748 cells added, 84 removed, none moved or
resized); `make signoff GRADE=1200mhz` going on to it; its CI part; and
pictures named by configuration, so that no build writes another's.

The ECO's hand-off SDCs count their port budgets from the register
nearest, at every corner, to the one that the sign-off takes there,
since its new `pclk` flops left the mean `pclk` arrival between two
groups of leaves at FF; they give the sign-off's port slacks within
4.1 ps (run r21), where release 1.0's, counted from the register nearest
the mean, are within 4.3 ps. The grade's ECO uses the same rule. The
ECO's hold slack is +3.2 ps at FF, on the scan input of a new flop,
against +6.0 ps for release 1.0, and the grade ECO's +2.8 ps, on the same
kind of path, against +6.4 ps for the grade. The grade's ECO buffers
every new load and puts the buffers of drivers outside every region
beside the driver, where ECO 1, built before, does neither; ECO 1 keeps
its rules and layout.

Open and unchecked, for all: the SRAM and report buffer models are
typical-only, so their figures are estimates, and each macro's power is
that of its own view plus an assumed 4 mW for an SRAM and 2 mW for the
report buffer (4.52 mW and 2.26 mW for the grade and its ECO), 49.80 mW a
copy at 941 ps (run r34) and 56.15 mW at 833 ps (run r35). The IR drop is
taken with that sum, so it is pessimistic against the specification's
macro power alone. The DRC deck ran on 42 of the die's 210 windows,
as the sign-off command samples them. The crossing from the reset
synchronizers' outputs into synchronous resets is listed with its reason
and not verified by the tool. The RTL equivalence check rests 194
(release 1.0), 196 (grade), 195 (ECO 1) and 197 (grade's ECO) compare
points of about 23,900 on random cycles. The kit has no LVS deck, so LVS traced metal and vias to
the cells' pins only. Four mutants change nothing at the ports, and
design review item S2 has no fault that a bench run catches. The timing models are up to 12.6 ps
pessimistic at the `rpt_ready` hold arc (11.8 ps for the grade). The run
records list these in full.

## Use

The tools that the project needs are the sign-off command `signoff`, the
four tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures, the GDS
merge, the hand-off parasitics and the hand-off checks, ImageMagick's
`convert` for the pictures, Python 3 with numpy and pytest, GNU patch,
and make.

Every target builds release 1.0 by default, the grade with
`GRADE=1200mhz`, ECO 1 with `ECO=eco1` and the grade's ECO with
`GRADE=1200mhz ECO=eco1`, each in a folder of its own under `build/`.
An ECO's targets build the configuration that it patches first.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, and for release 1.0 and the grade the function checks, flow to placement, equivalence, floorplan checks and the early sign-off run; for each ECO the function checks, the patched model's tests, synthesis with its equivalence proof and the early sign-off run on its netlist |
| `make flow` | synthesis, floorplan, scan and placement |
| `make layout` | clock tree, global and detailed routing, ECO, finishing, GDS, pictures and timing reports; with `ECO=eco1`, the patch on release 1.0's routed layout (with `GRADE=1200mhz ECO=eco1`, on the grade's), the repair, finishing, GDS, pictures and timing reports |
| `make handoff` | GDS, LEF abstract, timing models of SS, TT and FF, netlist, SPEF and the SDC of each mode into `build/CONFIGURATION/handoff/` |
| `make signoff` | everything to GDS and the hand-off views, then the whole sign-off, the own checks, the hand-off checks and the risk-path report, and for the grade and the ECOs the drop-in check; the run of release 1.0 or the grade goes on to its ECO's |
| `make checks check_clock scan_shift reset_check unit_slack` | the own checks alone, and the routed slack by unit |
| `make check_handoff risk_paths` | the hand-off checks and the risk-path report, after a sign-off run |
| `make GRADE=1200mhz check_dropin` | the grade's abstract against release 1.0's; likewise `ECO=eco1` and `GRADE=1200mhz ECO=eco1` |
| `make GRADE=1200mhz ECO=eco1 eco_loads_table` | slack through the start nets that the patch loads, on the grade's layout beside their cost in ECO 1 (after `make ECO=eco1 eco_loads_start eco_loads_final`); `eco_loads_cost` gives their cost in the grade's ECO |
| `make doc/placement.png doc/layout.png` | the pictures of the documents, named by configuration: `make GRADE=1200mhz doc/layout_1200mhz.png` for the grade, `make ECO=eco1 doc/placement_eco1.png` for ECO 1 and `make GRADE=1200mhz ECO=eco1 doc/placement_1200mhz_eco1.png` for the grade's ECO |

The test command is `make ci`, which `.ci/run` calls after installing
what it uses. On a clean clone of commit `064d532`, with `CI=true` and an
empty `HOME`, `.ci/run` passed in 5 minutes on 15 cores, with all five
parts: release 1.0's and the grade's function checks, flow to placement,
equivalence and early sign-off run, and for each ECO its lock, design and
bench checks, patched model tests, resynthesis with its equivalence
proof (EQUIVALENT) and early sign-off run. On commits `61f98ea` to
`b6da88e` the grade's part had been skipped by make without a word.

`build/` holds every generated file and is never committed. On 15 cores,
a whole `make signoff` of release 1.0 with ECO 1's, and one of the grade
with its ECO's, took 60 and 59 minutes, side by side (runs r32 and r33).

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review, release notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` macro and clock gate models |
| `tb/` | the self-checking testbench and the list of open items, both locked |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model tests, netlist testbenches, the generated cases and the project faults |
| `eco/` | the ECO's patches of RTL, model, cases and testbench, applied to a copy under `build/melrose_pxe_eco1/src` (`build/melrose_pxe_1200mhz_eco1/src` for the grade's ECO) |
| `constraints/` | SDC of the modes `func`, `shift` and `capture`, and the grade's `func` |
| `designs/` | the design descriptions of the grade and the two ECOs; release 1.0's is `design.json` |
| `flow/` | the flow's stages, settings and checks; `grade_1200mhz.mk` and `eco_eco1.mk` hold the grade's and the ECO's settings, the latter for both ECO configurations |
| `handoff/` | the committed LEF abstract, timing models and stand-alone SDCs, generated by `make handoff`; the grade's and the ECOs' in folders of their own |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configuration of each configuration, their shared settings and locked limits |
| `runs/` | the run table, run records and the sign-off record of every configuration |

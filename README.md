# Melrose-PXE

Melrose-PXE is the SRS multipath arrival estimator of a 5G base-station
baseband SoC, hardened as one flat ASAP7 block, `melrose_pxe`. It
correlates one antenna port's SRS comb subcarriers over 128 delay bins,
finds up to eight paths, solves their gains and reports the path list
with the earliest path flagged. Seven configurations are built from the
same tree. Release 1.0, `melrose_pxe` at 941 ps, is the default build.
The 1.2 GHz grade, `melrose_pxe_1200mhz` at 833 ps, is built with
`GRADE=1200mhz`. ECO 1, `melrose_pxe_eco1` (release 1.2), adds an
earliest-path guard to release 1.0's routed layout by a functional ECO
and is built with `ECO=eco1`. The grade's ECO, `melrose_pxe_1200mhz_eco1`
(release 1.3), makes the same change on the grade's layout and is built
with `GRADE=1200mhz ECO=eco1`. These four share one slot and one
abstract. The three-lane derivative, `melrose_pxe_3lane` (release 1.4),
is release 1.2's function with `LANES` = 3 and `ID` 0x50580003, laid out
in its own smaller outline with spare cells, and is built with
`DERIVATIVE=3lane`. ECO 2, `melrose_pxe_3lane_eco2` (release 1.5),
changes the derivative in its metal layers alone: a write to a
read-only register completes without an error and changes nothing, and
`ID` reads 0x50580004. It uses seven of the derivative's spare cells,
keeps its slot and is built with `DERIVATIVE=3lane ECO=eco2`. The
low-power build, `melrose_pxe_lp` (release 1.6), is release 1.2's function
laid out again in release 1.0's slot with its macro clocks gated to their
accesses and its idle registers gated, at 40.83 mW on the workload
against ECO 1's 64.83 mW, and is built with `POWER=lp`.

![Routed melrose_pxe](doc/layout.png)

Release 1.0's routed layout, run r06 on commit `742f491`.

## Targets and results

The table gives the specification's targets against each configuration's
recorded sign-off run: run r06 on commit `742f491` for release 1.0, run
r15 on `24f7a90` for the grade, run r20 on `5c2a838` for ECO 1, run r29
on `77347e2` for the grade's ECO, run r46 on `b6862b8` for the
derivative, run r52 on `4038023` for ECO 2 and run r68 on `dd46862` for
the low-power build. Power comes from runs r34 to r36, which ran the power check
alone on the recorded layouts of release 1.0, the grade and ECO 1 with
the tree of commit `8ed2e8d`, from run r29 for the grade's ECO, from
run r45 for the derivative, its first whole run on the same layout
(working tree at commit `3d14e1b`), from run r52 for ECO 2 and from run
r68 for the low-power build. Slack is the sign-off's, and figures
marked own check come from the project's scripts in the same run.

| Target | Specification | Release 1.0 (r06) | 1.2 GHz grade (r15) | ECO 1 (r20) | Grade's ECO (r29) | Derivative (r46) | ECO 2 (r52) | Low-power build (r68) |
|---|---|---|---|---|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C | 941 ps, 833 ps for the grade and its ECO | setup +64.0 ps (SS), +217.3 ps (TT), +259.0 ps (FF) | setup +27.1 ps (SS), +127.7 ps (TT), +166.7 ps (FF) | setup +64.0 ps (SS), +211.1 ps (TT), +258.6 ps (FF) | setup +25.7 ps (SS), +127.4 ps (TT), +166.7 ps (FF) | setup +34.4 ps (SS), +195.0 ps (TT), +241.8 ps (FF) | setup +34.5 ps (SS), +194.9 ps (TT), +242.4 ps (FF) | setup +42.2 ps (SS), +215.1 ps (TT), +262.8 ps (FF) |
| Hold, every corner and mode | no violation | +6.0 ps worst (FF) | +6.4 ps worst (FF) | +3.2 ps worst (FF) | +2.8 ps worst (FF) | +7.1 ps worst (FF) | +7.1 ps worst (FF) | +8.3 ps worst (FF) |
| Scan shift at 100 MHz | no violation | setup +606.1 ps at SS | setup +486.0 ps at SS | setup +471.3 ps at SS | setup +378.8 ps at SS | setup +546.6 ps at SS | setup +400.2 ps at SS | setup +586.0 ps at SS |
| Scan capture at 100 MHz | no violation | setup +568.8 ps at SS, hold +6.0 ps at FF | setup +486.0 ps at SS, hold +6.4 ps at FF | setup +471.3 ps at SS, hold +3.2 ps at FF | setup +378.8 ps at SS, hold +2.8 ps at FF | setup +539.0 ps at SS, hold +7.1 ps at FF | setup +396.8 ps at SS, hold +7.1 ps at FF | setup +586.0 ps at SS, hold +8.3 ps at FF |
| Throughput, 816 subcarriers, 128 bins, 8 paths | 330,000 cycles | 236,314 cycles (`bench_estimate_cycles`) | 236,314 cycles | 236,314 cycles | 236,314 cycles | 312,224 cycles | 312,224 cycles | 236,314 cycles |
| Fourteen ports in 5 ms | 379,464 cycles apart | 236,307 at most between estimate ends | 236,307 at most | 236,307 at most | 236,307 at most | within 379,464 (bench check) | within 379,464 (bench check) | within 379,464 (bench check) |
| Insertion delay at SS (own check) | at most 350 ps | 310.8 ps | 302.7 ps | 312.6 ps | 302.8 ps | 306.2 ps | 306.2 ps | 301.3 ps |
| Skew at SS, registers and macro pins (own check) | at most 80 ps | 58.4 ps | 62.8 ps | 59.9 ps | 62.8 ps | 53.3 ps | 53.3 ps | 50.8 ps |
| Placed cells | about 51,000, 45,000 for the derivative | 48,424 after the tree and hold repair | 49,270 | 48,963: 621 added and 82 removed by the ECO | 49,934: 748 added and 84 removed by the ECO | 44,991 with the spares | 44,991, none added, removed, moved or resized | 49,436 after the tree and hold repair |
| Spare cells (own check) | 30 clusters in the derivative | - | - | - | - | 480 cells and 90 flops (66.05 um2) in their regions, inputs and clocks tied | 7 used in the APB region, 2 cells freed with inputs tied, the rest tied as before | - |
| Starting utilization | 54%, within one point | 53.9% (60.3% when routed) | 54.1% (60.7% when routed) | release 1.0's floorplan, 53.9% (60.2% when routed) | the grade's floorplan, 54.1% (61.0% when routed) | 53.6% (60.4% when routed) | the derivative's floorplan, 53.6% (60.4% when routed) | 54.1% (60.5% when routed) |
| Outline | 1.1:1; the grade and ECO 1 in release 1.0's slot, ECO 2 in the derivative's | 149.094 x 135.540 um, 1.100 | the same, equal by own check | the same, equal by own check | the same, equal by own check | 146.124 x 132.840 um, 1.100 | the derivative's, equal by own check | release 1.0's, equal by own check |
| Die area (goal) | at most 20,300 um2, 19,700 um2 for the derivative | 20,208 um2 | 20,208 um2 | 20,208 um2 | 20,208 um2 | 19,411 um2 | 19,411 um2 | 20,208 um2 |
| SLVT share | at most 35% | 8.6% of the routed cells | 11.1% of the routed cells | 8.6% of the routed cells | 11.4% of the routed cells | 8.5% of the placed cells | 8.5% of the placed cells | 6.3% of the routed cells |
| Path file in one region between lanes and solver | yes | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside | 1,904 of 1,904 flops inside |
| Global route | no overflow | 0 gcell edges over capacity | 0 gcell edges over capacity | touched nets routed again incrementally, 0 router markers | touched nets routed again incrementally, 0 router markers | 0 gcell edges over capacity | the fix's nets routed on M2 to M4 among held nets, 0 router markers | 0 gcell edges over capacity |
| Static IR drop per rail | 2%; 1.09% for the grade, its ECO, the derivative and the low-power build | 1.09% (7.65 mV) | 0.75% (5.26 mV) | 1.09% (7.65 mV) | 0.76% (5.34 mV) | 0.975% (6.83 mV) | 0.975% (6.83 mV) | 0.46% (3.23 mV) |
| Routing layers | M1 to M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | nothing above M7 | V1 to M4 changed, M1 mask and V4 to M7 kept (own check) | nothing above M7 |
| DRC | no class beyond a stock block's | clean | clean | clean | clean | clean | clean | clean |
| LVS | no class beyond a stock block's | clean: metal and vias traced to the cells' pins; the kit has no device-level deck | clean, traced the same way | clean, traced the same way | clean, traced the same way | clean, traced the same way | clean, traced the same way | clean, traced the same way |
| ECO size (frozen, goals) | ECO 1 at most 700 cells added, the grade's at most 850, no start cell moved; ECO 2 metal only, no cell changed | - | - | 621 added, 0 moved or resized | 748 added (at most 850), 0 moved or resized | - | 0 added, removed, moved or resized, 19 nets rerouted (at most 19) | - |
| Power on the workload, TT | at most 42.5 mW for the low-power build | 64.75 mW (r34), of it 14.96 mW standard cells, 23.80 mW the macros' own views and 26.00 mW assumed macro power, 1.04 mW leakage | 73.18 mW (r35), of it 17.03 mW standard cells, 26.77 mW the macros' own views and 29.38 mW assumed macro power, 1.05 mW leakage | 64.83 mW (r36), of it 15.04 mW standard cells, 23.80 mW the macros' own views and 26.00 mW assumed macro power, 1.04 mW leakage | 73.28 mW (r29), of it 17.13 mW standard cells, 26.77 mW the macros' own views and 29.38 mW assumed macro power, 1.05 mW leakage | 62.31 mW (r45), of it 12.50 mW standard cells, 23.82 mW the macros' own views and 26.00 mW assumed macro power, 1.03 mW leakage | 62.31 mW (r52), of it 12.50 mW standard cells, 23.82 mW the macros' own views and 26.00 mW assumed macro power, 1.03 mW leakage | 40.83 mW (r68), goal at most 42.5 mW: 12.47 mW standard cells, 2.36 mW the macros' own views with their clocks gated and 26.00 mW assumed macro power, 1.02 mW leakage |
| Power at the specification's macro power alone, TT (estimate) | the run's standard cells plus 4 mW a 256x64 SRAM and 2 mW the report buffer (4.52 mW and 2.26 mW at 833 ps) | 40.96 mW (r34) | 46.41 mW (r35) | 41.04 mW (r36) | 46.51 mW (r29) | 38.50 mW (r45) | 38.50 mW (r52) | 38.47 mW (r68) |

## Closed and open

All seven configurations are signed off. Release 1.6 is commit
`26fa72a`. From four clean checkouts of it, with nothing pending, `make
signoff SIGNOFF_FLAGS=--release` with no option, with `GRADE=1200mhz`,
with `DERIVATIVE=3lane` and with `POWER=lp` (runs r69 to r72) ended in
SIGNOFF PASS for each of the seven configurations, with every record
check equal to the configuration's rows in the sign-off record, every
committed view rebuilt byte for byte and every own check passed.

The low-power build (`make ... POWER=lp`, release 1.2's function in
release 1.0's slot) gates each macro's clock to its accesses behind a
leaf buffer at the pin, and puts 17 more gates in front of registers
that their units hold idle (`eco/lp_rtl.patch`, applied after ECO 1's
patches to a copy; rtl/ and tb/ are unchanged). Its record run r68 on
commit `dd46862`, on the released layout, ended in SIGNOFF PASS with
`power_mw` at 40.83 mW against the goal of 42.5 mW and passed every own
check, the clock-gate check (every macro clock pin behind its leaf and
its gate, the gate's enable the macro's access) and the drop-in check
among them; its eight faults were caught. Its first record run, r59,
was made on a layout whose output port buffers stood up to 55 um from
their pins, which failed the view check; the released layout moves them
beside their pins. Of the 24.00 mW saved against ECO 1, 21.44 mW rests on
the macros' own views, which charge their clock energy on every clock
edge; a compiled SRAM's view would state its idle clock power otherwise
([specification](doc/specification.rst), section 20, and the [run
record](runs/r57_r59_lp.rst)). One of its faults, the reset left out of
the report unit's pointer gate, is not caught by the bench, only by the
four-state reset check of the synthesized faulty netlist, which is that
fault's catch.

The [release notes](doc/release.rst) list each release's contents, its
sign-off record and its known limitations in full. The main limitations
are these:

* The SRAM and report buffer views are typical-only, and each macro's
  power is that of its own view plus an assumed figure, so every timing,
  power and drop figure that touches them is an estimate, and the drop is
  pessimistic against the specification's macro power alone.
* DRC ran on the windows that the sign-off command samples. The kit has
  no LVS deck, so LVS traced metal and vias to the cells' pins only.
* The crossing from the reset synchronizers into synchronous resets is
  listed with its reason and not verified by the tool. The RTL
  equivalence check rests a small share of its compare points on random
  cycles instead of a proof.
* Some mutants change nothing at the ports, and design review item S2
  has no fault that a bench run catches.
* The timing models carry no on-chip variation and are slightly
  pessimistic against flat timing, and the view check does not compare
  their combinational arcs.
* Each ECO has less hold slack than the layout that it patches, and the
  two ECO layouts were not made by one rule set.
* The derivative's APB spares are RVT while the APB block's cells are
  LVT. ECO 2's spares lie 15 to 25 um from the ports' buffers, so the fix
  added about 200 ps to its changed APB cones, which keep over 160 ps.
* The sign-off's frozen check counts a V1 via's M1 pad as an M1 shape, so
  ECO 2's nets with new V1 vias are listed as exceptions, and the
  project's mask check shows the M1 mask unchanged.
* The view check now compares every register arc of the timing models.
  One arc of the derivative and of ECO 2, the earliest clock-to-output of
  `apb_prdata[1]` at SS, is pessimistic by 15.4 ps against a bound of
  15 ps and is waived up to 15.5 ps. The derivative's views, released in
  1.4, were never compared on that arc before.
* The low-power build's saving rests mostly (21.44 of 24.00 mW) on the
  macros' own views, which charge clock energy on every edge of the clock
  pin; a compiled SRAM's view would state its idle clock power. Its
  reset-left-out fault is caught by the four-state reset check of the
  synthesized netlist, not by the bench.
* ECO 2's stage has no exercised rule for a constant 1, and the clock,
  scan and reset checks leave out every spare by name, which holds while
  no spare flop is used.

## Use

Every target builds release 1.0 by default. `GRADE=1200mhz`, `ECO=eco1`,
`GRADE=1200mhz ECO=eco1`, `DERIVATIVE=3lane`, `DERIVATIVE=3lane
ECO=eco2` and `POWER=lp` select the other configurations, each built in a folder of its own under `build/`, which
holds every generated file and is never committed. An ECO's targets
build the configuration that it patches first.

| Command | What it does |
|---|---|
| `make flow` | synthesis, floorplan, scan and placement |
| `make layout` | clock tree, spare cells in the derivative, routing, post-route ECO, finishing, GDS, pictures and timing reports; with ECO 1, its patch on the routed layout of the configuration that it patches, then repair and finishing; with ECO 2, the metal-only stage on the derivative's routed layout, then finishing |
| `make handoff` | GDS, LEF abstract, timing models of SS, TT and FF, netlist, SPEF and the SDC of each mode into `build/CONFIGURATION/handoff/` |
| `make signoff` | everything to the hand-off views, then the whole sign-off, the own checks, the hand-off checks, the risk-path report and, for the grade, the ECOs and the low-power build, the drop-in check; with the low-power build also the clock-gate check; with ECO 2 also the mask check and the timing of the changed cones; the run of release 1.0, the grade or the derivative goes on to its ECO's |
| `make checks check_clock scan_shift reset_check unit_slack` | the own checks alone, and the routed slack by unit |
| `make check_handoff risk_paths` | the hand-off checks and the risk-path report, after a sign-off run |
| `make GRADE=1200mhz check_dropin` | the grade's abstract against release 1.0's, and likewise with each ECO |
| `make DERIVATIVE=3lane ECO=eco2 eco_metal_plan eco_cones_start eco_picture` | ECO 2's dry run of spares, freed cells and nets, the changed cones' slack on the derivative's layout, and the picture of the changed area |
| `make GRADE=1200mhz ECO=eco1 eco_loads_table` | slack through the start nets that the grade's patch loads, beside their cost in ECO 1 |
| `make doc/layout.png doc/placement.png` | the documents' pictures, named by configuration (`doc/layout_3lane.png` with `DERIVATIVE=3lane`) |
| `make POWER=lp flow` | the low-power build's patched sources, synthesis, floorplan and placement in `build/melrose_pxe_lp/` |
| `make POWER=lp check_clock_gates unit_slack` | the clock-gate check of every macro clock pin, and the routed slack and gate-enable slack by unit |
| `python3 flow/power_split.py build/signoff/RUN` | a power check's figures split by group, macro, unit and register group |
| `make ci` | the model tests and one CI part for each configuration |

The test command is `make ci`, which `.ci/run` calls after installing
what it uses. Its function checks are the lock, design, bench, coverage
and mutant checks of the sign-off in release 1.0's part, and the lock,
design and bench checks in every other part. The parts run side by side:

* release 1.0 and the grade: function checks, flow to placement,
  equivalence, floorplan checks and the early sign-off run;
* each ECO: function checks on its patched RTL, the patched model's
  tests, synthesis with its equivalence proof and the early sign-off run
  on its netlist;
* the derivative (`ci-derivative-3lane`): function checks on its RTL,
  the flow through the spare stage, equivalence of its netlist, the
  placement and spare checks and the early sign-off run;
* ECO 2 (`ci-eco-3lane-eco2`): as for each ECO;
* the low-power build (`ci-power-lp`): function checks on its patched
  RTL, the flow to placement, equivalence, the floorplan checks and the
  early sign-off run.

On 15 cores, idle, `.ci/run` passed all eight parts from a clean clone
of the release commit `26fa72a` with `CI=true` and an empty home folder
in 5 minutes 17 seconds, within the budget of 20 minutes.

## Tools

The project's sign-off is the machine's `signoff` command, and only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator
and the equivalence checker, with their versions and the steps that each
runs, are listed in [tools/README.rst](tools/README.rst). The open tools
are OpenROAD and KLayout (pictures, the GDS merge, the hand-off
parasitics and the hand-off checks), ImageMagick's `convert`, Python 3
with numpy and pytest, GNU patch, and make.

# Melrose-PXE

Melrose-PXE is the SRS multipath arrival estimator of a 5G base-station
baseband SoC, hardened as one flat ASAP7 block, `melrose_pxe`, at
1.0625 GHz. It multiplies one antenna port's SRS comb subcarriers by their
reference, searches the channel response for up to eight paths by
correlation over 128 delay bins at 4x oversampling, refines each delay by
three-point interpolation, solves the path gains by Gauss-Seidel sweeps, and
reports the path list with the earliest path flagged. The block holds four
correlation lanes, a path file of 1,904 flops, six 256x64 SRAMs and a
128x64 report buffer.

![Routed melrose_pxe](doc/layout.png)

The picture is the routed layout of run r06, drawn by `flow/image.tcl`
and reduced by `make doc/layout.png`. The placement picture with each
unit's region is in the specification's floorplan section
(`make doc/placement.png`).

`make signoff` from a clean checkout of commit `742f491` gave
**SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and record not
applicable) in the modes func, shift and capture, with the die-area goal
met, the eight project faults caught and the committed hand-off views
equal to the rebuilt ones. Every own check, both hand-off checks and the
risk-path report passed (run r06 in `runs/`). The SRAM and report buffer
views are typical-only models, so timing, power and IR figures that touch
them are estimates.

**Release 1.0** is commit `06422da`. Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with nothing pending,
ended in **SIGNOFF PASS** (31 checks passed, the record equal to run
r06), and every own check passed (run r07). The release notes in `doc/`
list its contents, its sign-off record and its known limitations.

## Targets and results

Every figure below comes from run r06, on commit `742f491`.

| Target | Specification | Result |
|---|---|---|
| Compute clock at SS, 0.63 V, 100 C | 941 ps | setup slack +64.0 ps (SS), +217.3 ps (TT), +259.0 ps (FF) |
| Hold, every corner and mode | no violation | +6.0 ps worst (FF) |
| Scan shift at 100 MHz | no violation | setup +606.1 ps at SS |
| Scan capture at 100 MHz | no violation | setup +568.8 ps at SS, hold +6.0 ps at FF |
| Throughput, 816 subcarriers, 128 bins, 8 paths | 330,000 cycles | 236,314 cycles (`bench_estimate_cycles`) |
| Fourteen ports in 5 ms | 379,464 cycles apart | 236,307 at most between estimate ends |
| Insertion delay at SS (own check) | at most 350 ps | 310.8 ps |
| Skew at SS, registers and macro pins (own check) | at most 80 ps | 58.4 ps |
| Placed cells | about 51,000 | 48,424 after the tree and hold repair |
| Starting utilization | 54% | 53.9% (60.3% when routed) |
| Outline | 1.1:1 | 149.094 x 135.540 um, 1.100 |
| Die area (goal) | at most 20,300 um2 | 20,208 um2 |
| SLVT share | at most 35% | 8.6% of the routed cells |
| Path file in one region between lanes and solver | yes | 1,904 of 1,904 flops inside |
| Global route | no overflow | 0 gcell edges over capacity |
| Static IR drop per rail | 2% | 1.09% (7.65 mV) |
| Routing layers | M1 to M7 | nothing above M7 |
| DRC, LVS | no class beyond a stock block's | clean, clean |
| Power on the workload | | 64.8 mW |

## Closed and open

Closed: the specification, interface, integration notes, verification
plan and review table (`doc/`), the bit-exact model and its cases, the RTL
at full size with `LANES` = 4, frozen at commit `9e52bfe`, the twelve-run
testbench (coverage 98.8% of lines and 98.6% of branches, mutants 27 of 30
and 19 of 20), the constraints of func, shift and capture, the flow from
synthesis to GDS with the clock trunk, macro clock balancing, a global
route gated on overflow and the post-route ECO stage, the hand-off views
(committed in `handoff/` and held to the layout by own checks), eight
project faults, and the known-risk path report.

Open and unchecked: the SRAM and report buffer models are typical-only, so
their figures are estimates, and the macros' power is assumed. The DRC
deck ran on 42 of the die's 210 windows, as the sign-off command samples
them. The crossing from the reset synchronizers' outputs into synchronous
resets is listed with its reason and not verified by the tool. The RTL
equivalence check rests 194 of 23,775 compare points on random cycles.
The kit has no LVS deck, so LVS traced metal to pins only. Four mutants
change nothing at the ports, and design review item S2 has no fault that
a bench run catches. The run record lists these in full.

## Use

The tools that the project needs are the sign-off command `signoff`, the
four tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures, the GDS
merge, the hand-off parasitics and the hand-off checks, ImageMagick's
`convert` for the pictures, Python 3 with numpy and pytest, and make.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, function checks, flow to placement, equivalence, floorplan checks and the early sign-off run |
| `make flow` | synthesis, floorplan, scan and placement |
| `make layout` | clock tree, global and detailed routing, ECO, finishing, GDS, pictures and timing reports |
| `make handoff` | GDS, LEF abstract, timing models of SS, TT and FF, netlist, SPEF and the SDC of each mode into `build/melrose_pxe/handoff/` |
| `make signoff` | everything to GDS and the hand-off views, then the whole sign-off, the own checks, the hand-off checks and the risk-path report |
| `make checks check_clock scan_shift reset_check` | the own checks alone |
| `make check_handoff risk_paths` | the hand-off checks and the risk-path report, after a sign-off run |
| `make doc/placement.png doc/layout.png` | the pictures of the documents |

`build/` holds every generated file and is never committed. A whole
`make signoff` takes about an hour on 15 cores.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` macro and clock gate models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model tests, netlist testbenches, the generated cases and the project faults |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | the flow's stages, settings and checks |
| `handoff/` | the committed LEF abstract, timing models and stand-alone SDCs, generated by `make handoff` |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table, run records and the sign-off record |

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

The picture is the routed layout of run r05, drawn by `flow/image.tcl`
and reduced by `make doc/layout.png`.

`make signoff` from a clean checkout of commit `d9c474e` gave
**SIGNOFF PASS** (28 checks passed, five not applicable), and every one of
the project's own checks passed (run r05 in `runs/`). The sign-off command
run again on that build, against the committed record, passed 29 checks
with the record check among them. The SRAM and report
buffer views are typical-only models, so timing, power and IR figures that
touch them are estimates.

## Targets and results

Every figure below comes from run r05, on commit `d9c474e`.

| Target | Specification | Result |
|---|---|---|
| Compute clock at SS, 0.63 V, 100 C | 941 ps | setup slack +63.6 ps (SS), +181.0 ps (TT), +231.7 ps (FF) |
| Hold, every corner and mode | no violation | +8.7 ps worst (FF) |
| Scan shift at 100 MHz | no violation | setup +595.5 ps at SS |
| Throughput, 816 subcarriers, 128 bins, 8 paths | 330,000 cycles | 236,314 cycles (`bench_estimate_cycles`) |
| Fourteen ports in 5 ms | 379,464 cycles apart | 236,307 at most between estimate ends |
| Insertion delay at SS (own check) | at most 350 ps | 310.6 ps |
| Skew at SS, registers and macro pins (own check) | at most 80 ps | 58.5 ps |
| Placed cells | about 51,000 | 49,129 after the tree and hold repair |
| Starting utilization | 54% | 53.9% (60.3% when routed) |
| Outline | 1.1:1 | 149.094 x 135.540 um, 1.100 |
| SLVT share | at most 35% | 9.1% of the routed cells |
| Path file in one region between lanes and solver | yes | 1,904 of 1,904 flops inside |
| Static IR drop per rail | 2% | 1.09% (7.65 mV) |
| Routing layers | M1 to M7 | nothing above M7 |
| DRC, LVS | no class beyond a stock block's | clean, clean |
| Power on the workload | | 64.5 mW |

## Closed and open

Closed: the specification, interface, integration notes and review table
(`doc/`), the bit-exact model and its cases, the RTL at full size with
`LANES` = 4, frozen at commit `9e52bfe`, the twelve-run testbench
(coverage 98.8% of lines and 98.6% of branches, mutants 27 of 30 and 19 of
20), both modes' constraints, and the flow from synthesis to GDS with the
clock trunk, macro clock balancing, the post-route ECO stage and the
hand-off views.

Open: the locked cell count (102,000) is twice the planned 51,000 for one
block and stands in `signoff/pending` as a misstatement of the
requirements. Global routing ends with 3 tracks over the adjusted capacity
on 3 gcell edges, which detailed routing closed with no violation. The DRC
deck ran on 42 of the die's 210 windows, as the sign-off command samples
them. The SRAM and report buffer models are typical-only, so their
figures are estimates.

## Use

The tools that the project needs are the sign-off command `signoff`, the
four tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS
merge, ImageMagick's `convert` for the README picture, Python 3 with numpy
and pytest, and make.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, function checks, flow to placement, equivalence, floorplan checks and the early sign-off run |
| `make flow` | synthesis, floorplan, scan and placement |
| `make layout` | clock tree, routing, ECO, finishing, GDS, pictures and timing reports |
| `make handoff` | GDS, LEF abstract, Liberty of each corner, netlist, SPEF and SDC into `build/melrose_pxe/handoff/` |
| `make signoff` | everything to GDS, then the whole sign-off and the own checks |
| `make checks check_clock scan_shift reset_check` | the own checks alone |

`build/` holds every generated file and is never committed. A whole
`make signoff` takes about 30 minutes on 15 cores.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` macro and clock gate models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model tests, netlist testbenches and the generated cases |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | the flow's stages, settings and checks |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table, run records and the sign-off record |

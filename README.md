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

![Placed melrose_pxe](doc/placed.png)

The block is **not signed off**. The design is placed on its floorplan and
meets its clock at placement; the clock tree, routing, GDS and the whole
sign-off run are open.

## Targets and results

The layout figures come from commit `bb4e0c6`, run r02 in `runs/`. The
throughput figures come from the sign-off bench run on commit `9e52bfe`,
whose RTL is unchanged since.

| Target | Specification | Result | Run |
|---|---|---|---|
| Compute clock at SS, 0.63 V, 100 C | 941 ps | +38.0 ps setup slack at placement, ideal clock | r02 |
| Throughput, 816 subcarriers, 128 bins, 8 paths | 330,000 cycles | 236,314 cycles (`bench_estimate_cycles`) | bench |
| Fourteen ports in 5 ms | 379,464 cycles apart | 236,307 at most between estimate ends | bench |
| Placed cells | about 51,000 | 44,277 before the clock tree and hold repair | r02 |
| Starting utilization | 54% | 53.9% | r02 |
| Outline | 1.1:1 | 149.094 x 135.540 um, 1.100 | r02 |
| SLVT share | at most 35% | 6.1% | r02 |
| Path file in one region between lanes and solver | yes | 1,904 of 1,904 flops inside | r02 |
| Insertion delay, skew at SS | 350 ps, 80 ps | open: no clock tree yet | |
| Static IR drop per rail | 2% | open: not analysed yet | |
| Setup and hold, both modes, extracted | no violation | open: not routed yet | |
| DRC and LVS | no class beyond a stock block's | open: no GDS yet | |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
bit-exact model and its cases, the RTL at full size with `LANES` = 4, the
twelve-run testbench (`signoff run --only lock,design,bench` passes, with
coverage), the constraints of both modes (`--early` passes), synthesis,
floorplan, power grid, scan swap and stitch, and placement, with the
synthesized netlist proved equal to the RTL.

Open, each listed in `signoff/pending`: the mutant score (24 of 30, 26
needed), the clock tree, routing and the GDS, and the whole sign-off run.
The locked cell count (102,000) is twice the planned 51,000 for one block,
and is listed as a misstatement.

## Use

The tools that the project needs are the sign-off command `signoff`, the
four tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD for pictures, Python 3 with numpy and
pytest, and make.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, function checks, flow to placement, equivalence, floorplan checks and the early sign-off run |
| `make flow` | synthesis, floorplan, scan and placement into `build/flow/` |
| `make checks` | the floorplan, placement and scan target checks |
| `make equivalence` | the synthesized netlist against the RTL |
| `signoff run signoff/melrose_pxe.toml` | the whole sign-off |

`build/` holds every generated file and is never committed.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/sim/` macro and clock gate models |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | model tests and the generated cases |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | the flow's stages, settings and checks |
| `tools/` | tool command lines, the synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table and run records |

.. ====================================================================
.. r53_r55_release.rst    Release runs of release 1.5
.. ====================================================================

======================================
Runs r53 to r55: release runs of 1.5
======================================

The release commit ``61fe5dd`` was cloned three times into empty folders
beside the locked files, so that each lock check compared the project with
them, and each clone was built with the release bars. The three runs went
side by side on 15 cores, with at most 41.9 GB of the machine's 47 GB in
use:

* run r53, ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, then
  ECO 1 on release 1.0's routed layout (r53e in the run table), 56
  minutes;
* run r54, ``make signoff GRADE=1200mhz SIGNOFF_FLAGS=--release``: the
  1.2 GHz grade, then its ECO (r54e), 52 minutes;
* run r55, ``make signoff DERIVATIVE=3lane SIGNOFF_FLAGS=--release``: the
  three-lane derivative, then ECO 2 on its routed layout (r55e), 55
  minutes.

``tb/pending`` held no row, every make call ended with 0, and the three
clones were left without a changed or new tracked file. The sign-offs
ended with

::

   r53   PASS  record       16 of 16 items passed, 0 s
   r53   SIGNOFF PASS melrose_pxe: 31 passed; not applicable: frozen, antenna, levels
   r53e  PASS  frozen       7 of 7 items passed, 171 s
   r53e  SIGNOFF PASS melrose_pxe_eco1: 32 passed; not applicable: antenna, levels
   r54   SIGNOFF PASS melrose_pxe_1200mhz: 31 passed; not applicable: frozen, antenna, levels
   r54e  PASS  frozen       7 of 7 items passed, 150 s
   r54e  SIGNOFF PASS melrose_pxe_1200mhz_eco1: 32 passed; not applicable: antenna, levels
   r55   PASS  faults       7 of 7 items passed, 76 s
   r55   SIGNOFF PASS melrose_pxe_3lane: 31 passed; not applicable: frozen, antenna, levels
   r55e  PASS  frozen       14 of 14 items passed, 145 s
   r55e  PASS  faults       12 of 12 items passed, 160 s
   r55e  SIGNOFF PASS melrose_pxe_3lane_eco2: 32 passed; not applicable: antenna, levels

Each record check, 16 of 16 items, was equal to its configuration's rows
in ``runs/signoff.csv`` (runs r06, r20, r15, r29, r46 and r52), and each
rebuilt check passed. The committed hand-off views of all six
configurations were also compared with the clones' builds by ``cmp`` and
are equal byte for byte. The final DEFs of release 1.0, the grade, the
derivative and ECO 2 equal those of the working builds byte for byte, so
``make DERIVATIVE=3lane`` still rebuilds run r46's layout.

Every own check passed in all six configurations: the placement, clock,
scan shift and reset checks, the hand-off SDC and view checks, the
risk-path report (0 errors), the drop-in check of the grade and the ECOs,
and ECO 2's mask check. The view check, now comparing 832 arcs in each,
gave these largest gaps at SS:

==========================  =================================================
Configuration               Largest gap at SS
==========================  =================================================
release 1.0                 +12.61 ps, ``rpt_ready`` hold, fall
ECO 1                       +12.60 ps, ``rpt_ready`` hold, fall
1.2 GHz grade               +11.83 ps, ``rpt_ready`` hold, rise
grade's ECO                 -14.29 ps, ``apb_prdata[1]`` earliest clock-to-output
derivative                  -15.37 ps, the same arc, waived up to 15.5 ps
ECO 2                       -15.40 ps, the same arc, waived up to 15.5 ps
==========================  =================================================

A first attempt at these runs, on the commit before, was stopped. With
all three sign-offs in their heaviest checks at once, the kernel ended
several of their processes for lack of memory, among them the
derivative's sign-off. In the same attempt ECO 2's sign-off could not read
its design's sources or synthesized netlist, since the metal-only stage
needs neither and a clean checkout never built them. Commit ``61fe5dd``
makes ECO 2's layout target build both. The runs above were then started
two at a time, the third ten minutes later.

.. ====================================================================
.. r50_r52_eco2.rst    Layout and sign-off of the metal-only ECO 2
.. ====================================================================

=======================================================
Runs r50 to r52: the metal-only ECO 2 on the derivative
=======================================================

Run r50 was the first build of ``melrose_pxe_3lane_eco2`` by ``make
DERIVATIVE=3lane ECO=eco2``, from the working tree with the stage that
commit ``39e928c`` then committed, on run r46's layout rebuilt by ``make
DERIVATIVE=3lane``. Run r51 was the first whole sign-off with
``--record`` on commit ``7fd9353``. Run r52 repeated it on commit
``4038023`` after the change list and the view check were mended, and its
rows of ``signoff.csv`` are the recorded ones. The working tree of run r52
differed from its commit by one sentence of the specification.

1. Run r50
==========

Before the change list was written, the changed cones were timed at SS on
run r46's layout (``make eco_cones_start``):

::

    eco_cones: apb_pslverr 409.3 ps from apb_paddr[11]
    eco_cones: apb_prdata[0] 385.6 ps from apb_paddr[11]
    eco_cones: apb_prdata[1] 379.7 ps from apb_paddr[11]
    eco_cones: apb_prdata[2] 407.5 ps from apb_paddr[11]

The stage's first attempts at routing, in scratch sessions before the
stage was committed, showed three faults of the approach, each mended in
the stage:

* A net that keeps wires and gains a pin, left a regular net among the
  held special ones, lost wires to the router: ``spare_apb_0_low0`` lost
  11 when routed with the other nets, and ``net47`` 3 even when routed
  alone. The router moves a regular net's own wires to make way, so the
  stage now keeps every old wire and takes only the shortest run of new
  wire from each new pin to the old tree.
* A lone via left on a driver after its net's only load left broke the
  minimum area rule (``net132``, one router marker). A net left with one
  pin now keeps no wire.
* A V2 via left over a branch that was cut, with nothing under it on M2,
  broke the same rule on the tie net. Vias with nothing left on one of
  their layers are now cut with the branch.

The stage then took six spares and freed two inverters, cut and routed 18
nets in six sessions with no router marker and no antenna violation, and
finishing found 0 markers. Every instance was unchanged. The cones had
+168.8 to +226.7 ps.

The frozen check failed on M1 only:

::

    fail layer/M1: 16 changes: _0806_ (VIA12 new at 123.417 7.443), _0819_ (VIA12 new at
      131.895 7.173), _0830_ (VIA12 new at 123.309 7.479), ... and 11 more

The check counts a V1 via's M1 landing pad as an M1 shape. The spares'
outputs are open in the derivative, so no spare can be used without new
V1 vias, which the plan allows. All 38 pads added or removed lie inside
the cell pins they land on, so the M1 mask is unchanged. The nets were
listed under ``except`` with that reason, and the mask check
``flow/check_masks.py`` was written to stand behind it. It fails on a via
moved 36 nm off its pin.

2. Run r51
==========

Run r51 ended in **SIGNOFF PASS** with 31 checks passed, 12 of 12 faults
caught and setup +34.5 ps at SS. The own view check failed:

::

    Liberty SS: 232 pins, 729 arcs against flat timing, largest gap +22.05 ps at apb_pwrite hold_rising rise
    Liberty TT: 232 pins, 730 arcs against flat timing, largest gap +64.17 ps at apb_prdata[1] clock_to_output fall
    check_views: FAIL

The two failures had different causes.

* ``apb_pwrite`` reaches the block through ``input47``, a weak hold buffer
  (``HB1xp67``). The AOI21's branch to the APB spares, about 25 um, made
  the port's hold arc in the model 22.05 ps more pessimistic than flat
  timing, where the derivative had 14.42 ps. The change list now takes
  ``apb_pwrite`` from its inverse ``_1118_/Y`` through a third spare
  inverter.
* The view check's flat session took the hundred worst paths of each port
  and skipped those that started or ended at a port. Every one of the
  hundred worst paths to ``apb_prdata[1]`` started at an input, so the
  model was compared with a path that was not its worst. The search is now
  held to registers, and a model arc without a flat row fails. The check
  then compared 832 arcs where it had compared 729. Release 1.0, the grade
  and both ECO 1 layouts passed it (largest gaps 12.61, 11.83, 12.60 and
  14.29 ps), while the derivative's frozen views gave the earliest
  clock-to-output of ``apb_prdata[1]`` at SS 15.37 ps before flat timing,
  0.37 ps beyond the bound. That arc had never been compared. It is
  waived up to 15.5 ps, on the pessimistic side only, in the derivative
  and ECO 2.

The record rows of run r51 were taken back.

3. Run r52
==========

The dry run of the new change list took seven spares and freed the same
two cells, with 19 nets to route or cut, and the ``nets_rerouted`` goal
was set to 19 before the routed run. Run r52 ended in **SIGNOFF PASS**
with 31 checks passed and every own check passed, in 17 minutes.

::

    PASS  frozen       14 of 14 items passed, 112 s
            note: layer/M1: frozen.except allows 19 changes
    PASS  faults       12 of 12 items passed, 164 s
    SIGNOFF PASS melrose_pxe_3lane_eco2: 31 passed; not applicable: antenna, levels, record
    waived: SS: apb_prdata[1] clock_to_output rise min: Liberty 337.18 ps, flat 352.58 ps,
      pessimistic by 15.40 ps of at most 15.50 ps waived
    check_views: pass
    check_masks: PASS

The figures of the three runs are listed below.

=================================  ======================  ======================  ======================
Figure                             Run r50                 Run r51                 Run r52
=================================  ======================  ======================  ======================
Spares used, cells freed           6, 2                    6, 2                    7, 2
Nets routed or cut                 18                      18 (goal 18)            19 (goal 19)
Changed cones, SS, flow's timer    +168.8 to +226.7 ps     the same                +166.4 to +205.2 ps
Setup, func, SS (sign-off)         -                       +34.5 ps                +34.5 ps
Hold, every mode, FF (sign-off)    -                       +7.1 ps                 +7.1 ps
M1 pads added or removed           38, inside pins         38                      43, inside pins
View check                         -                       FAIL (22.05, 64.17 ps)  pass, one arc waived
=================================  ======================  ======================  ======================

Unchecked or weak: the constant rule of the stage (a 1 from a spare
inverter) was not exercised, the spare choice is greedy, and the
changed area's timing after the change rests on the flow's extraction and
the sign-off's at SS, TT and FF.

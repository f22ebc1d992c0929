.. ====================================================================
.. verification.rst    Testbench and runs of melrose_pxe
.. ====================================================================

===========================
Melrose-PXE verification
===========================

1. Testbench
============

The top-level testbench ``melrose_pxe_tb`` (``tb/melrose_pxe_tb.sv``) holds
one instance of ``melrose_pxe``, named ``dut``, with its default parameters,
and works through the ports alone. It is written from the specification and
the interface specification. The stimulus and the expected report words are
the cases in ``tests/cases``, which the reference model generates. A run is
chosen with ``+test=NAME``, a randomised run also takes ``+seed=N``, and
``+period_ns`` sets the ``clk`` period (0.941 ns when absent). ``pclk`` has an
8 ns period and its first rising edge at 2.718 ns, so its edges drift across
every phase of ``clk``.

1.1 Stimulus
------------

Every run starts with ``rst_n`` and ``presetn`` asserted together and
released about 30 ns later. The input discards every transfer up to the
first ``srs_last`` after a ``rst_n`` release, so each run first sends a symbol
of one transfer, which is dropped and counted in DROPPED. Before the first
transfer of a case symbol, the configuration registers that differ from the
symbol's line in ``NAME.sym.hex`` are written over APB, and the first transfer
follows 12 ``pclk`` periods after the last write. These writes start once the
previous symbol's first transfer has been accepted, so a long symbol follows
the previous one with no gap.

Inputs change by plain assignment 100 ps after the rising edge of their own
clock, and outputs are sampled at the edge. Inputs changed on the edge itself
reached flops behind the clock gates early in Verilator, and delayed
nonblocking assignments gave wrong stimulus there, so neither is used.

1.2 Checks
----------

The bench keeps its own copy of the input framing rules, the register
contents and the count of estimates and dropped symbols since the last
``rst_n``. The checks below are made in every run:

* Each accepted report word equals the model's word. The sequence field
  [53:52] is replaced by the count of estimates since the last ``rst_n``,
  modulo 4, because runs replay symbols and reset the block.
* Within a report the path numbers run from 1 in order, only the final word
  has the last flag, and exactly one word carries the earliest flag, the one
  of smallest delay (lowest path number among equal delays). An empty report
  is one word with the last flag, the tag and the sequence number, and zero
  elsewhere.
* A receiver that follows the rule of interface section 3 discards an open
  report when a word with path number 0 or 1 arrives. The number of reports
  it discards must equal the number that a ``rst_n`` cut off.
* ``rpt_valid`` and ``rpt_data`` stay unchanged until the word is accepted.
* ``srs_ready`` and ``rpt_valid`` are low at every ``clk`` edge while ``rst_n``
  is low, and ``apb_pready`` is low at every ``pclk`` edge while ``presetn`` is
  low. None of them is unknown once its reset has been asserted.
* An APB access has no wait state once ``presetn`` has been high for four
  ``pclk`` edges, and its ``apb_pslverr`` and read data are never unknown.
* No SRS transfer is accepted within 8 ns of a ``rst_n`` release. The
  configuration cannot arrive sooner, because it has to pass a ``pclk``
  synchronizer first.
* STATUS, ESTIMATES and DROPPED are read at the end of each phase and must
  reach the bench's values within 40 polls, because they lag the ``clk`` side.
* Each estimate ends, with its last word accepted, within the cycles of the
  sequencer's state table (specification, section 6.4) plus 16 cycles for
  the input and the report buffer. The count starts at the later of the
  symbol's last transfer and the previous report's last word, and the check
  is skipped when the reader held a word back in between. A reconstruction
  pass is counted at 2SK + 8 cycles. The bench cannot see ``LANES``, so it
  takes the larger of the figures for three and four lanes. Every estimate of
  the runs ends 11 cycles or more before this limit, with either lane count.

A watchdog fails the run when no transfer and no report word is accepted for
twice the largest estimate bound of the case plus 20,000 cycles. A run passes
when every expected word has been seen and nothing failed, and only then is
its last line ``BENCH PASS``. A failure prints ``BENCH FAIL`` with the run,
the case, the symbol, the word index, and the expected and received words.

The bench never reaches inside ``dut``, uses no DPI and writes no file.
Outputs are judged only after their reset has been asserted and compared only
as known values, so the same runs serve on the gate-level netlist from a
random start state.

2. Runs
=======

The twelve runs are listed below with the case each replays, what it checks
beyond the checks of section 1.2, and the design review finding or interface
rule that it covers.

================================  ==========  ======================================================  ====================
Run                               Case        Checks                                                  Covers
================================  ==========  ======================================================  ====================
``+test=workload``                workload    three symbols of 816 subcarriers, 128 bins and eight    R1, R2
                                              paths back to back with ``rpt_ready`` high. STATUS
                                              reads 7 while one estimate runs and one symbol waits.
                                              ``srs_ready`` stays low while both pairs are busy.
                                              Estimate ends at most 379,464 cycles apart. Prints
                                              ``FIGURE estimate_cycles``
``+test=basic``                   basic       four symbols of varied size and configuration           specification 4
``+test=limits``                  limits,     one and 1,024 subcarriers, one bin, window at both      specification 2, 4.5,
                                  edges       ends, threshold zero with eight paths. Then one         4.3 and 6.4
                                              subcarrier with one part of H on the rounding edge of
                                              both ``rnd(x, 6)`` and ``rs(A, 13, 18)``, so that a
                                              lane product one unit off moves the strongest bin or
                                              the offset, and eight paths over two subcarriers and
                                              three bins, which the solver paces
``+test=empty``                   empty       a symbol with no path between two normal ones gives     R3, interface 5
                                              one empty word
``+test=saturation``              saturation  saturating input, gains and residual                    specification 3
``+test=opposite``                opposite    large gains of opposite sign in one reconstruction      R6
``+test=backpressure +seed=1``    short       ``rpt_ready`` low until the input has stalled with at   interface 3 and 6
                                              least 128 words outstanding, then random long low
                                              periods, random ``srs_valid`` gaps and random data
                                              while not valid. No word lost
``+test=rst_clk``                 short       ``rst_n`` alone in mid-symbol with ``srs_valid`` held,  R4, R7, interface 2
                                              a configuration written during the reset, the next      and 3, specification
                                              symbol back to back and checked, DROPPED at 1, the      9.2
                                              configuration read back. Then ``rst_n`` with one word
                                              of a report taken, the report cut off and discarded by
                                              the receiver, the sequence restarted at 0. Last, both
                                              resets through the ``test_mode`` bypass with
                                              ``scan_en`` low, then the reset values, the status and
                                              a normal symbol checked
``+test=rst_pclk``                short       ``presetn`` alone while an estimate runs and while a    R4, specification 9.4
                                              symbol loads. Reset values read back, an access in the  and 6.10
                                              first cycle after release, STATUS shown in the access
                                              phase that starts at the fifth ``pclk`` edge after
                                              ``presetn`` rises, both estimates keep the
                                              configuration of their first transfer
``+test=short_resets +seed=1``    short       eight ``rst_n`` pulses of 0.35 to 7.6 ns at random      R5, specification 9.3
                                              phases of the status transfers and of a configuration
                                              transfer. After each, the status reads 1, 0 and 0 and
                                              a normal symbol is checked
``+test=framing``                 short       1,025 transfers without ``srs_last`` dropped and        R7, interface 2
                                              counted before the rest arrives, the rest discarded
                                              with no second count, ``srs_tag`` changed on every
                                              transfer but the first
``+test=apb``                     basic       reset values, every configuration register written      interface 4 and 6
                                              and read back, errors for unmapped and misaligned
                                              addresses, read-only registers, BINS 0, 129, 255 and
                                              PATHS 0, 9, 15, with no register changed. A new
                                              configuration written during an estimate leaves it
                                              unchanged and applies to a symbol that starts 10
                                              ``pclk`` periods later
================================  ==========  ======================================================  ====================

3. Throughput
=============

The bench cannot see the hand-off of a pair to the sequencer. For every
estimate whose symbol ends while no earlier report is outstanding, it counts
from the cycle after the symbol's last transfer to the cycle in which the
report's last word is accepted with ``rpt_ready`` high. This includes the
input latency, so it can only overstate ``estimate_cycles``. The workload run
prints the largest such count as ``FIGURE estimate_cycles N``, which is held
to 330,000 by the specification. The other two workload symbols wait for a
running estimate and are covered by the check on the spacing of estimate
ends.

4. Running
==========

Verilator builds the bench with ``--binary --timing`` from the files that
``design.json`` lists, and each run is one entry of its ``plusargs`` with
``+period_ns=0.941`` appended. The 1.2 GHz grade runs the same bench and
cases from ``designs/melrose_pxe_1200mhz.json`` with ``+period_ns=0.833``,
on the grade's own netlists in its gate-level runs. All twelve runs pass
there too, and the workload prints the same 236,314 cycles, since the RTL
and its cycle counts are release 1.0's. The same bench runs in the four-state
simulator and on the netlist, as described in ``tools/README.rst``. Every run
reads its case from ``tests/cases`` relative to the working directory, which
``+cases=DIR`` can change.

5. Limits
=========

The points below are not covered by the bench:

* Scan shift. ``scan_en`` stays at 0, and ``scan_out`` is not checked.
  ``test_mode`` is raised only at the end of the rst_clk run.
* Writes to WINDOW or STEP with bits set above the field. No run writes
  one.
* The exact cycle in which ``srs_ready`` rises after a configuration arrives,
  and the exact lag of the status snapshots while both sides run. Only
  bounds are checked. The one exact point is the first snapshot after
  ``presetn``, which the status request, already high, gives at the
  receiver's third edge after its reset ends.
* STATUS bit 1 alone. It is read only together with bit 2 in the workload.
* The short case gives every symbol the same configuration, so the runs that
  use it show that a configuration survives a reset, not that it changes
  between symbols. The apb run covers changes with the basic case.

6. Mutants without effect
=========================

Four mutants of the sign-off mutant check change nothing at the ports in any
mode that the specification allows, so no test can catch them. They are
listed below with the reason.

==============================================  ==========================================================
Mutant                                          Reason
==============================================  ==========================================================
``active`` of lane 0 stuck at 1                 Lane 0 is given a job in every pass, and no stream runs
(``pxe_lane``)                                  between a reset and the first job load.
Bit 5 of the settle count's decrement inverted  The count runs 32, 63, 30, 61 and on down to 2, 33, 0, so
(``pxe_handshake_send``, status sender)         the request is still held low for exactly 32 cycles.
Second skid word loaded from the read data in   While both skid words are full no read is issued, and the
every stalled cycle (``pxe_report``)            register file holds its read data between reads, so the
                                                load repeats the word already there. In other cycles the
                                                word is rewritten before it is used.
Difference read of a Gram job moved from the    The phase step difference reaches slot 0 one cycle later,
second to the third cycle of                    still four cycles before the lanes take subcarrier 0.
``CORRELATE_SETUP`` (``pxe_seq``)
==============================================  ==========================================================

7. Project faults
=================

The sign-off's faults check plants each fault below in a copy of the
project and its build, and expects the named check to fail. The first four
damage a built file and are caught by the project's own checks. The last
four are RTL patches that undo a high-severity fix of the design review,
and each is caught by a bench run.

========================  ================================================  ==========================
Fault                     Damage                                            Caught by
========================  ================================================  ==========================
pathfile_flop_outside     one path file flop moved 2.16 um out of its       floorplan check, path file
                          region in the placed DEF                          flops
macro_clock_off_balance   clock wire of one SRAM 50 times as long in the    clock check, skew and macro
                          final SPEF                                        input hold
scan_link_cut             scan input of one flop tied to 0                  scan shift check
control_reset_dropped     reset of the register before ``rpt_valid``        four-state reset check
                          removed in the final netlist
R1                        ``srs_ready`` ignores a pair under estimation     bench run workload
R2                        every report word waits 16 cycles instead of 4    bench, cycle bound of the
                                                                            short runs
R4                        no configuration request after ``rst_n``          bench run rst_clk
S1                        an estimate takes the live unit step, not its     bench run rst_pclk
                          pair's copy
========================  ================================================  ==========================

The grade's configuration plants the four own-check faults in the grade's
build, and a fifth, ``dropin_pin_moved``, which moves ``rpt_valid`` by two
M4 tracks in the grade's built abstract and is caught by the drop-in check
against release 1.0's abstract. The four RTL patches are not repeated
there, since the grade has release 1.0's RTL and bench.

The following weaknesses were found while the faults were written.

* S2 has no fault. An acknowledge synchronizer reset to 0 passed all twelve
  bench runs, even with the status sender's settle count cut from 32 to 8.
  Catching it needs a run with a ``presetn`` pulse of a few cycles while a
  configuration transfer is open, which the bench does not have.
* The R2 fault misses the short runs' cycle bound by only 4 to 5 cycles, and
  the workload run does not catch it, since at four lanes the workload ends
  far inside the 379,464-cycle interval.
* The apb run, which the design review names as the cover of S1, does not
  catch the S1 fault. The rst_pclk run does.

8. Release 1.2 (ECO 1)
======================

8.1 Testbench
-------------

The regression of the earliest-path guard is release 1.0's testbench with
the patch ``eco/tb.patch``, applied with the patched model and cases to a
copy under ``build/melrose_pxe_eco1/src``. G resets to 0, and with G = 0
every report of release 1.0's cases is unchanged, so the twelve runs keep
their cases and checks. The patch changes the bench as listed below.

* ``ID`` must read 0x50580002.
* In the apb run's list of unmapped addresses, 0x018 is replaced by 0x818,
  which differs from it in bit 11 alone.
* ``EARLY_GUARD`` is a sixth configuration register. It is held in the
  bench's copy of the registers with reset value 0, read back in each
  configuration check, and written before a symbol whose record asks for
  another G. A symbol's record in ``NAME.sym.hex`` carries G in bits [11:8]
  of its path limit word, so the records of release 1.0's cases read G = 0
  and their files stay as they are.
* For G = 0 the report check of section 1.2 keeps the earliest flag on the
  smallest delay. For G of 1 or more it asks for one flagged word whose
  delay is not larger than that of path 1. The exact flag is checked by the
  comparison of each word with the model's word.

The guard tests are added to the apb, rst_clk and rst_pclk runs, so the ECO
keeps twelve runs. The other nine runs are unchanged.

8.2 Guard case
--------------

The tests use the case ``guard``, written by the patched case generator. Its
seven symbols are listed below.

======  ==============  =======================================================
Tag     G               Content
======  ==============  =======================================================
1 to 4  0, 1, 3 and 15  one channel of 64 subcarriers with a strong late path
                        and three weaker, earlier ones. The four values of G
                        flag four different paths, with G = 1 on the first
                        path found and G = 3 on the second
5       one of 1 to 15  small powers, where the C of one path equals
                        floor(C_0 / 2**G), so that the compare's equal case
                        decides the flag
6       2               1,024 subcarriers with C_0 above 2**32, where a
                        32-bit compare would flag another path
7       0               the reset configuration, with a weak early path whose
                        flag a G of 3 would move
======  ==============  =======================================================

8.3 Guard tests
---------------

The tests added to the three runs are listed below. Each report is compared
with the model's words, so an estimate that used another G than the one in
its copy fails the run.

==================  ==============================================================
Run                 Added checks
==================  ==============================================================
``+test=apb``       ``EARLY_GUARD`` written with every value from 0 to 15 and read
                    back, then G = 5 and PATHS = 3 written and the configuration
                    read back. Writes of 16, 17, 0x1F, 0x100, 0x80000005 and
                    0xFFFFFFFF end in error and leave G at 5. A read of 0x019 and
                    writes to 0x01A and 0x01B end in error. Then the seven guard
                    symbols, each with its G. G written while an estimate runs:
                    the G = 1 symbol, then G = 3 written after its last transfer
                    and before any word of its report is accepted, and the next
                    symbol 10 ``pclk`` periods after the write. G written while a
                    symbol loads: the G = 3 symbol with 8 idle cycles between
                    transfers, and G = 1 written after its first transfer and at
                    least 10 ``pclk`` periods before its last. The estimate and
                    the loading symbol keep the G of their copies, and the symbol
                    after each uses the new G
``+test=rst_clk``   The G = 3 symbol is estimated, then sent again with no write,
                    and ``rst_n`` is asserted right after its last transfer, while
                    its estimate runs, for three ``pclk`` edges and 2.61 ns.
                    ``EARLY_GUARD`` read in the first ``pclk`` cycle after the
                    release still holds 3, and the configuration is read back.
                    After one dropped transfer the same symbol runs with no write,
                    so the ``clk`` side must have asked for the whole
                    configuration, G included. Then the symbol is sent with 4 idle
                    cycles between transfers, ``rst_n`` is asserted after its 16th
                    transfer for four ``pclk`` edges and 5.13 ns, and G = 1 is
                    written in the first ``pclk`` cycle after the release. The
                    configuration is read back, and the G = 1 symbol runs with no
                    further write. The status and counters are checked after each
                    part
``+test=rst_pclk``  The G = 3 symbol is estimated, then sent again with no write,
                    and ``presetn`` is asserted right after its last transfer,
                    while its estimate runs, for two ``pclk`` edges and 3.1 ns.
                    ``EARLY_GUARD`` read in the first ``pclk`` cycle after the
                    release gives 0, the configuration reads its reset values, and
                    the running estimate keeps G = 3. The symbol of tag 7 then
                    runs with no write on the reset configuration that ``presetn``
                    sent, where a stale G of 3 would move its flag
==================  ==============================================================

8.4 Running and sign-off
------------------------

The ECO's design description, ``designs/melrose_pxe_eco1.json``, lists the
patched RTL, bench and model. Its twelve runs are release 1.0's plusargs,
with the same tests and seeds, and each adds
``+cases=build/melrose_pxe_eco1/src/tests/cases``, because the patched cases
lie in the build folder.

Continuous integration runs the lock, design and bench checks of the ECO and
the synthesis of the patched RTL with its equivalence proof and the early
sign-off run. Coverage and mutants run on the patched RTL in the ECO's whole
sign-off run, which also runs the bench on the ECO's synthesized and final
netlists. Their figures are given in the run record of the ECO.

8.5 Faults of the change
------------------------

Two of the ECO's project faults damage the change itself, and its sign-off
configuration lists both. ``new_flop_unchained`` takes the new flop
``u_apb.early_guard[0]`` out of its scan chain in the final netlist, and the
scan shift check fails. ``guard_lost_after_rst_n``
(``tests/faults/guard_lost_after_rst_n.patch``) makes the ``pclk`` side send
G as 0 whenever the ``clk`` side reports itself unconfigured, so the
configuration resent after ``rst_n`` alone loses G until the next write.
Only the rst_clk run's guarded estimate after ``rst_n`` sees it: in a probe
of the patched RTL in the simulator, the rst_clk run failed (``case guard
symbol 2 word 1: expected 4c8fe6843b1a012b got 0c8fe6843b1a012b``, the
earliest flag on another path), and the rst_pclk, apb, basic, workload and
short_resets runs passed. In a sign-off run with ``--only faults`` on the
ECO's build of run r21, the fault turned the item ``run/test=rst_clk,cases=cases`` of
the bench check from pass to fail, and all seven faults passed.

9. Release 1.3 (the grade's ECO)
================================

The grade's ECO, ``melrose_pxe_1200mhz_eco1``, uses ECO 1's patches of the
RTL, model, cases and testbench as they are, so its function, bench and
cases are release 1.2's. Its design description,
``designs/melrose_pxe_1200mhz_eco1.json``, lists the patched copies under
``build/melrose_pxe_1200mhz_eco1/src`` with the grade's ``clk`` at 833 ps;
its twelve runs are ECO 1's with the cases of that folder. Continuous
integration runs its lock, design and bench checks, the patched model's
tests, the synthesis of the patched RTL at 833 ps with its equivalence
proof, and the early sign-off run on that netlist (``make
ci-eco-1200mhz-eco1``). Coverage, mutants and the bench on the synthesized
and final netlists run in its whole sign-off.

Its sign-off configuration lists seven project faults: the four own-check
faults and the moved abstract pin on its build, and two faults of the
change, ``new_flop_unchained`` on its final netlist and
``grade_guard_lost_after_rst_n``
(``tests/faults/grade_guard_lost_after_rst_n.patch``), the RTL fault of
section 8.5 on the grade's patched copy. In run r28 all seven were caught;
the RTL fault by the bench run rst_clk (``case guard symbol 2 word 1:
expected 4c8fe6843b1a012b got 0c8fe6843b1a012b``). Coverage (98.8% of
lines, 98.6% of branches) and mutants (27 of 30 and 19 of 20, the
survivors release 1.0's) equal ECO 1's, since the RTL is the same.

10. Release 1.4 (the three-lane derivative)
===========================================

10.1 Testbench
--------------

The derivative, ``melrose_pxe_3lane``, runs ECO 1's testbench, model and
cases with one bench patch more, ``derivative/tb_3lane.patch``, which
changes only the expected reset value of ``ID`` to 0x50580003. Its reports
do not depend on ``LANES``, so ECO 1's cases and expected words serve as
they are, and the cycle bound of section 1.2 already takes the larger of
the three- and four-lane figures. Its design description,
``designs/melrose_pxe_3lane.json``, lists the patched RTL and bench under
``build/melrose_pxe_3lane/src`` with ``clk`` at 941 ps, and its twelve runs
are ECO 1's, reading the cases of that folder.

Continuous integration runs the lock, design and bench checks on the
derivative's RTL, the flow up to the spare cells, the equivalence proof of
the synthesized netlist, the placement and spare checks on the layout with
its spares, and the early sign-off run on that layout (``make
ci-derivative-3lane``). Coverage, mutants and the bench on the synthesized
and final netlists run in the whole sign-off.

10.2 Results
------------

The results of the derivative's whole sign-off (run r46) are listed below.
The function checks run alone on the working tree before run r45 gave the
same bench, coverage and mutant figures.

==================================  ==============================================================
Check                               Result, run r46
==================================  ==============================================================
Bench on the RTL                    twelve runs pass, and the workload's estimates end within
                                    379,464 cycles of each other
``FIGURE estimate_cycles``          312,224 cycles, at most 330,000
Bench on the synthesized netlist    twelve runs pass, each from four start states (three random
                                    seeds and all ones)
Bench on the final netlist          the same
Coverage                            98.8% of lines (1,130 of 1,144) and 98.6% of branches (484 of
                                    491), at least 90% each
Mutants                             27 of 30 (90%, at least 85%), control mutants 20 of 20 (100%,
                                    at least 70%)
Final netlist to synthesized        7,451 registers, 100 outputs and 596 macro inputs proved equal,
                                    with ``scan_en`` and ``test_mode`` at 0
Final netlist to RTL                proved but for 139 of 23,049 compare points, which 64 random
                                    runs of 20,000 cycles found equal
Project faults                      7 of 7 caught (section 10.4)
==================================  ==============================================================

The equivalence checker also proved the synthesized netlist equivalent to
the patched RTL (``make equivalence DERIVATIVE=3lane``). The three
surviving mutants are release 1.0's mutants without effect of section 6:
``active`` of lane 0 stuck at 1, bit 5 of the status sender's settle count
decrement, and the reload of a skid word in ``pxe_report``. The fourth
mutant of section 6, in ``CORRELATE_SETUP``, is not among them.

10.3 Spare checks
-----------------

The own checks on the derivative's layout treat the spare cells as listed
below. Each passed in runs r45 and r46.

==================  ============================================  ============================================
Check               Rule for the spares                           Result
==================  ============================================  ============================================
Placement check     spares and spare flops of each region         480 cells and 90 flops in 30 clusters, as
                    counted against the plan, every spare input   planned in each region, on 60 tie nets
                    and flop clock on a tie net, outputs open,
                    no chain through a spare
Clock check         ``spare_`` flops left out by query            90 left out with their clock pins tied
                                                                  low, 7,235 sinks measured
Scan shift check    ``spare_`` flops left out                     90 left out and in no chain, 7,437 scan
                                                                  flops shifted in eight chains
Reset check         idle ``spare_`` cells left out                480 cells left out, 90 of them flops,
                                                                  every control output known in all six
                                                                  phases
==================  ============================================  ============================================

10.4 Faults
-----------

The derivative's sign-off configuration plants the seven faults below, and
run r46 caught all seven. The first four are release 1.0's own-check faults
on the derivative's build, the next two damage the spare cells, and the
last gives the derivative release 1.2's ``ID``.

========================  ================================================  ==========================
Fault                     Damage                                            Caught by
========================  ================================================  ==========================
pathfile_flop_outside     one path file flop moved out of its region in     placement check, path file
                          the final DEF                                     flops
macro_clock_off_balance   clock wire of one SRAM 50 times as long in the    clock check
                          final SPEF
scan_link_cut             scan input of one flop tied to 0, spare flops     scan shift check
                          skipped
control_reset_dropped     reset of the register before ``rpt_valid``        four-state reset check
                          removed in the final netlist
spare_flop_clocked        clock pin of one spare flop moved onto a          placement check, spare
                          functional clock net in the final DEF             cells
spare_flop_chained        one spare flop put into chain 0                   placement check, scan
                                                                            chains
d5_release12_id           ``ID`` 0x50580002 in the patched APB block        bench run apb
========================  ================================================  ==========================

The spare faults are made by ``tests/faults/untie_spare.py`` and the ``ID``
fault by ``tests/faults/d5_release12_id.patch``, on which the apb run
failed with ``APB read of 000: expected 50580003 got 50580002``.

The following points were found or left open.

* The scan-link fault ties the scan input of the first scan flop in the
  netlist. In the derivative that was a spare flop, which lies in no chain,
  so the cut went unseen. The fault now skips ``spare_`` flops (commit
  ``6ce2a9e``).
* No fault unties a spare gate's input or connects a spare output, so the
  placement check's rules for them are shown only by the passing layouts.
* The four RTL faults of section 7 and the two faults of ECO 1's change
  (section 8.5) are not planted in the derivative.
* The metal-only ECO stage has not been written, so no check or fault
  covers a fix on the spares (design review, section 5, item D3).
* The view check does not compare the timing models' combinational arcs
  with flat timing (integration notes, section 14).

11. Release 1.5 (ECO 2 on the derivative)
=========================================

11.1 Testbench
--------------

ECO 2, ``melrose_pxe_3lane_eco2``, runs the derivative's testbench with
one bench patch more, ``eco/eco2_tb.patch``, applied after the
derivative's patches and the RTL patch ``eco/eco2_rtl.patch``. The model
has no register map, so its tests and the cases are the derivative's. The
patch expects ``ID`` 0x50580004 and turns the derivative's read-only write
cases into writes that complete without an error and change nothing. The
twelve runs keep their names, and the new cases are listed below.

============  ===================================================================
Run           New cases
============  ===================================================================
apb           all ones, zero and the value just read written to ``ID``,
              ``STATUS``, ``ESTIMATES`` and ``DROPPED`` while idle (with
              ``ESTIMATES`` at 2 and ``DROPPED`` at 1), during a slowed load and
              during the estimate after it, each followed by a read of all ten
              registers; the reports and counters come out unchanged
apb           misaligned writes at read-only addresses (0x001, 0x003, 0x022,
              0x025, 0x02B) and writes at each read-only address with one of
              bits 6 to 11 set, each ending in error
apb           a read-only write, then an ``EARLY_GUARD`` write, then a symbol
              three ``pclk`` edges later, which must use the new G, so that a
              read-only write that started a configuration transfer is seen
rst_clk       four ``rst_n`` pulses alone, each followed by a read-only write in
              the first ``pclk`` cycle, then the configuration and counters
              read back and a symbol on the standing configuration
rst_pclk      the same after four ``presetn`` pulses alone
============  ===================================================================

Continuous integration runs the lock, design and bench checks on ECO 2's
RTL, the model's tests on its patched sources, its synthesis with the
equivalence proof, and the early sign-off run on the synthesized netlist
(``make ci-eco-3lane-eco2``). Coverage, mutants and the bench on the
synthesized and final netlists run in the whole sign-off.

11.2 Results
------------

The results of ECO 2's record run r52 are listed below. The function
checks run alone on the working tree before the first layout gave the same
bench, coverage and mutant figures.

==================================  ==============================================================
Check                               Result, run r52
==================================  ==============================================================
Bench on the RTL                    twelve runs pass, 16.3 s of simulation against 40 s
``FIGURE estimate_cycles``          312,224 cycles, at most 330,000
Bench on the synthesized netlist    twelve runs pass, each from four start states
Bench on the final netlist          the same
Coverage                            98.8% of lines (1,130 of 1,144) and 98.6% of branches (484 of
                                    491)
Mutants                             27 of 30, control mutants 20 of 20, the derivative's three
                                    survivors
Final netlist to synthesized        proved, with ``scan_en`` and ``test_mode`` at 0
Final netlist to RTL                proved but for 141 of 23,049 compare points, which 64 random
                                    runs of 20,000 cycles found equal
Project faults                      12 of 12 caught (section 11.3)
==================================  ==============================================================

No drawn mutant falls on the two changed lines of ``pxe_apb.sv``, so the
mutant figures say nothing of them. The derivative's error rule is planted
as a fault instead, and a hand-made change that left ``!read_only`` out of
``write_ok`` was caught by the apb run's transfer case in the simulator
only, not in the sign-off's Verilator runs. That case has one ``pclk``
edge of margin each way: the RTL passes from two edges, the faulty
``write_ok`` fails up to four, and the bench waits three, so a change of
the handshake's timing would need the case set again. "Nothing changed"
is judged at the ports, from register reads, counters, reports and the
transfer's timing.

11.3 Faults
-----------

ECO 2's sign-off configuration plants the twelve faults below, and run r52
caught all twelve. The first six are the derivative's own-check faults on
ECO 2's build.

========================  ================================================  ==========================
Fault                     Damage                                            Caught by
========================  ================================================  ==========================
pathfile_flop_outside     one path file flop moved out of its region        placement check
macro_clock_off_balance   clock wire of one SRAM 50 times as long           clock check
scan_link_cut             scan input of one flop tied to 0                  scan shift check
control_reset_dropped     reset of the register before ``rpt_valid``        four-state reset check
                          removed
spare_flop_clocked        clock pin of one spare flop on a clock net        placement check, spares
spare_flop_chained        one spare flop put into chain 0                   placement check, chains
used_spare_left_tied      an input of a used spare put back on its tie      placement check with the
                          net                                               stage's list
unused_spare_untied       an input of an unused spare moved to a logic net  placement check with the
                                                                            stage's list
eco_via_off_pin           one of the fix's V1 vias moved 36 nm off its      mask check, M1
                          pin
eco2_derivative_error     the derivative's error rule in the patched APB    bench runs apb, rst_clk and
                          block                                             rst_pclk
eco2_release14_id         ``ID`` 0x50580003 in the patched APB block        all twelve bench runs
dropin_pin_moved          one pin of ECO 2's LEF moved                      drop-in check
========================  ================================================  ==========================

The following points were found or left open.

* The constant rule of the stage, a 1 from a spare inverter on a tie net,
  is not exercised, since ECO 2 needs no constant. The placement check's
  rule for such a net was tried only on a DEF edited by hand.
* The stage's spare choice is greedy, gate by gate, so the third inverter
  came from the second APB cluster about 9 um further away.
* The clock, scan shift and reset checks leave out every ``spare_``
  instance by name. That is right for ECO 2, which uses no spare flop, but
  a fix that uses one must tell those checks.

12. Release 1.6 (the low-power build)
=====================================

The low-power build's RTL is ECO 1's with ``eco/lp_rtl.patch``, and its
bench, cases and model are ECO 1's, unchanged. Its record run r68
(commit ``dd46862``) gave the results below, the same as its first record
run r59 and its release run r72.

==================================  ==============================================================
Item                                Result in run r68
==================================  ==============================================================
Bench on the patched RTL            16 runs pass; ``estimate_cycles`` 236,314, release 1.2's
Bench on the synthesized netlist    twelve runs pass, each from four start states
Bench on the final netlist          the same
Coverage                            98.8% of lines (1,123 of 1,137) and 97.5% of branches (465 of
                                    477)
Mutants                             28 of 30, control mutants 19 of 20
Final netlist to synthesized        proved, with ``scan_en`` and ``test_mode`` at 0
Reset check, final netlist          every control output known after each of the six phases
Project faults                      8 of 8 caught
==================================  ==============================================================

The three surviving mutants are release 1.0's mutants without effect of
section 6: ``active`` of lane 0 stuck at 1, bit 5 of the status sender's
settle count decrement, and the ``CORRELATE_SETUP`` read enable. The
skid word reload of ``pxe_report`` is not drawn among them, since the skid
words are now behind their gate.

The build's faults are listed below.

========================  ================================================  ==========================
Fault                     What it changes                                   Caught by
========================  ================================================  ==========================
lp_late_gate              each SRAM gate enabled by its ``ce`` one cycle    bench run workload
                          late (review item L5)
gate_without_reset        the report unit's pointer gate without ``rst``    four-state reset check of
                          in its enable (review item L3)                    the synthesized netlist
macro_pin_on_tree         a gated macro clock pin hung on its gate's        clock-gate check
                          clock net
macro_gate_tied_on        a macro gate's enable tied high                   clock-gate check
pathfile_flop_outside,    release 1.0's own-check faults on the build's     placement check, clock
macro_clock_off_balance,  files                                             check, scan shift, reset
scan_link_cut,                                                              check
control_reset_dropped
========================  ================================================  ==========================

The following points were found or left open.

* ``gate_without_reset`` passes the bench: within any reset of two cycles
  or more, the report unit's free-clocked ``out_valid`` and
  ``skid_count`` make ``read`` high while words are stored, so the
  pointer gate opens with ``rst`` still high and the pointers reset. What
  the fault leaves is an enable that is unknown from power-up, which only
  the four-state netlist check sees.
* Every new gate but the pointer gate clocks registers without a reset.
  The divider, multiplier and input stage words behind the new gates no
  longer follow their inputs in idle cycles; the bench's reports, reads
  and cycle counts, unchanged, and the equivalence proof of each netlist
  to the patched RTL are the evidence that nothing reads them there.

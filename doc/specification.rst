.. ====================================================================
.. specification.rst    Melrose-PXE block specification
.. ====================================================================

===================================
Melrose-PXE block specification
===================================

1. Design
=========

Melrose-PXE estimates the multipath arrival profile of one antenna port
from its SRS comb subcarriers. It is hardened as one flat ASAP7 block,
``melrose_pxe``, closed at 1.0625 GHz (941 ps) at the SS corner (0.63 V,
100 C), with six single-port ``fakeram_256x64`` macros and one two-clock
``fakeregfile_128x64`` macro. The SoC instantiates two copies of the block.
A faster grade of the same block, ``melrose_pxe_1200mhz``, is closed at
833 ps (1.2 GHz) for the same slot (section 15). Functional ECO 1 adds an
earliest-path guard to release 1.0 (section 16) and, in release 1.3, to
the grade (section 17). Release 1.4 adds ``melrose_pxe_3lane``, a
derivative with three lanes in an outline of its own (section 18), and
release 1.5 changes that derivative in its metal layers alone (ECO 2,
section 19). Release 1.6 adds ``melrose_pxe_lp``, release 1.2's function
in release 1.0's slot with its macro clocks and idle registers gated
(section 20).

The input multiplier conjugate-multiplies each received subcarrier by its
reference and writes the channel response H into the loading memory pair.
When the symbol's last subcarrier is written, the pair is loaded. A loaded
pair is handed to the sequencer when no estimate is running. The sequencer
then repeats one iteration up to the programmed number of paths (at most
eight):

1. The lanes correlate the residual with every delay bin of the window.
2. The peak unit finds the strongest bin, refines its delay by three-point
   interpolation and tests it against the threshold.
3. The lanes correlate H with the new path and compute its Gram entries.
4. The solver runs four Gauss-Seidel sweeps over every found path.
5. The lanes rebuild the residual as H less every reconstructed path.

The loop ends when the strongest bin is below the threshold or the path
count reaches its limit. The path list is then written to the report buffer,
one word per path, with the path of smallest delay flagged as the earliest.
An estimate that finds no path writes one word with a path number of zero.

The bit-exact reference model is ``model/pxe_model.py``. Every report word
of the RTL equals the model's.

2. Parameters and sizes
=======================

The main sizes are listed below.

============================  ==========  =========================================
Item                          Value       Note
============================  ==========  =========================================
``LANES``                     4           3 or 4 allowed, 4 set by trial synthesis
Subcarriers per symbol (N)    1 to 1,024  two per memory word
Delay bins (B)                1 to 128    plus one guard bin at each end
Paths per estimate            1 to 8      programmed limit ``MAX_PATHS``
Path file                     1,904 bits  52 words, section 7
H and residual memories       6 x 256x64  three pairs of two macros
Report buffer                 128x64      sixteen reports of up to eight words
============================  ==========  =========================================

The block is planned at about 51,000 placed cells. The sign-off's size check
takes 102,000 cells as its ceiling, twice the planned size, because
synthesis settings alone move the count by about half. The planned size is
held by the project's own placed-cell check, at 51,000 cells within 20%.

3. Number formats
=================

All values are two's complement unless stated as unsigned. A complex value
has an I and a Q part of the same width. The rounding and saturation
functions below are used throughout, and every occurrence names its shift.

========================  ============================================================
Function                  Definition
========================  ============================================================
``rnd(x, s)``             ``floor((x + 2**(s-1)) / 2**s)``, round half up, for s >= 1
``sat(x, w)``             x clamped to ``[-2**(w-1), 2**(w-1) - 1]``
``rs(x, s, w)``           ``sat(rnd(x, s), w)``
========================  ============================================================

The formats are listed below.

==============================  ======================  ==============================
Quantity                        Format                  Scale
==============================  ======================  ==============================
Received sample y               16-bit I and Q          input LSB
Reference r                     12-bit I and Q          2047 is 1.0
H and residual                  16-bit I and Q          input LSB
Phasor                          12-bit I and Q          2047 is 1.0
Lane product term t             22-bit I and Q          2**5 input LSB
Lane accumulator                32-bit I and Q          2**5 input LSB
Correlation c                   18-bit I and Q          2**-8 input LSB times N
Gram entry G                    18-bit I and Q          64 per unit phasor sum
Gain g                          18-bit I and Q          0.25 input LSB
Delay d                         16-bit unsigned         1/64 sample
Window start                    16-bit unsigned         1/64 sample
Unit step u                     24-bit unsigned         2**-24 turn per subcarrier per 1/64 sample
Phase step and phase            24-bit unsigned         2**-24 turn
Power P                         36-bit unsigned         square of correlation LSB
==============================  ======================  ==============================

4. Algorithm
============

4.1 Input multiplier
--------------------

For subcarrier k (0 to N-1), with received sample y and reference r:

* ``H_I = rs(y_I * r_I + y_Q * r_Q, 11, 16)``
* ``H_Q = rs(y_Q * r_I - y_I * r_Q, 11, 16)``

4.2 Phasor
----------

A phase accumulator starts at zero for subcarrier 0 and adds the phase step
each subcarrier, modulo 2**24. The phasor index is the top ten phase bits
(``idx = theta[23:14]``), with quadrant ``q = idx[9:8]`` and offset
``j = idx[7:0]``. The quarter-wave table holds 256 unsigned 11-bit entries:

``T[j] = floor(2047 * sin(2 * pi * (2j + 1) / 2048) + 0.5)``

The table runs from 6 (j = 0) to 2047 (j = 255). The phasor (cos, sin) is:

========  =============  =============
q         cos            sin
========  =============  =============
0         ``T[255-j]``   ``T[j]``
1         ``-T[j]``      ``T[255-j]``
2         ``-T[255-j]``  ``-T[j]``
3         ``T[j]``       ``-T[255-j]``
========  =============  =============

4.3 Lane product
----------------

A lane multiplies a 16-bit complex input X by the phasor p = (cos, sin) or
by its conjugate. Each product sum has at most 28 significant bits and is
rounded by 6 bits before it is used:

* forward, X times (cos + j sin):
  ``t_I = rnd(X_I*cos - X_Q*sin, 6)``, ``t_Q = rnd(X_Q*cos + X_I*sin, 6)``
* conjugate, X times (cos - j sin):
  ``t_I = rnd(X_I*cos + X_Q*sin, 6)``, ``t_Q = rnd(X_Q*cos - X_I*sin, 6)``

The terms are summed over the subcarriers in a 32-bit accumulator, which
cannot overflow for N up to 1,024 (largest term 2,096,128).

4.4 Search
----------

Bin b of the window has the search delay ``D_b = W + 16 b``, where W is the
window start, so bins are a quarter sample apart. The bins b = -1 and b = B
are guard bins, used only as neighbours of bins 0 and B-1. The search phase
step is ``phi_b = (D_b * u) mod 2**24``, with D_b taken as an exact signed
integer (from -16 to 67,583), not cut to 16 bits.

For every bin from -1 to B, the lane runs the forward product with X the
search input (H in the first iteration, the residual after that) and the
phasor of ``phi_b``, and sums the terms into ``A_b``. Then:

* ``c_b = rs(A_b, 13, 18)`` for I and Q
* ``P_b = c_b_I**2 + c_b_Q**2`` (36-bit unsigned)

4.5 Peak and interpolation
--------------------------

The strongest bin m is the lowest b in 0 to B-1 with the largest ``P_b``.
With ``L = P_(m-1)``, ``C = P_m`` and ``R = P_(m+1)`` (guard bins included):

* The estimate stops with no new path when ``floor(C / 16) < THRESHOLD``.
* ``num = R - L`` and ``den = 2C - L - R``. The offset is zero when den is
  zero or negative, else ``o = sign(num) * min(8, floor((16 |num| + den) /
  (2 den)))``. The offset moves the delay toward the stronger neighbour. A
  den of zero or less, or a quotient above 8, occurs only when a guard bin
  is stronger than bin 0 or bin B-1.
* The refined delay is ``d = W + 16 m + o``, clamped to 0 to 65,535.
* The path's phase step is ``phi = (d * u) mod 2**24``.

4.6 Correlation and Gram entries
--------------------------------

For new path n (0-based), with phase step ``phi_n``:

* Correlation: forward product of H with the phasor of ``phi_n``, summed
  into A, then ``c_n = rs(A, 13, 18)``.
* Gram entries, for every earlier path m < n: forward product of the
  constant X = (16384, 0) with the phasor of ``(phi_m - phi_n) mod 2**24``,
  summed into A, then ``G_mn = rs(A, 13, 18)``.

The Gram entry of a row below the diagonal is the conjugate,
``G_nm = conj(G_mn)``. The diagonal is not stored: ``G_nn = 64 N`` (I),
with Q zero.

4.7 Gain solver
---------------

A new path starts with gain zero. Every earlier path keeps its gain. The
solver then runs four sweeps, and in each sweep updates the gains of paths
0 to n in that order, so that a row uses the newest gains:

* ``S_j = sum over m != j of G_jm * g_m`` (complex products, exact, 41-bit)
* ``r_j = sat(c_j * 2**16 - S_j, 36)`` for I and Q
* ``g_j = rs(r_j * R_N, 37, 18)`` for I and Q, where
  ``R_N = floor(2**31 / N)`` is computed once per estimate

The complex product is ``(a + jb)(x + jy) = (ax - by) + j(ay + bx)``. The
order of the terms inside ``S_j`` does not change the result, because the
sum is exact.

4.8 Reconstruction
------------------

After the solver, when the path count n + 1 is below the limit, the residual
is rebuilt for every subcarrier k from H and all n + 1 paths. The gain is
first rounded to 16 bits, ``h_i = rs(g_i, 2, 16)``, and the conjugate
product of ``h_i`` with the phasor of path i at subcarrier k gives the term
``t_ik``. Then:

* ``S_k = sum over i of t_ik`` (exact)
* ``Res_k = sat(H_k - rnd(S_k, 5), 16)`` for I and Q

All paths are summed before the single saturating subtraction, so the
residual does not depend on ``LANES``.

4.9 Report
----------

The report lists the paths in the order in which they were found, with their
final gains. The earliest path is the one with the smallest delay, and the
lowest index among equal delays. The report word is given in the interface
specification, section 5.

5. Estimate sequence
====================

5.1 Iteration
-------------

The sequencer runs the following, with n the number of paths found so far:

1. Search over bins -1 to B. The input is H when n = 0, else the residual.
2. Peak. If the strongest bin is below the threshold, go to step 7.
3. The new path n gets its delay and phase step. Its correlation with H and
   its Gram entries with paths 0 to n-1 are computed.
4. The solver runs four sweeps over paths 0 to n.
5. n = n + 1. If n equals ``MAX_PATHS``, go to step 7.
6. Reconstruction, then back to step 1.
7. Report.

5.2 Passes
----------

A pass streams the N subcarriers of one memory pair through every lane at
one subcarrier per cycle. In a search pass lane l takes bin
``b = L * p + l - 1`` of pass p, so a search takes ``ceil((B + 2) / L)``
passes. A lane whose bin lies beyond B still runs, and the peak unit discards
its result. In the correlation step
the n + 1 jobs (the correlation, then the Gram entries of paths 0 to n-1)
are dealt to the lanes in order, ``ceil((n + 1) / L)`` passes. In
reconstruction, path i is taken by lane ``i mod L`` as its slot
``floor(i / L)``, and every subcarrier takes ``ceil((n + 1) / L)`` cycles,
one for each slot. The lanes' sums are added in a registered adder before
the subtraction.

6. Units
========

6.1 Overview
------------

The top, ``melrose_pxe``, contains the two reset synchronizers and five
units, which are the input multiplier, the memory bank, the engine, the
report buffer and the APB block. The engine (``pxe_engine``) contains the
sequencer, ``LANES`` lanes, the peak unit, the solver and the path file, and
only connects them. Memories, clock gates and synchronizers are instantiated
through the wrappers of section 6.11. Every clock gate takes ``scan_en`` as
its test enable. The scan chains are stitched in the layout, so ``scan_out``
is driven low in the RTL.

The modules and their clock gates with ``LANES`` = 3 are listed below.

==================  ==========================================  ===========
Module              Content                                     Clock gates
==================  ==========================================  ===========
``pxe_input``       input multiplier and pair roles             4
``pxe_membank``     H and residual memories                     7
``pxe_seq``         sequencer, read stream and residual         2
``pxe_lane``        one lane, ``LANES`` instances               13 each
``pxe_peak``        bin powers, strongest bin, interpolation    4
``pxe_pathfile``    path file                                   52
``pxe_solver``      gain solver and reciprocal of N             6
``pxe_report``      report buffer and output register           0
``pxe_apb``         APB registers and both handshakes           4
==================  ==========================================  ===========

That is 118 clock gates. With ``LANES`` = 4 a lane has two slots and 10
clock gates, which gives 119. In the pipeline tables, edge 0 is the clock
edge that ends the cycle named in the sentence before the table, and a
register listed at edge k holds its new value from that edge on.

6.2 Input multiplier
--------------------

``pxe_input`` holds the SRS port register, the framing state, the roles of
the two H pairs and the write register of the loading pair. Beside each pair
it keeps a copy of the configuration with the symbol's tag (88 bits) and the
symbol's subcarrier count (11 bits). ECO 1 widens the copy from 88 to 92
bits, with the guard G in bits [91:88] (section 16.2). The reference is
split as ``r = 64 r_high + r_low``, so the first stage adds pairs of 16x6
products and the second makes one wide addition.

The pipeline below starts at the cycle of an accepted transfer.

====  ==================  =======================================================
Edge  Register            Content
====  ==================  =======================================================
0     port register       ``srs_data``, ``srs_tag``, ``srs_last``, subcarrier
                          index and loading pair
1     partial sums        four 23-bit sums of 16x6 products, the copy at
                          subcarrier 0 and the count at the last subcarrier
2     rounded product     wide addition and ``rnd(x, 11)``, 19 bits
3     write register      ``sat(x, 16)``, two subcarriers a word
4     address register    in the memory bank (section 6.3)
5     macro               H written
====  ==================  =======================================================

An even subcarrier waits in a hold register and is written with its odd
neighbour, or alone with zero in bits [63:32] when it is the symbol's last.
The framing state is an 11-bit subcarrier index and two discard flags. After
a reset, transfers are discarded up to and including the first ``srs_last``,
which counts one dropped symbol. The 1,025th transfer of a symbol is dropped
and counted, and the rest of that symbol is discarded without a second count.

The pair roles are kept in flags rather than a state machine. The loading
pair changes at the last accepted transfer of each symbol. A pair is occupied
from that transfer until ``est_done`` of its estimate. ``srs_ready`` is a
register set when a configuration has arrived and the next loading pair is
not occupied, and it is forced low by the reset. A pair is marked written
when its last word is in the write register, and written pairs are handed to
the sequencer in the order in which they were loaded. The hand-over pulse
``est_start`` therefore comes at edge 5 of the last transfer at the earliest,
or in the cycle after ``est_done`` when an estimate is running. The engine
takes the configuration, tag and count from the copy of ``est_pair`` for the
whole estimate.

Clock gates enable the copy of each pair, the hold register and the write
register.

6.3 Memory bank
---------------

``pxe_membank`` holds the six macros as three pairs, H0, residual and H1 in
floorplan order from west to east. Each pair has an address register (two
chip enables, a write enable and an 8-bit address) and a write data register
beside its macros, and a channel register at its pin channel. One lane
register beside the lanes takes the channel register of the pair that was
read. The input writes H, the sequencer writes the residual, and the
sequencer reads either the H pair of ``est_pair`` or the residual pair. A
write takes its pair's address register ahead of a read. A read and a write
do not meet in one pair in one cycle, and the RTL asserts this. Only the
addressed macro of a pair is enabled, and both chip enables of an idle pair
stay low.

The read pipeline below starts at the cycle in which ``mem_rd_en`` is high.

====  ==================  =======================================================
Edge  Register            Content
====  ==================  =======================================================
0     address register    chip enables and address, pair and half tags
1     macro               read data at the pins
2     channel register    64 bits of the macro that was read
3     lane register       64 bits and ``mem_rd_valid``
====  ==================  =======================================================

The data is valid in the fourth cycle after the request. A write is
registered at edge 0 and written into the macro at edge 1. The unit has no
state machine. Clock gates enable the write data register and the channel
register of each pair, and the lane register.

6.4 Sequencer
-------------

``pxe_seq`` holds the estimate state machine and the iteration counters
(paths found, job base, Gram word base, slot base and slot count). At the
hand-over it registers the sizes of the estimate, which are the bin stride
``16 LANES u``, the step ``16 u``, N - 1, the word count ceil(N / 2) and the
first bin of the last search pass. It also holds the read stream counters,
the broadcast register beside the lanes, the residual adder and write
register, the earliest delay and path, the sequence number and the report
word register.

The states are listed below. K is ceil(N / 2), P is the number of paths that
the solver or the reconstruction works on, and S is ceil(P / ``LANES``).

=====================  =====================  =============================================
State                  Cycles                 Action
=====================  =====================  =============================================
``IDLE``                                      waits for ``est_start``, which also starts
                                              the search origin and the reciprocal
``LAUNCH``             1
``WAIT_ORIGIN``        18                     waits for the origin ``(W - 16) u``
``SEARCH_SETUP``       ``LANES`` + 1          loads origin + 16 u l as the phase step of
                                              lane l
``SEARCH_RUN``         passes x max(2K, 16),  runs the search passes and waits for the
                       plus 40 + 2 ``LANES``  peak unit
                       at most
``CORRELATE_SETUP``    3                      loads the jobs and reads their phase steps
``CORRELATE_RUN``      N + 11                 one pass of up to ``LANES`` jobs, then setup
                                              again while jobs remain
``SOLVE``              61 P + 3               waits for the solver
``RECONSTRUCT_SETUP``  2S + 2                 reads the phase step and gain of each slot
``RECONSTRUCT_RUN``    S N + 8                one reconstruction pass
``REPORT_FETCH``       4                      reads one path's delay and gain through the
                                              solver, 1 cycle for an empty report
``REPORT_HOLD``        1 or more              waits until the report buffer takes the word
``FINISH``             1                      ``est_done``, sequence number incremented
=====================  =====================  =============================================

A pass reads one memory word every two cycles and lasts 2K cycles, and a
reconstruction pass reads one every 2S cycles and lasts 2SK. A search pass
lasts at least 16 cycles, so that the peak unit has taken the lane results of
one pass before the next pass replaces them. The search passes follow each
other with no gap up to the pass that holds the upper guard bin, and each
lane adds the bin stride to its phase step at the last subcarrier of a pass. The first search of an estimate
reads the H pair of ``est_pair``, and the later searches read the residual
pair. Correlation and reconstruction read H.

The broadcast register takes the low subcarrier of a word at edge 4 of its
read request and the high one at edge 5, so the lanes take subcarrier 0 in
the fifth cycle after the first read of a search or correlation pass. A
reconstruction needs no sample. Its lanes start one cycle after the first
read, and the H word, kept whole in the broadcast and high-half registers,
arrives as the sums complete.

The residual pipeline below starts at the cycle in which the last slot of a
subcarrier is in lane stage 0.

====  ==================  =======================================================
Edge  Register            Content
====  ==================  =======================================================
2     lane accumulators   sum over the slots of each lane
3     total register      sum of the ``LANES`` accumulators, 28 bits
4     write register      ``sat(H - rnd(S, 5), 16)``, two subcarriers a word,
                          and ``mem_wr_en``
5     address register    in the memory bank
6     macro               residual written
====  ==================  =======================================================

The subtraction and its rounding are one addition, because
``H - floor((S + 16) / 32) = floor((32 H + ~S + 16) / 32)``.

For a report word, counted from the first cycle of ``REPORT_FETCH``, the
solver's address registers take the path at edge 1, its operand registers
hold the delay and gain at edge 2, and the report word register loads them
at edge 3. The earliest path is updated as each path is found, and a later
path replaces it only with a smaller delay. Clock gates enable the broadcast
register and the high-half register.

6.5 Lanes
---------

Each ``pxe_lane`` holds its job flags (active, Gram job, result write) and
its path file word, a read address register and an operand register for its
path file port, its accumulators and its result register. For each of its
ceil(7 / ``LANES``) slots (three with ``LANES`` = 3) it holds a phase step
and a phase of 24 bits and a gain rounded to 16 bits. Slot 0 serves the
search and the correlation. Its phase step advances by the bin stride at the
end of each search pass, and it takes ``phi_m - phi_n`` for a Gram job. A
slot beyond the paths found reads zero, so it adds nothing to the sum.

In stage 0 the phase of the slot (zero at subcarrier 0) gives the index
``theta[23:14]`` and two table look-ups, and the phase register adds the
phase step. The pipeline below starts at the cycle in which a subcarrier is
in stage 0.

====  ==================  =======================================================
Edge  Register            Content
====  ==================  =======================================================
0     stage 1             cos, sin and -sin (12 bits) and X, which is the
                          sample, (16384, 0) for a Gram job, or the gain
1     stage 2             ``t_I`` and ``t_Q`` as sum and carry words above
                          bit 6, with one carry from the bits below and the
                          rounding constant of ``rnd(x, 6)``
2     accumulator         32-bit I and Q, started at 4096 for a correlation
                          and at zero for a reconstruction
3     result              ``rs(A, 13, 18)`` after the last subcarrier, and the
                          path file write enable
4     path file           result written
====  ==================  =======================================================

The accumulator starts at the rounding constant of ``rs(A, 13, 18)``, so the
result needs only a shift and a saturation. A reconstruction negates the
sine, so the same multiplier forms the conjugate product. A result is in the
result register in the fourth cycle after the pass's last subcarrier leaves
stage 0, which is when the sequencer signals the peak unit.

An operand read is registered as a predecoded address at edge 0 of its read
enable, captured by the operand register at edge 1 and loaded into the slot
at edge 2. The gain is rounded to 16 bits at the operand register's output.
In a search all lanes run, and the peak unit discards the results of bins
beyond the upper guard bin. In a correlation the lanes whose job number is
above n stay idle. A lane has no state machine. Clock gates enable the phase
step, phase and gain of each slot, the operand register, stages 1 and 2, the
accumulator and the result register.

``pxe_product_sum`` forms signed partial products in modified Baugh-Wooley
form, adds extra rows and one constant row, and reduces them with a Wallace
tree of full adders to a sum word and a carry word. It has no register, and
its user adds the two words in the next stage. It serves the lanes (two
16x12 terms, 38 bits), the peak unit's squarer (one 18x18 term, 36 bits) and
the solver (two 18x18 terms and two extra rows, 42 bits).
``pxe_sine_table`` is the 256-entry table of section 4.2 as a constant. Each
lane has two, one for the sine and one for the cosine, and the quadrant logic
chooses the index j or 255 - j and the sign.

6.6 Peak unit
-------------

``pxe_peak`` holds an issue counter, a squarer in three stages, the I power
and bin power registers, the running maximum (C, L, R, the previous bin's
power and the strongest bin), the state machine, a four-step divider and a
16-step shift-and-add multiplier. It also holds the search origin and the
new path's delay. When the sequencer signals a pass's results, the unit
issues the I and then the Q part of each lane's result, one a cycle, for
2 ``LANES`` cycles. It numbers the bins from 0 for the lower guard bin, and
drops the bins above B + 1.

The pipeline below starts at the cycle in which the I part of a bin is
issued.

====  ==================  =======================================================
Edge  Register            Content
====  ==================  =======================================================
0     operand             18-bit part, bin number and keep flag
1     square              sum and carry words
2     square              final addition
3     I power             ``c_I**2``
4     bin power           ``P_b``, with the Q square issued a cycle later
5     running maximum     C, L and the strongest bin when ``P_b`` is larger,
                          and R from the bin after a new maximum
====  ==================  =======================================================

The states are listed below.

============  ==========  ===========================================================
State         Cycles      Action
============  ==========  ===========================================================
``IDLE``                  waits for the start of an estimate or the upper guard bin
``DECIDE``    1           threshold test, num and den, ends with no path below the
                          threshold
``PREPARE``   1           ``16 |num| + den`` and ``16 den``, a den of zero or less
                          skips the divider
``DIVIDE``    0, 1 or 4   quotient bits 8, 4, 2 and 1, stopping at 8
``OFFSET``    1           ``d = W + 16 m + o``, clamped
``MULTIPLY``  16          ``(d u) mod 2**24``, or ``W u`` at the start of an estimate
``WRITE``     1           position word and done, or the origin ``(W - 16) u``
============  ==========  ===========================================================

At the start of an estimate the unit goes from ``IDLE`` to ``MULTIPLY`` to
compute the search origin. Clock gates enable the squarer and the previous,
right and centre power registers.

6.7 Path file
-------------

``pxe_pathfile`` holds the 52 words of section 7 in standard-cell flops
without reset. Each reader registers its read address as a one-hot word group
and a one-hot index, so the read path of the path file is an AND-OR tree with
no decoder. The reader's operand register captures the data at the next edge.
Each word has one writer by construction of the schedule, and the other write
ports are not connected to it.

The ports are listed below.

===================  ==========================================================
Port                 Words
===================  ==========================================================
lane read            phase steps (position bits [23:0]) and gains
lane write           correlations (lane 0), and the Gram entries of path m in
                     lane (m + 1) mod ``LANES``
solver read A        delays (position bits [39:24]), correlations and Gram
                     entries
solver read B        gains
solver write         gains
peak write           positions
===================  ==========================================================

A write loads the word at its write edge, and every read port sees it from
the next cycle. The RTL asserts that a lane writes only the words it owns and
that two lanes do not write one word in one cycle. The unit has no state
machine and one clock gate per word.

6.8 Solver
----------

``pxe_solver`` holds ``R_N`` (32 bits) and its restoring divider, the state
machine with its sweep, row, column and term counters, the read address
registers, operand registers A and B, a three-stage complex
multiply-accumulate, the saturated ``r_j``, an eight-step normaliser and the
gain write register. The divider takes 32 cycles from the start of an
estimate, long before the first solve. Row j reads ``c_j``, then ``G_jm``
and ``g_m`` for m = j + 1 to n and then 0 to j - 1, so the gain of the
previous row is read last. That read waits for the previous row's gain write.

The pipeline below starts at the cycle in which a term is issued.

=======  ==================  =====================================================
Edge     Register            Content
=======  ==================  =====================================================
0        address registers   predecoded addresses of read ports A and B
1        operands            ``c_j``, or ``G_jm`` (conjugate below the diagonal)
                             and ``g_m``
2        product             ``-G g`` as sum and carry words of 42 bits, or
                             ``c_j * 2**16`` for the first term of a row
3        addend              final addition
4        sum                 ``c_j * 2**16 - S_j`` accumulated, row done
5        residual            ``sat(r_j, 36)``
6 to 13  normaliser          ``r_j * R_N``, four bits of ``R_N`` a step from the
                             low end, with the rounding constant in the last step
14       gain register       ``rs(r_j * R_N, 37, 18)``
15       path file           gain written
=======  ==================  =====================================================

A row therefore takes 15 cycles, since its last read waits for the previous
row's write and its other reads are issued while it waits. Four sweeps over
P paths take 61 P + 3 cycles. The states are ``IDLE``, ``CLEAR``, which
writes gain zero for the new path, ``ISSUE``, and ``DRAIN``, which waits for
the last gain write and then signals done. For a report word the idle ports
read a path's delay (port A) and gain (port B). Clock gates enable the
divider, the operand registers, the product and addend registers, the sum,
the residual and the normaliser.

6.9 Report buffer
-----------------

``pxe_report`` holds the ``fakeregfile_128x64`` macro, 7-bit write and read
pointers, an 8-bit word count with its full flag, a flag for the read in
flight, two skid words and the output register at the east edge. The
sequencer's word is written while the buffer is not full (128 words).

The pipeline below starts at the cycle in which a word is written.

====  ==================  =======================================================
Edge  Register            Content
====  ==================  =======================================================
0     macro               word written
1     macro read          when fewer than three words are in flight or past
                          the buffer
2     output register     ``rpt_data`` and ``rpt_valid``, or a skid word
====  ==================  =======================================================

A read is issued only when a place past the buffer is free whatever
``rpt_ready`` does, so ``rpt_ready`` drives only the output register and the
skid words and does not reach the macro's pins. With ``rpt_ready`` high the
output moves one word a cycle. The unit has no state machine and no clock gate.

6.10 APB block and handshakes
-----------------------------

On the ``pclk`` side ``pxe_apb`` holds the five configuration registers
(84 bits), the access decode, a pending flag, a synchronizer of the ``clk``
reset, the configuration sender and the status receiver. An access has no
wait state, because ``apb_prdata`` and ``apb_pslverr`` are decoded from the
access phase's inputs and a write loads its register at the end of the
access phase. On the ``clk`` side the block holds the configuration receiver,
whose data register is the configuration that the input copies, the 16-bit
ESTIMATES and DROPPED counters and the status sender. ECO 1 adds
``EARLY_GUARD`` as a sixth configuration register, which widens the
configuration and its transfer from 84 to 88 bits (section 16.2).

The two transfers are listed below.

===============  =====  ======  ========  =========================================
Transfer         Width  From    To        Sent
===============  =====  ======  ========  =========================================
configuration    84     pclk    clk       after a write or ``presetn``, or while the
                                          status shows no configuration, but not
                                          while the ``clk`` side is in reset
status           35     clk     pclk      continuously, starting 32 cycles after a
                                          ``clk`` reset
===============  =====  ======  ========  =========================================

The sender (``pxe_handshake_send``) launches a transfer when it has data to
send, its request is low and its synchronized acknowledge is low. It then
loads its data register, which has no reset, and raises the request. It
lowers the request when the synchronized acknowledge is high. The receiver
(``pxe_handshake_receive``) synchronizes the request in two flops, captures
the data when the synchronized request is high and its acknowledge still low,
and drives the acknowledge from the synchronized request. Its valid flag
stays set from the first capture until reset. The acknowledge synchronizer
resets to 1 and the request synchronizer to 0. The receiver captures the data
at its third edge after the request rises. Each of the four phases takes up
to three edges of the clock that sees it, so a whole transfer takes about six
edges of each clock. No request opens in the cycle of a register write, so
each request carries every write before it. Clock gates enable the data
register of each sender and receiver.

6.11 Wrappers
-------------

The wrappers are listed below. The simulation models of the kit cells that
they contain are in ``rtl/sim``.

====================  ========================  ==========================================
Wrapper               Contains                  Use
====================  ========================  ==========================================
``pxe_sram_256x64``   ``fakeram_256x64``        single port, chip and write enable
``pxe_rf_128x64``     ``fakeregfile_128x64``    both clocks on ``clk``, every bit written
``pxe_clock_gate``    ``ICGx1_ASAP7_75t_L``     enable latched while the clock is low,
                                                test enable on ``SE``
``pxe_sync``          two flops                 synchronous reset to a parameter value
``pxe_reset_sync``    two flops                 asserted at once, released after two
                                                edges, bypassed to the pin in test mode
====================  ========================  ==========================================

7. Path file
============

The path file holds 52 words of standard-cell flops in one placement region
between the lanes and the solver.

===========  =====  ==========  ===============================================
Words        Count  Bits        Content
===========  =====  ==========  ===============================================
0 to 7       8      40          position of path i: delay [39:24], phase step [23:0]
8 to 15      8      36          gain of path i: I [35:18], Q [17:0]
16 to 23     8      36          correlation of path i: I [35:18], Q [17:0]
24 to 51     28     36          Gram entry G_mn, m < n, at 24 + n(n-1)/2 + m
===========  =====  ==========  ===============================================

That is 320 + 288 + 288 + 1,008 = 1,904 bits. Each lane has one read and one
write port, the solver two reads and one write, and the peak unit one write.
The report assembly reads through the solver's read ports. Each word has
exactly one writer by schedule (the peak unit writes positions, the solver
gains, lane 0 the correlations and lane ``(m + 1) mod LANES`` the Gram entries
of path m), so the path file has no write multiplexer, and each read port
reaches only the words that its reader uses. A reader registers its read
address already decoded (one-hot by word group and index), the path file
selects the word by an AND-OR tree, and the reader's operand register
captures it at the next edge. A write is
visible to every read port from the cycle after its write edge. Two writes to
one word in one cycle never occur by construction of the schedule, and the
RTL asserts this. Each word has its own clock gate.

8. Memories
===========

Subcarrier k of a pair lies in macro ``k[9]`` of the pair, at address
``k[8:1]``, in bits ``[31:0]`` when ``k[0]`` is 0 and ``[63:32]`` when it
is 1. A subcarrier occupies ``{Q[15:0], I[15:0]}``.

========  =========  ============================================
Pair      Macros     Role
========  =========  ============================================
H0        2          response, loading or under estimation
Residual  2          residual of the running estimate
H1        2          response, loading or under estimation
========  =========  ============================================

Each macro does one access a cycle. A stream of one subcarrier a cycle needs
one word access every two cycles. A read address is registered beside the
macros, the read data is registered next to the pair's pin channel, and
again beside the lanes. The SRAM read (218 ps at the pin) uses a
typical-only view, so its timing figures are estimates.

The report buffer is the two-port ``fakeregfile_128x64``, with both clocks on
``clk``. A read and a write in the same cycle go to different words, because
the FIFO never reads a word that it writes in that cycle.

9. Clocks, resets and crossings
===============================

9.1 Clocks
----------

==========  ============  ==============  ================================
Clock       Mode func     Mode shift      Drives
==========  ============  ==============  ================================
``clk``     941 ps        10 ns           everything but the APB block
``pclk``    8 ns, async   10 ns           APB registers and their half of
                                          the handshakes
==========  ============  ==============  ================================

9.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every control flop takes a synchronous
reset from its domain's synchronizer output, because ASAP7 has no scan flop
with an asynchronous reset. Datapath registers, the path file words, the
per-pair configuration copies and the handshake data registers have no
reset, because the control flops decide when their contents are used. In test mode the synchronizer outputs are bypassed to
the reset ports. ``srs_ready``, ``rpt_valid`` and ``apb_pready`` are forced
low from the asynchronously asserted synchronizer output of their domain, so
no port accepts a transfer while the logic behind it is in reset.

A reset of one domain alone leaves the other domain running:

* ``rst_n`` alone: the estimate, both H pairs, the report buffer and the
  output register are emptied. An unfinished report is lost, and the next
  report starts with path number 1 or 0 (interface, section 5). After
  release the ``clk`` side asks for the whole configuration and holds
  ``srs_ready`` low until it has arrived. The input then discards transfers
  up to and including the first ``srs_last`` and counts one dropped symbol,
  because the front end may be in mid-symbol.
* ``presetn`` alone: the APB registers return to their reset values, and
  once released the ``pclk`` side sends that configuration once. The running
  estimate and a loaded symbol keep the configuration that they copied
  (section 9.4).

9.3 Crossings
-------------

Configuration moves from ``pclk`` to ``clk``, and status back, each by a
four-phase request and acknowledge handshake with a two-flop synchronizer on
each of the two control signals. The data registers of a sender have no
reset, and are held stable while its request is high, so the receiver
captures them once its synchronized request is high. Each sender leaves
reset waiting for a low synchronized acknowledge before it raises a request,
and the acknowledge synchronizer flops reset to 1, so a stale acknowledge
cannot complete a new request. After a ``clk`` reset the status sender also
keeps its request low for 32 ``clk`` cycles (30 ns, more than three ``pclk``
periods), because a request that the receiver was still synchronizing when
the reset came must be seen low, or captured with its old data, before new
data is loaded. A ``rst_n`` pulse shorter than one ``pclk`` period therefore
loses no transfer and makes no false one.

The ``clk`` side sends status continuously: each acknowledged transfer is
followed by the next. The status word carries a flag that is low from a
``clk`` reset until a configuration has been received. When the ``pclk``
side sees that flag low, or after a register write or its own reset, it
sends the configuration once its previous request is complete. A write made
while the ``clk`` side is in reset completes on the ``pclk`` side and opens
no request, because the ``pclk`` side holds requests while a synchronized
copy of the ``clk`` reset is asserted. The configuration then goes over when
the ``clk`` side asks for it.

The delays that the interface gives follow from these rules, with
``test_mode`` low, a phase taking at most three edges of the clock that sees
it (section 6.10) and a synchronizer releasing at its second edge. They are
listed below; a synchronizer flop that resolves late adds one edge to its
phase.

==================================  ===========================  ================================================
Delay                               Bound                        Made of
==================================  ===========================  ================================================
Age of a snapshot, both clocks      9 ``pclk`` + 6 ``clk``       its capture, then the four phases of the next
running                                                          transfer and that transfer's capture
``srs_ready`` after power-up        5 ``pclk`` + 4 ``clk``       with ``presetn`` released last: synchronizer,
                                                                 acknowledge synchronizer, request, capture,
                                                                 ``srs_ready`` register; with ``rst_n`` last,
                                                                 3 ``pclk`` + 6 ``clk``
``srs_ready`` after ``rst_n``       39 ``clk`` + 4 ``pclk``      synchronizer, 32-cycle hold-off, a status
alone                                                            transfer that shows no configuration, then the
                                                                 configuration's request and capture; after a
                                                                 pulse too short for the acknowledge to fall,
                                                                 up to 7 ``pclk`` + 8 ``clk`` from its assertion
Snapshot older than a ``presetn``   11 ``pclk`` + 6 ``clk``      the request held open through the reset, captured
                                                                 at the fifth edge, then one whole transfer
Snapshot older than a ``rst_n``     35 ``clk`` + 3 ``pclk``      synchronizer, hold-off and capture; after a short
                                                                 pulse up to 6 ``pclk`` + 4 ``clk`` from its
                                                                 assertion
==================================  ===========================  ================================================

The interface (sections 2 and 4) gives one bound from the release that
covers the rows of each kind. A clock that stops holds a phase until it
runs again. The hold-off alone counts on ``pclk`` running, so the
integration notes (section 3) count the release of ``rst_n`` until the
hold-off ends.

9.4 Configuration of an estimate
--------------------------------

The ``clk`` side keeps the last configuration received. At the first
accepted transfer of a symbol, the input copies that configuration, as held
in the cycle after that transfer, with the symbol's tag, beside the pair
that loads it. The estimate of that symbol
uses only the copy. A register write or a ``presetn`` during an estimate, or
while a loaded symbol waits, therefore changes only symbols whose first
transfer comes after the new configuration has arrived.

10. Floorplan
=============

The outline follows from the cell area at synthesis and the 54% starting
utilization of standard cells and macros over the core, at a width to
height of 1.1. With four lanes the synthesized cells take 6,075 um2 and the
seven macros 4,494 um2, so the core is 10,569 / 0.54 = 19,572 um2, which
on the row and site grid gives a core of 146.934 um by 133.380 um. A margin
of 1.08 um (four rows) on every side gives the die of 149.094 um by
135.540 um, at a width to height of 1.100.

The floorplan follows the data flow from the SRS pins in the west to the
report pins in the east. The six SRAMs stand in a north band, pairs H0,
residual and H1 from west to east, so that the residual pair's pin channel
lies over the lanes. In each pair the west macro is mirrored, so that both
pin edges face a shared channel of 10 um, and every macro has a 1 um
keep-out and a 2.5 um partial blockage along its pin edge for hold buffers.
The report buffer stands against the east edge in the south half, with its
pins facing west. Each unit has an exclusive placement region sized from
its synthesized area, listed below at the four-lane synthesis.

Flat synthesis names part of the path file's read mux after the solver,
which reads through it. Those cells (752 cells, 108 um2) are placed in the
path file region with the registers they read, so that only the two
36-bit read words cross to the solver. Placed in the solver's region they
drew every entry bit across the column edge, and global routing overflowed
there.

==========  ===========  ===========  ========  ==========================================
Region      Cells um2    Free um2     Density   Place
==========  ===========  ===========  ========  ==========================================
input       415.8        807.6        51.5%     west column, at the height of the SRS pins
lanes       2,424.2      4,699.1      51.6%     centre, under the residual pair's channel
peak        547.4        1,058.7      51.7%     slot between the lanes and the path file
pathfile    688.0        1,330.7      51.7%     one region between the lanes and the solver
solver      964.7        1,840.1      52.4%     east, L-shaped round the report buffer
report      116.2        378.8        30.7%     southeast, beside the report buffer
apb         145.0        281.2        51.6%     south band, east end
seq         377.1        884.4        42.6%     south band
membank     201.1        1,491.9      13.5%     strip under the SRAM band and the channels
==========  ===========  ===========  ========  ==========================================

Every region stays under the 65% local density of the plan. Repair,
tree and hold cells raise the routed utilization to 60%.

The placement below shows each unit's region and cells, the macros, the
pin groups and the clock trunk, next to the routed layout.

.. figure:: placement.png

   Placement, with regions by unit (``make doc/placement.png``)

.. figure:: layout.png

   Routed layout (``make doc/layout.png``)

11. Power grid
==============

11.1 Release 1.0
----------------

The rails are on M1 and M2. Straps run on M5 (vertical, 0.12 um wide at a
5.4 um pitch), M6 (horizontal, 0.288 um at 5.4 um) and M7 (vertical,
0.544 um at 8.64 um), and the M7 straps are the block's supply pins. Over
the SRAMs a finer M5 grid (2.7 um pitch) crosses the macros' M4 supply pins.
The M6 to M7 via arrays use a cut pitch of 0.34 um by 0.08 um, because the
default arrays break the 45 nm V6 spacing.

The pitch is set by the densest region in current. At placement the solver
drew 28.4 mW over 2,054 um2 and the lanes 53.1 mW over 4,699 um2, so the
worst current density is 1.97e-5 A/um2 at 0.7 V. These two figures are
estimates of the grid's derivation, and no run record keeps them. With the
kit's resistances that gives the drops below, from the M7 pins to the M1
rails.

=========================  ==========
Part                       Drop mV
=========================  ==========
M1 and M2 rails            0.5
V2 to V4 stack             1.3
M5 straps                  1.5
V5                         2.3
M6 straps                  1.3
V6                         0.9
Total                      7.8
=========================  ==========

That is 1.1% of 0.7 V against the 2% limit. The solver's region later
shrank to 1,840 um2, when the read mux that synthesis had named after it
moved to the path file. Taken with the same 28.4 mW, the solver's density
then gives 8.7 mV (1.24%), still within the limit. The macros' power is
assumed at 4 mW for each 256x64 SRAM and 2 mW for the report buffer, and
at that power each SRAM drops less than 0.5 mV through the straps above
it.

The sign-off adds the assumed power to each macro's own power from its
Liberty view, and its drop analysis takes the sum. The whole sign-off of
run r06 measured 7.65 mV (1.09%) on the workload, with each 256x64 SRAM
at 6.99 mW (2.99 mW from its own view and the assumed 4 mW) and the report
buffer at 7.85 mW (5.85 mW and 2 mW), 49.80 mW for the macros in all, as
run r34 split run r06's power on the same layout. The measured drop is
therefore pessimistic against the assumed macro power alone. The two
levels' drops add, so the SoC grid may use the remaining 0.91%.

11.2 The 1.2 GHz grade
----------------------

The grade keeps release 1.0's outline and M7 straps, and its drop must
stay within the same 1.09%, because the SoC grid keeps the other 0.91%.
Its current rises with the clock by 941/833, or 1.13 times. Release 1.0's
measured drop is not set by the solver's region, as the derivation of
section 11.1 assumed, but by the report buffer: run r06 dropped 7.65 mV
there and at most 4.82 mV anywhere else. The buffer is 8.36 um wide,
narrower than the 8.64 um pitch of each net's M7 straps, so exactly one
M7 strap of each net crosses it, and its whole current (12.6 mA for the
8.85 mW that the grade's sign-off takes for it on the workload, 6.59 mW
from its own view and the assumed 2.26 mW, run r35) reaches that
strap through the V5 and V6 arrays at the six core M6 straps over it.
Scaled by 1.13, the core reaches about 5.45 mV (0.78%), and the report
buffer 8.6 mV (1.23%).

The grid was therefore derived again at the report buffer alone. On the
grade's first routed layout (run r11), with its workload power of
73.3 mW, the sign-off's drop analysis gave the figures below for three
grids. The third is the grade's.

=======================================  ==========  ==========  ==================
Grid                                     VDD         VSS         Worst place
=======================================  ==========  ==========  ==================
Release 1.0's                            7.83 mV     8.63 mV     report buffer
Core M5 at 3.24 um, macro M5 at 2.16 um  7.15 mV     8.03 mV     report buffer
Release 1.0's core, report buffer M5 at  4.55 mV     4.49 mV     clock buffers at
1.08 um and M6 at 2.7 um                                         the south band
=======================================  ==========  ==========  ==================

Closer core M5 straps lowered the drop away from the buffer but hardly at
it, and their via stacks took 2.5% of the M3 and M4 tracks. Over the
report buffer a grid of its own replaces the core's M5 and M6 straps, with
M5 straps at 1.08 um and M6 straps at 2.7 um, half the core's M6 pitch.
Each M6 strap joins the M7 strap above through a V6 array of the same
0.34 um by 0.08 um cut pitch. The current then reaches M7 through 13 M6
straps of each net instead of 6, and the report buffer drops 4.15 mV on
VSS and 3.57 mV on VDD. The core keeps release 1.0's M5 and M6 pitches of
5.4 um, and the SRAMs their 2.7 um M5 straps.

The whole sign-off of the grade (run r15, 73.18 mW on the workload) took
each 256x64 SRAM at 7.88 mW and the report buffer at 8.85 mW, their own
views' 3.36 mW and 6.59 mW plus the assumed 4.52 mW and 2.26 mW (run
r35's split on the same layout). It measured 5.26 mV (0.75%) on VDD, at a
clock buffer of the lanes' southeast corner, and 4.64 mV (0.66%) on VSS,
against the grade's limit of 1.09%. The report buffer drops 3.57 mV and
4.15 mV there. As in release 1.0, the drop is pessimistic against the
assumed macro power alone. The SoC grid keeps its 0.91%.

12. Clock and port budgets
==========================

``clk`` enters at the southwest corner and runs on a trunk of three
buffers, 122 um long on M6 and M7 with a non-default rule (0.16 um wide,
0.072 um spacing, since those layers take only the widths of their width
table), to a tap at the centroid of the lanes and the path file. The tree
below the tap is built with a skew bound of 50 ps. Every macro clock pin is
a sink on a leaf buffer of its own, measured against the registers that
exchange data with it and corrected to within about 15 ps of them, and
clock gate branches are moved toward the mean. The budget is 350 ps of
insertion delay and 80 ps of skew at SS, from the ``clk`` pin to every
register and macro clock pin. Run r06 measured 310.8 ps and 58.4 ps.

The port budgets leave the time below inside the block, counted from the
mean clock arrival at the registers, after the 28 ps setup uncertainty.

==================  ============  =============  =====================================
Interface           Outside       Inside         Path inside the block
==================  ============  =============  =====================================
SRS input           375 ps        538 ps         pin to the port register
Reports             470 ps        443 ps         output register to pin
APB                 3.6 ns each   772 ps         address to read data, combinational
Scan, mode shift    4.5 ns each   972 ps         APB read path at 100 MHz
Scan, mode capture  4.5 ns each   972 ps         APB read path at 100 MHz
==================  ============  =============  =====================================

In capture mode (``test_mode`` 1, ``scan_en`` 0) the tester runs both clocks
at 100 MHz and pulses one of them in each capture cycle, so no pattern
captures a path from one clock to the other. Every port keeps the tester
budget of shift mode. ``rst_n`` and ``presetn`` reach the synchronous resets
through the test-mode bypass, so the tester drives them as inputs of
``clk`` and ``pclk``, with the same budget, and their removal at the reset
synchronizers' flops is timed too.

The SRAM inputs need about 50 ps of hold at every corner. The hold margin
at those inputs comes from the measured latency of each macro pin against
its registers, and run r06 left 12.3 ps of hold slack at the fast corner.

The requirements name three timing risks: the path file's one-cycle read
to the lanes and the solver, the 218 ps SRAM read across the block to the
lanes, and the clock entering at the corner farthest from the lanes and the
path file. Their worst paths in run r06 are listed below, setup at SS and
hold at FF in mode func (``make risk_paths``). The SRAM read reaches the
lanes through four register stages, and each stage is listed.

===========================================  ==========  ==========
Path                                         Setup ps    Hold ps
===========================================  ==========  ==========
Path file read to a lane operand register    +306.4      +20.9
Path file read to a solver operand register  +237.4      +20.6
SRAM to the channel register                 +532.8      +169.1
Channel register to the read data register   +621.0      +26.9
Read data register to the sequencer          +670.6      +21.3
Sequencer sample to a lane                   +531.3      +51.9
===========================================  ==========  ==========

The clock reaches the path file's registers between 226.4 and 265.7 ps
after the ``clk`` pin at SS, and the lanes' between 230.7 and 274.6 ps.
Their means differ by 0.3 ps. No timing exception starts, passes or ends
in the path file.

13. Cycle budget
================

The budget below is for 816 subcarriers, 128 bins and eight paths, at 16
cycles of overhead a pass (832 cycles a pass). The solver, peak and report
line is the RTL's figure (the solver alone takes 2,220 cycles over eight
paths), and the plan's first estimate for it was 2,110.

=====================================================  ==================  ==================
Step                                                   ``LANES`` = 3       ``LANES`` = 4
=====================================================  ==================  ==================
Search, 8 iterations of ceil(130 / L) passes           352 passes,         264 passes,
                                                       292,864             219,648
Correlation and Gram entries, n + 1 jobs in step n     15 passes, 12,480   12 passes, 9,984
Reconstruction, paths 1 to 7, ceil(n / L) cycles each  7 passes, 9,904     7 passes, 8,272
Solver, peak and report                                about 2,600         about 2,600
Total                                                  about 317,850       about 240,500
=====================================================  ==================  ==================

That leaves 3.7% against the 330,000-cycle goal with three lanes and 27%
with four. The RTL runs search passes back to back, without the 16 cycles
of overhead, and its own count from hand-over to the last report word is
312,212 cycles with three lanes and 236,302 with four. The figure
``estimate_cycles`` counts from the cycle in which a pair is handed to the
sequencer to the cycle in which the estimate's last report word is accepted
with ``rpt_ready`` held high. A 5 ms period is 5,312,500 cycles, so fourteen
ports allow at most 379,464 cycles between the ends of successive estimates.
With two lanes the search alone would take 65 passes an iteration, 432,640
cycles, so ``LANES`` = 2 cannot serve fourteen ports.

The three-lane derivative of section 18 measures the three-lane count. Its
bench prints 312,224 cycles for the throughput case (run r46), and release
1.0's prints 236,314 cycles with four lanes (run r06), in both cases 12
cycles above the RTL's own count. That leaves 5.4% against the goal with
three lanes, and the derivative's successive estimates end within the
379,464 cycles. A 5 ms period then serves 17 ports of the throughput case
with three lanes (5,312,500 / 312,224 = 17.0) and 22 with four (22.5).

14. RTL freeze
==============

The RTL is frozen at commit ``9e52bfe``. The first whole sign-off run on
the routed block (run r04) found no fault in it: the bench, gate-level
simulation from random starts, equivalence with the RTL, coverage (98.8% of
lines and 98.6% of branches) and the mutant check (27 of 30 and 19 of 20)
pass. A later change to the RTL needs a reason from a report, a review or a
failing test, written in its commit.

15. Speed grade at 1.2 GHz
==========================

15.1 Configuration
------------------

The grade ``melrose_pxe_1200mhz`` is the same top module with ``LANES`` =
4, built from release 1.0's RTL and closed at 833 ps (1.2 GHz) at SS. Its
function, registers, cycle counts and testbench are release 1.0's. It is
built with ``make GRADE=1200mhz`` into ``build/melrose_pxe_1200mhz``, from
the settings of ``flow/grade_1200mhz.mk``, and signed off with
``signoff/melrose_pxe_1200mhz.toml``. Release 1.0 stays the default build
and keeps its layout. The grade's design description
(``designs/melrose_pxe_1200mhz.json``) repeats the file and bench lists of
``design.json`` with the 833 ps clock, so a file added to one must be
added to the other.

Every target other than the period is release 1.0's: uncertainty, 5% OCV,
the port budgets in absolute time, ``pclk`` at 8 ns, shift and capture at
10 ns, insertion delay and skew, the SLVT share, the routing layers and
the throughput goal in cycles. The grade's differences from release 1.0
are listed below, each set by the flow step that the reason names.

================================  ======================  ============================  ====================
Item                              Release 1.0             Grade                         Reason
================================  ======================  ============================  ====================
``clk`` period in mode func       941 ps                  833 ps                        the grade's limits
Period that synthesis aims at     941 ps                  833 ps                        section 15.3
Die, pins and M7 straps           from the cell area      release 1.0's abstract        section 15.2
Grid over the report buffer       macro M5 at 2.7 um,     M5 at 1.08 um, M6 at 2.7 um   section 11.2
                                  core M6 at 5.4 um
Static drop limit                 2%                      1.09%                         section 11.2
Assumed macro power               4 mW and 2 mW           4.52 mW and 2.26 mW           scaled by 941/833
Global placement                  timing-driven           timing- and routability-      section 15.3
                                                          driven
Tree during global-route repairs  free                    held                          section 15.3
================================  ======================  ============================  ====================

15.2 Drop-in
------------

The grade takes the SoC slot of release 1.0. Its floorplan reads the die
size and every signal pin's layer and place from release 1.0's committed
abstract (``handoff/melrose_pxe.lef``), and its grid keeps the M7 straps
of release 1.0 and the core's M5 and M6 pitches. The regions are sized from
the grade's own synthesized cells as in section 10. An own check
(``make GRADE=1200mhz check_dropin``) compares the grade's built abstract
with release 1.0's: the same macro name and size, every signal pin with the
same direction, layer and rectangles, and every M7 strap of ``VDD`` and
``VSS``. It fails on a pin moved by two tracks, which the grade's
configuration plants as a fault. The grade's built abstract is byte for
byte release 1.0's.

In the fixed outline the 54% starting utilization, within the one-point
tolerance of the placement check, leaves the cells about 3.5% (210 um2) of
growth over release 1.0's 6,075 um2. Synthesized at 833 ps the cells take
6,104 um2, 29 um2 more, and the starting utilization is 54.1%.

The routed layout of the grade is shown below. Its macros and pins stand
as in release 1.0's.

.. figure:: layout_1200mhz.png

   Routed layout of the grade (``make GRADE=1200mhz doc/layout_1200mhz.png``)

15.3 Timing closure
-------------------

Release 1.0's layout timed at 833 ps (run r08) failed 318 setup endpoints
in the flow's timer, worst -51.8 ps on the solver's sum after the
conjugate multiply. The failing endpoints lay in the solver (84, and 10
from the input multiplier), the lanes (103, and 61 from the sequencer),
the input multiplier (35), the peak unit (22) and the sequencer (3). The
plan's fixes were
tried in its order and judged at placement, or after the tree where the
fix concerns the tree:

1. Threshold swaps and sizing on release 1.0's netlist met 833 ps at
   placement with +32.4 ps, at 17.1% SLVT (run r09).
2. Synthesis at 833 ps met it with +36.5 ps, at 13.6% SLVT and 596 fewer
   cells (run r10), so the grade synthesizes at its own period.
3. Moving clock gate branches by the slack of the paths they launch and
   capture (run r12) widened the register spread from 58 to 70 ps and cost
   the solver's sums 14 ps after the tree, so the balanced tree stays.
4. No endpoint failed after the first three steps, so no faster adder
   structure was added.

Two layout faults of the faster grade were fixed at their cause. The
repairs on the global routes moved two buffers of an SRAM channel's
clock tree 40 um out of the gap between the SRAM band and the regions,
which gave 93 ps of skew (run r11), so global routing holds the tree out
of its repairs, as the ECO stage does. The grade's repair cells crowded the
lanes' southeast corner above the sequencer's band, where global routing
overflowed by a track in seven of eight runs, and wider channels or a
taller band only moved the spot (runs r13 and r14), so placement is
routability-driven as well.

The whole sign-off of the grade (run r15) met setup with +27.1 ps at SS
and hold with +6.4 ps at FF in every mode. The known-risk paths of section
12 are listed below at 833 ps, setup at SS and hold at FF in mode func
(``make GRADE=1200mhz risk_paths``).

===========================================  ==========  ==========
Path                                         Setup ps    Hold ps
===========================================  ==========  ==========
Path file read to a lane operand register    +173.6      +28.8
Path file read to a solver operand register  +194.8      +33.5
SRAM to the channel register                 +392.5      +179.7
Channel register to the read data register   +512.0      +15.6
Read data register to the sequencer          +467.1      +38.8
Sequencer sample to a lane                   +456.7      +53.4
===========================================  ==========  ==========

The path file reads keep more than 170 ps at 833 ps. The grade's SDC has
no timing exception that release 1.0's lacks, and the risk-path report
found none that starts, passes or ends in the path file.

15.4 Power and leakage
----------------------

The grade's power on the workload run of the testbench, at the typical
corner, is compared below with release 1.0's, split as the sign-off splits
it. The power figures come from runs r35 and r34, which ran the power
check alone on the layouts of runs r15 and r06 and gave their power to the
last digit, and the SLVT share and cell counts from runs r15 and r06. The
sign-off adds the assumed macro power (section 15.1) to each macro's power
from its own Liberty view. The own views are typical-only and the assumed
power is not characterized, so every figure that contains them is an
estimate. Parts are rounded one by one, so a sum can differ by 0.01 mW.

=====================================  ====================  ====================
Figure                                 Release 1.0, run r34  Grade, run r35
=====================================  ====================  ====================
Clock tree                             3.55 mW               3.84 mW
Sequential cells                       5.03 mW               5.66 mW
Combinational cells                    6.38 mW               7.53 mW
Standard cells                         14.96 mW              17.03 mW
Each 256x64 SRAM, own view             2.99 to 3.00 mW       3.36 to 3.38 mW
Report buffer, own view                5.85 mW               6.59 mW
Macros, own views                      23.80 mW              26.77 mW
Macros, assumed                        26.00 mW              29.38 mW
Power on the workload                  64.75 mW              73.18 mW
Power at the assumed macro power       40.96 mW              46.41 mW
Leakage                                1.04 mW               1.05 mW
SLVT share of the routed cells         8.6%                  11.1%
Routed cells                           48,424                49,270
=====================================  ====================  ====================

The power rises by 13%, as the clock does, and the macros take 56.15 mW
of the grade's 73.18 mW against 49.80 mW of release 1.0's 64.75 mW. The
sign-off's drop analysis takes the same sum for each macro, so the drops
of section 11 are pessimistic against the assumed macro power alone. The
row at the assumed macro power is an estimate, derived by adding 4 mW for
each SRAM and 2 mW for the report buffer (4.52 mW and 2.26 mW in the
grade) to the standard cells of the same run and leaving the macros' own
views out. Of each leakage figure, 0.90 mW lies in the macros' own views.
The leakage rises by 1%, all of it in the standard cells, because the
grade's SLVT share is only 2.5 points above release 1.0's, far inside the
35% that the SoC's leakage budget allows.


16. Functional ECO 1: earliest-path guard
=========================================

16.1 Function
-------------

Release 1.2 adds an earliest-path guard to release 1.0, as a functional ECO
on release 1.0's routed layout. Its configuration is ``melrose_pxe_eco1``,
the same top module with ``LANES`` = 4 at 941 ps. Positioning takes the
delay of the flagged earliest path as the arrival time, so a weak path found
ahead of the strong one (the residue of an earlier path, or noise just above
the threshold) can move the arrival by up to the width of the window. The
guard lets a path take the earliest flag only when its power lies within a
programmed ratio of the strongest path's power.

The guard G is held in bits [3:0] of the register ``EARLY_GUARD`` at 0x018,
which resets to 0 and accepts the values 0 to 15 (interface specification,
section 4). G goes to the ``clk`` side with the rest of the configuration,
and a symbol takes it into its copy at its first transfer like the other
fields (section 9.4), and an estimate uses that G throughout.

The earliest path is chosen among the paths that qualify. C_n denotes the C
of path n, which is the power of the strongest bin in the search that found
that path (section 4.5). Path 0 always qualifies. A path n of 1 or more
qualifies when G is 0, or when G is 1 to 15 and

``C_n >= floor(C_0 / 2**G)``

where both sides are compared as 36-bit unsigned values. The earliest path
is the qualifying path with the smallest delay, and the lowest index among
equal delays. Path 0 is found by the first search, on H, so it is the
strongest peak of H, and G counts steps of about 3 dB below it. Because path
0 always qualifies, a report with paths still flags one word. With G = 0
every path qualifies and the rule is that of section 4.9. A block left at
the reset value of G therefore reports as release 1.0 does, bit for bit.

The changes seen at the ports are listed below.

=================  ========================  ==================================
Item               Releases 1.0 and 1.1      Release 1.2
=================  ========================  ==================================
``ID`` at 0x000    0x50580001                0x50580002
Address 0x018      unmapped, ends in error   ``EARLY_GUARD``, RW, reset 0
Earliest flag      smallest delay            smallest delay among the paths
                                             that qualify under G
=================  ========================  ==================================

The 1.2 GHz grade keeps release 1.1's function in release 1.2. It is built
and signed off as section 15 describes, without the guard, and its ``ID``
reads 0x50580001.

16.2 RTL change
---------------

The change is made in the APB block, the input multiplier, the peak unit
and the sequencer. ``melrose_pxe`` and ``pxe_engine`` only connect G and C
between them.

``pxe_apb`` decodes 0x018 and holds G in a 4-bit register on ``pclk``,
reset by ``presetn``. A write loads G when the whole 32-bit written value is
at most 15. A larger value ends in error and leaves G unchanged, as for BINS
and PATHS. A read returns G in bits [3:0], and the ``ID`` constant is
0x50580002. The configuration sent to the ``clk`` side grows from 84 to 88
bits, with G in bits [87:84] above the path limit, so the data registers of
the configuration sender and receiver gain four bits each. The handshake is
otherwise that of section 6.10.

In ``pxe_input`` the copy beside each pair grows from 88 to 92 bits, with G
in bits [91:88] above the tag. The engine takes G from the copy of
``est_pair`` for the whole estimate, with the other fields.

``pxe_peak`` brings out its centre power register as the 36-bit output
``centre_power`` (``peak_power`` in the engine). In the cycle in which the
unit signals a found path, that register holds C of the strongest bin, and
it keeps it until the next search starts. The peak unit gains no register.

``pxe_seq`` stores the guard floor ``floor(C_0 / 2**G)`` in a 36-bit
register at path 0, in the cycle in which the peak unit signals a found path
while the path count is zero. The floor is C_0 shifted right by G. G holds
for the whole estimate, so the shift is made once, and no shifter lies in
front of the compare of a later path. In the cycle of each found path, the
compare of C with the floor is registered in two 18-bit halves, as three
flags (upper half greater, upper half equal, lower half greater or equal),
together with a guard-off flag that is set for path 0 or for G = 0. The path
from the peak unit's register to these flags therefore holds an 18-bit
compare, not a 36-bit one. In the next cycle the flags are joined, and the
path qualifies when the guard-off flag is set, when the upper half is
greater, or when the upper half is equal and the lower half is greater or
equal. A pending flag marks that cycle, and when the path qualifies, the
earliest delay and path are updated in it by release 1.0's test (path 0, or
a delay smaller than the earliest so far).

The earliest update therefore comes one cycle later than in release 1.0,
where it was made in the cycle of ``peak_done``. Nothing at the ports can
see that cycle. The update takes the delay that the peak unit holds until
the next search, and the path index, which moves only after the correlation
and the solve of the new path (section 6.4). The earliest delay and path are
read only by the report assembly after the last solve, and by the update of
the next path a whole search later. The state machine is unchanged, and the
cycle counts of section 13 stand. No path of the change needs a timing
exception, and none starts, passes or ends in the path file.

16.3 New registers
------------------

The registers that the patch adds are listed below by unit, 61 flops in
all, 53 on ``clk`` and 8 on ``pclk``.

==================  ==============================================  =====  ========
Unit                Register                                        Bits   Clock
==================  ==============================================  =====  ========
APB block           ``EARLY_GUARD``                                 4      ``pclk``
APB block           configuration sender's data, bits [87:84]       4      ``pclk``
APB block           configuration receiver's data, bits [87:84]     4      ``clk``
Input multiplier    copy beside each pair, bits [91:88]             8      ``clk``
Peak unit           none                                            0
Sequencer           guard floor                                     36     ``clk``
Sequencer           compare flags of the two halves                 3      ``clk``
Sequencer           guard-off flag                                  1      ``clk``
Sequencer           pending earliest update                         1      ``clk``
Total                                                               61
==================  ==============================================  =====  ========

Only the pending flag has a reset. The other new registers are loaded before
they are used, like the datapath registers of section 9.2. In the layout
each new register is a scan flop.

16.4 ECO method
---------------

Release 1.0 is the frozen design. Its RTL, testbench, constraints and flow
scripts are not changed, so that ``make`` still rebuilds release 1.0's
layout byte for byte. The ECO is built with ``make ECO=eco1`` into
``build/melrose_pxe_eco1``, from the settings of ``flow/eco_eco1.mk``, after
release 1.0 has been built in its own configuration. The steps are listed
below.

1. The patches in ``eco/`` (RTL, model, cases and testbench) are applied to
   a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` under
   ``build/melrose_pxe_eco1/src``. The ECO's design description,
   ``designs/melrose_pxe_eco1.json``, lists the patched copies.
2. The patched RTL is synthesized with release 1.0's settings and
   constraints.
3. Release 1.0's synthesized netlist and the new one are compared in one
   sweep of the equivalence checker, with the registers paired by name.
   Release 1.0's netlist first gets a stand-in for each register that only
   the new netlist has, so that all registers pair and each point that
   reads a new register is compared in full. The sweep lists the compare
   points that differ, whether a register, an output port (``apb_prdata``
   and ``apb_pslverr``, whose read mux holds ``ID``) or a clock gate enable.
   A point that the checker leaves undecided stops the build.
4. The fan-in cone of each changed point and of each new register, up to
   registers, macros and ports, is copied from the new netlist into release
   1.0's routed database, and each new cell and net takes the ECO's tag in
   its name. A net that a cone reads from a register or port of the layout
   joins that net. Where the new loads on such a net would add more than
   1.5 fF of input capacitance, they are fed by one BUFx2 placed beside the
   net's driver, in the driver's region, so that release 1.0's paths
   through the net keep their timing. Each changed point is then rewired to its new cone, at
   the register's data input, the clock gate's enable or the input of the
   output port's buffer. A new register is the scan twin of the flop that
   synthesis chose, and its clock must come from a clock port or a clock
   gate of release 1.0.
5. A cell whose outputs nothing reads after the rewiring is removed, and
   then each cell that fed only removed cells. Registers, macros, clock
   gates and the clock tree stay.
6. Each new cell is placed at the mean position of the placed cells it
   connects to, pulled into the region of the unit that owns it (section
   10), and legalized onto free sites while all cells of release 1.0 are
   locked. The unit comes from the cell's name, or from most of its
   neighbours where the name gives none.
7. Each new register is stitched into the nearest chain of its own clock,
   after the nearest flop of that chain. ``pclk`` registers join only the
   ``pclk`` chain, and no chain crosses a clock domain. The ``clk``
   registers fill the shortest ``clk`` chains first, so that the seven
   ``clk`` chains end within one flop of each other.
8. Each new register joins the leaf net of the nearest register on the same
   clock port or clock gate, and takes that register's clock arrival. The
   rest of the tree is unchanged.
9. The fill is removed, the nets whose pins changed lose their wires and are
   routed again incrementally, and the fill is renewed around the new cells.
10. Release 1.0's post-route repair and finishing stages run on the patched
    layout, followed by the GDS, the pictures, the timing reports and the
    hand-off views. Every cell of release 1.0 is marked dont-touch before
    the repair, so that the repair buffers around them and resizes or moves
    none of them.

The ECO keeps release 1.0's constraints and clock. It is signed off with
``signoff/melrose_pxe_eco1.toml``, which takes release 1.0's limits from a
locked copy. Its frozen table starts from release 1.0's routed layout and
keeps the ports, pins, pin order, outline, placement and clock tree. Its
exceptions are the cells that step 5 removes, listed by name, and the new
registers, each a new sink of the clock tree. The renewed fill keeps its
names and places outside the new cells' sites, so it needs no exception.
The ECO's goals allow at most
700 added cells, set before the first layout run from the patch plan with
room for hold and repair buffers, and no moved cell of release 1.0. The
equivalence check compares the ECO's final netlist with the patched RTL's
synthesized netlist, and the RTL check compares it with the patched RTL. The
drop-in check of section 15.2 holds the ECO's abstract to release 1.0's. The
cells added and removed, the chain lengths, the slack and the run numbers
are given in the run record of the ECO.

16.5 Layout and figures
-----------------------

The picture below shows the ECO's layout by unit, with the cells that the
ECO added in black. Most of them lie in the sequencer's band under the
peak unit, where the guard's compare and the earliest update are, and in
the APB block; a few lie in the input multiplier's region beside the
pairs' copies and in the peak unit.

.. figure:: placement_eco1.png

   Placement of ECO 1, with the added cells in black (``make ECO=eco1
   doc/placement_eco1.png``)

The main figures of the ECO's sign-off (run r20, commit ``5c2a838``) are
listed below beside release 1.0's (run r06). The power split comes from
runs r36 and r34, which ran the power check alone on the same layouts and
gave their runs' power to the last digit. The integration notes give
every part in section 7.

=================================  ==================  ==================
Figure                             Release 1.0         ECO 1
=================================  ==================  ==================
Setup, func, SS                    +64.0 ps            +64.0 ps
Hold, every mode, FF               +6.0 ps             +3.2 ps
Cells                              48,424              48,963
Cells added and removed            -                   621 and 82
Start cells moved or resized       -                   0
``clk`` chains                     1,067 or 1,068      1,074 or 1,075
``pclk`` chain                     208                 216
``clk`` insertion delay and skew   310.8 and 58.4 ps   312.6 and 59.9 ps
Static drop                        1.09%               1.09%
Power on the workload, TT          64.75 mW, r34       64.83 mW, r36
Standard cells                     14.96 mW, r34       15.04 mW, r36
Macros, own views                  23.80 mW, r34       23.80 mW, r36
Macros, assumed                    26.00 mW, r34       26.00 mW, r36
Power at the assumed macro power   40.96 mW, r34       41.04 mW, r36
=================================  ==================  ==================

The ECO adds 0.08 mW in the standard cells, and its macros draw what
release 1.0's do. Both drops were taken with each macro at its own view
plus the assumed power, so they are pessimistic against the assumed
4 mW and 2 mW a macro alone. The last row is an estimate, the standard
cells of the same run with 4 mW for each SRAM and 2 mW for the report
buffer.

The worst setup path is release 1.0's, in the solver. The worst hold path
is the scan input of a new flop of the guard floor, which the stitching
put after a data flop of the configuration receiver. The hand-off SDCs
of the ECO count their port budgets from the register nearest to the
sign-off's own reference register at each corner, since the ECO's new
``pclk`` flops left the mean ``pclk`` arrival between two groups of
leaves; they are at most 4.1 ps from the sign-off's port slacks
(integration notes, section 12).

17. ECO 1 in the 1.2 GHz grade
==============================

17.1 Configuration
------------------

Release 1.3 gives the grade the earliest-path guard of section 16, so that
an SoC that takes the faster grade has release 1.2's function and
software. The configuration is ``melrose_pxe_1200mhz_eco1``, built with
``make GRADE=1200mhz ECO=eco1`` into ``build/melrose_pxe_1200mhz_eco1``.
Its function is exactly ECO 1's: ``EARLY_GUARD`` at 0x018, the guard rule
of section 16.1 and ``ID`` 0x50580002. The patches in ``eco/`` are used as
they are, the RTL patch included: before the first layout run every
endpoint reached through a start net that the patch loads was timed on
the grade's layout at 833 ps beside what the same signal cost in ECO 1,
and the worst estimate was +11.5 ps, so no second RTL patch was needed
(run record of runs r25 to r29). The grade, release 1.0 and ECO 1 stay as
they are; each keeps its build, layout, record and hand-off views.

17.2 ECO method
---------------

The method is ECO 1's (section 16.4), run by the same stage on the
grade's routed layout. The start files (synthesized netlist, routed
database, final netlist, DEF, scan chains and floorplan) are those of the
configuration that the ECO patches: ``GRADE=1200mhz ECO=eco1`` reads the
grade's build folder, and ``ECO=eco1`` release 1.0's. The patched RTL is
synthesized with the grade's settings at 833 ps, and the changed compare
points are found against the grade's synthesized netlist, whose generated
names differ from release 1.0's. Two settings of the stage differ from
ECO 1's, both set in ``flow/eco_eco1.mk`` by the grade:

* Every new load on a start net sits behind a BUFx2 beside the net's
  driver, where ECO 1 buffers only loads of more than 1.5 fF. In ECO 1 the
  loads joined straight to their nets took up to 49 ps from old paths
  through them, more than the grade's margin.
* A buffer whose net's driver, or input port, lies outside every region
  stands beside it in no region, where ECO 1 puts it in the region of the
  new loads. The clk reset synchronizer's buffer in the loads' region had
  cost its paths 74 ps (run r26).

The grade's clock tree, hold buffers and report-buffer grid are in the
start database and stay untouched, and the incremental route uses the
flow's routing settings, which the grade shares with release 1.0. The
configuration is signed off with ``signoff/melrose_pxe_1200mhz_eco1.toml``,
which takes the grade's limits from a locked copy (833 ps, the 1.09% drop
share, and 4.52 mW and 2.26 mW of assumed power added to each macro's
own). Its frozen table starts from the
grade's routed layout with ECO 1's keeps; its exceptions are the 84 cells
that the patch removed, listed by name, and the 61 new registers. Its goals
allow at most 850 added cells, set before the first layout run from the
patch stage's 737, and no moved start cell.

17.3 Layout and figures
-----------------------

The picture below shows the grade ECO's layout by unit, with the cells
that the ECO added in black. Beside ECO 1's, it shows a column of
isolating buffers along the peak unit's west edge, one beside each
``centre`` register that the guard's compare reads.

.. figure:: placement_1200mhz_eco1.png

   Placement of the grade's ECO, with the added cells in black (``make
   GRADE=1200mhz ECO=eco1 doc/placement_1200mhz_eco1.png``)

.. figure:: layout_1200mhz_eco1.png

   Routed layout of the grade's ECO (``make GRADE=1200mhz ECO=eco1
   doc/layout_1200mhz_eco1.png``)

The main figures of its sign-off (run r28, commit ``61f98ea``) are listed
below beside the grade's (run r15). The power figures are those of run
r29, which repeated the sign-off on the same layout, and of run r35, which
ran the grade's power check alone and gave run r15's power to the last
digit.

=================================  ==================  ==================
Figure                             Grade               Grade's ECO
=================================  ==================  ==================
Setup, func, SS, at 833 ps         +27.1 ps            +25.7 ps
Hold, every mode, FF               +6.4 ps             +2.8 ps
Cells                              49,270              49,934
Cells added and removed            -                   748 and 84
Start cells moved or resized       -                   0
``clk`` chains                     1,067 or 1,068      1,074 or 1,075
``pclk`` chain                     208                 216
``clk`` insertion delay and skew   302.7 and 62.8 ps   302.8 and 62.8 ps
Static drop                        0.75%               0.76%
Power on the workload, TT          73.18 mW, r35       73.28 mW, r29
Standard cells                     17.03 mW, r35       17.13 mW, r29
Macros, own views                  26.77 mW, r35       26.77 mW, r29
Macros, assumed                    29.38 mW, r35       29.38 mW, r29
Power at the assumed macro power   46.41 mW, r35       46.51 mW, r29
=================================  ==================  ==================

The worst setup path is the grade's, in the solver; the guard's own
compare keeps about +12 ps in the flow's timer. The worst hold path is the
scan input of a new flop of the guard floor, as in ECO 1. The layout keeps
the drop-in outline, pins and M7 straps of release 1.0's LEF, so all four
configurations take the same slot. The ECO adds 0.10 mW in the standard
cells, and its macros draw what the grade's do. Both drops were taken
with each macro at its own view plus the assumed power, so they are
pessimistic against the assumed 4.52 mW and 2.26 mW a macro alone. The
last row is an estimate, the standard cells of the same run with 4.52 mW
for each SRAM and 2.26 mW for the report buffer.

18. Three-lane derivative
=========================

18.1 Configuration
------------------

Release 1.4 adds the derivative ``melrose_pxe_3lane``, which has release
1.2's function with ``LANES`` = 3. It is laid out from its own synthesis in
an outline of its own, and it is the first configuration whose base layers
carry spare cells (section 18.5). It is built with ``make DERIVATIVE=3lane``
into ``build/melrose_pxe_3lane``, from the settings of
``flow/derivative_3lane.mk``, and signed off at 941 ps with
``signoff/melrose_pxe_3lane.toml``, which includes the derivative's locked
limits. Release 1.0, the grade and the two ECOs keep their builds, layouts,
records and hand-off views. Release 1.4 is commit ``cc8d21c``, and its
release run r49 rebuilt the derivative from a clean checkout with every
record figure equal to run r46's (release notes, section 8.2).

The sources are the locked RTL with ECO 1's patches from ``eco/`` and one
patch more, ``derivative/rtl_3lane.patch``, which sets ``LANES`` to 3 at
the top and ``BLOCK_ID`` in ``pxe_apb`` to 0x50580003. Make applies them to
a copy under ``build/melrose_pxe_3lane/src``, and the design description
``designs/melrose_pxe_3lane.json`` lists the patched copies. The testbench
takes ECO 1's patch and ``derivative/tb_3lane.patch``, which changes only
the expected reset value of ``ID``. Nothing in ``rtl/`` or ``tb/`` changes.

The function is that of section 16.1, with ``EARLY_GUARD`` at 0x018 and the
guard rule. The residual sums all paths before one saturating subtraction
(section 4.8), and no other result depends on ``LANES``, so every report of
the derivative is release 1.2's bit for bit, and the twelve bench runs pass
on ECO 1's cases and expected words (run r46). The items that differ from
release 1.2 are listed below.

=================================  ========================  ==============================
Item                               Release 1.2               Derivative
=================================  ========================  ==============================
``LANES``                          4                         3
Reconstruction slots of a lane     2                         3, each a phase step, a phase
                                                             and a gain
Path file ports                    6 read and 6 write        5 read and 5 write
Peak unit issue after a pass       four lane results in 8    three lane results in 6
                                   cycles                    cycles
Search passes an iteration         33                        44
Clock gates                        119                       118
Throughput case                    236,314 cycles, run r20   312,224 cycles, run r46
``ID`` at 0x000                    0x50580002                0x50580003
=================================  ========================  ==============================

The path file has ``LANES`` + 2 read and write ports (section 7), and a lane
holds ceil(7 / ``LANES``) slots (section 6.5). The cycles of each state
follow the table of section 6.4 with ``LANES`` = 3, and section 13 gives
the budget.

18.2 Synthesis and outline
--------------------------

The derivative's first synthesis at 941 ps (run r38) gave the cells below by
unit.

==========  ======  =========
Unit        Cells   Area um2
==========  ======  =========
input       2,791   420.0
membank     1,185   201.6
lanes       14,392  1,974.7
peak        3,725   547.6
pathfile    2,908   692.9
solver      7,137   964.5
seq         2,673   401.2
report      775     116.4
apb         867     150.1
top         746     48.7
total       37,199  5,517.7
==========  ======  =========

The netlist holds 7,451 flops and 118 clock gates. The three lanes take
1,974.7 um2, 658 um2 a lane, against the estimate of about 642 um2 for a
lane of three slots, which was scaled from release 1.0's four lanes of
606 um2 (6,075 um2 of synthesized cells in all). With the 30 spare clusters
of section 18.5 (66.05 um2) the starting cells come to 5,583.7 um2, against
the estimate of about 5,660 um2, which counts the guard, the third slot and
the spares.

The outline follows from the starting cells and the macros at the starting
utilization, at a width to height of 1.1, as in section 10. The synthesized
cells and spares take 5,583.7 um2 and the seven macros 4,494.3 um2. At
53.5% the core is 10,078.0 / 0.535 = 18,837 um2, which on the row and site
grid gives a core of 143.964 um by 130.680 um (18,813 um2, at 53.6%). A
margin of 1.08 um (four rows) on every side gives the die of 146.124 um by
132.840 um, 19,411 um2 at a width to height of 1.100 (run r46). That is
797 um2 (3.9%) less than release 1.2's 20,208 um2. The die-area goal of the
derivative's limits is at most 19,700 um2, set from the estimate of about
19,400 um2 at 54%, and it holds up to about 5,800 um2 of starting cells.

The plan sets 54%, and the placement check holds the starting utilization
to it within one point. Runs r38 to r43 used 54%, with a die of 145.530 um
by 132.300 um (19,254 um2). Run r43's global route overflowed by one track
on two edges, at the path file's west edge and in the APB block, both
places that earlier runs had within a track of their capacity. From run r44
on, the outline is therefore sized for 53.5%, which gives every region
about 1% more room (run record of runs r38 to r44).

18.3 Floorplan
--------------

The floorplan script lays out the derivative from its own synthesis as it
does release 1.0 (section 10). The six SRAMs stand in a band along the north
edge, pairs H0, residual and H1 from west to east. The three pairs take
134.3 um of the core's 144.0 um, so the residual pair can move only
between x 46.5 um and 56.2 um, and it stands at its westmost place. Its
pin channel (x 63.2 to 73.2 um) then lies over the east edge of the lanes
(x 16.4 to 66.3 um), 3.1 um of it over the lanes' region and the rest over
the channel to the peak unit, not over the middle of the column as in
release 1.0. A lanes column stretched to reach past the channel would hold
its cells at 46%, and the other columns would rise to between 63% and 65%,
where runs r38 to r43 had overflowed at 53% to 55%. That floorplan was
computed and not laid out. The columns follow the data flow from west to
east. The report buffer stands
against the east edge in the south half of the east column, with its pins
facing west, and its west edge lies on a multiple of 0.432 um plus
0.108 um, the phase that release 1.0 and the grade have on the site and M5
track grids. A quarter of an M5 track off that phase, detailed routing left
320 violations on its west pins (run r42).

The settings that differ from release 1.0's are listed below. Each is set
in ``flow/derivative_3lane.mk``.

============================  ===================  ===================  ==================
Setting                       Release 1.0          Derivative           Reason
============================  ===================  ===================  ==================
Starting utilization          54%                  53.5%                section 18.2
Channels between the columns  3 um                 4.5 um               runs r38 to r40
South band, least height      8 um                 10.8 um              run r42
Global placement              timing-driven        timing- and          run r38, as in the
                                                   routability-driven   grade
Grid over the report buffer   macro M5 at 2.7 um,  M5 at 1.08 um,       section 18.4
                              core M6 at 5.4 um    M6 at 2.7 um
Spare cells                   none                 30 clusters          section 18.5
============================  ===================  ===================  ==================

The cells of no unit (the engine's and the top's own gates, port and scan
buffers and placement repairs) lie in the channels between the columns. At
3 um they filled the channels' south ends, where they meet the sequencer,
and the first global route overflowed on 7 gcell edges there and at the
path file's west edge (run r38). The 4.5 um channels cut the overflow to 3
edges (run r40). The taller south band took the sequencer's cells from 50%
to 34% of their region, which freed the horizontal tracks above the band
and ended the overflow (run r42).

Each unit has an exclusive region sized from its synthesized cells and its
spare cells. The regions are listed below with their boxes in um from the
die's southwest corner. The solver's region is L-shaped around the report
buffer and takes two boxes.

==========  =========  ========  =======  ======================================
Region      Cells um2  Free um2  Density  Box, x0 y0 x1 y1 um
==========  =========  ========  =======  ======================================
input       428.8      784.4     54.7%    1.080 11.880 11.880 84.510
lanes       1,987.9    3,627.9   54.8%    16.362 11.880 66.312 84.510
peak        552.0      1,008.0   54.8%    70.794 11.880 84.672 84.510
pathfile    701.7      1,282.5   54.7%    89.154 11.880 106.812 84.510
solver      971.1      1,743.0   55.7%    111.294 49.680 145.044 84.510 and
                                          111.294 11.880 126.306 49.680
report      120.8      372.8     32.4%    126.306 11.880 145.044 49.680
apb         156.7      285.8     54.8%    118.584 1.080 145.044 11.880
seq         414.4      1,220.6   34.0%    1.080 1.080 114.102 11.880
membank     201.6      1,470.0   13.7%    strip under the SRAM band and the
                                          three pair channels
==========  =========  ========  =======  ======================================

Every region stays under the 65% local density of the plan. Repair, tree,
hold and spare cells raise the routed utilization to 60.4%, with 44,991
placed cells against the plan's 45,000 (run r46).

The 232 signal pins keep release 1.0's edges and order, spaced for the
shorter edges, and are listed below by group. The north edge has no signal
pin. The LEF abstract has 234 pins, with ``VDD`` and ``VSS``.

=====  ========================================  =====  ====================================
Edge   Pins                                      Count  Place
=====  ========================================  =====  ====================================
West   ``srs_*``                                 63     at the input region's height
East   ``rpt_*``                                 66     at the report region's height
South  ``clk``, ``rst_n``                        2      ``clk`` within 5 um of the southwest
                                                        corner
South  ``scan_*``, ``test_mode``                 18
South  ``apb_*``, ``presetn``, ``pclk``          83
=====  ========================================  =====  ====================================

18.4 Power grid
---------------

The grid is release 1.0's (section 11.1) in the derivative's outline, with
the grade's grid over the report buffer (section 11.2). The rails are on M1
and M2. The core straps run on M5 (0.12 um wide at a 5.4 um pitch), M6
(0.288 um at 5.4 um) and M7 (0.544 um at 8.64 um), and over the SRAMs M5
straps at a 2.7 um pitch cross the macros' supply pins. The M7 straps are
the block's supply pins, 17 of each net across the die's width. Over the
report buffer, M5 straps at 1.08 um and M6 straps at 2.7 um replace the
core's.

The derivative keeps release 1.0's share of the drop limit, 1.09%, so that
the SoC grid keeps its 0.91% for every configuration. The grid is derived
from the derivative's current at two places:

* Core. The standard cells draw 12.50 mW on the workload (run r46) against
  release 1.0's 14.96 mW (run r34), in a core 4% smaller, so the core's
  current density is lower than release 1.0's. Release 1.0's core dropped
  at most 4.82 mV (0.69%) with the same 5.4 um M5 and M6 pitches, and the
  core keeps them.
* Report buffer. The buffer draws what it draws in release 1.0, about
  7.85 mW as the sign-off counts it (about 5.85 mW from its own view and
  the assumed 2 mW). There release 1.0's grid dropped 7.65 mV (1.09%), the
  whole share, so the buffer takes the grade's grid of its own, under which
  the grade's buffer dropped 3.57 mV on VDD and 4.15 mV on VSS.

The sign-off's drop analysis, static and with ideal supplies on the 17 M7
pin shapes of each net, gave the drops below (run r46).

=====  =======  ======  ====================================================
Net    Drop     Share   Worst place
=====  =======  ======  ====================================================
VDD    4.67 mV  0.667%  ``clock_macro2754`` at (19.4, 130.4) um, a macro
                        clock buffer under the SRAM band
VSS    6.83 mV  0.975%  ``clock_macro2761`` at (135.2, 44.8) um, beside the
                        report buffer
=====  =======  ======  ====================================================

Both are within the limit of 1.09%. As in the other configurations, the
analysis takes each macro at its own view plus the assumed power, so the
drops are pessimistic against the assumed 4 mW and 2 mW a macro alone.

18.5 Spare cells
----------------

The spare cells are placed where fixes have landed rather than by area, so
that a later small fix finds gates and flops of the function it needs in the
region of the unit that it changes. The plan, ``flow/spares_3lane.toml``,
gives 30 clusters. The cells of one cluster are listed below, 16 cells and
2.20 um2.

=============  =====
Cell           Count
=============  =====
``INVx2``      2
``BUFx2``      2
``NAND2x1``    2
``NOR2x1``     2
``AOI21x1``    1
``OAI21x1``    1
``XOR2x1``     1
``SDFHx1``     3
``TIELOx1``    2
=============  =====

One tie cell holds every input of the gates low, and the other the D, SE,
SI and CLK pins of the three scan flops. Outputs are left open. The
clusters are listed below by region. Half of them, 15 clusters and 240
cells, lie in the sequencer, APB, input and peak regions, where every fix
so far has landed, and the rest over the lanes, path file, solver and
report regions.

==========  ========  =====  =====  =======
Region      Clusters  Cells  Flops  Flavour
==========  ========  =====  =====  =======
seq         6         96     18     LVT
apb         3         48     9      RVT
input       4         64     12     LVT
peak        2         32     6      LVT
lanes       6         96     18     LVT
pathfile    4         64     12     LVT
solver      3         48     9      LVT
report      2         32     6      LVT
Total       30        480    90
==========  ========  =====  =====  =======

That is 480 cells, 90 of them scan flops, and 66.05 um2, or 1.07% of the
44,991 placed cells (run r46). The spares count as cells in the starting
utilization and in the regions' densities of section 18.3.

The spare stage (``flow/spares.tcl``) runs after the clock tree and the
scan stitching and before global routing. It spreads each region's clusters
over the region's boxes, ties the inputs, legalizes the spares alone and
holds them firm and dont-touch, so that neither the tree, the stitching nor
the repairs take them. The names are ``spare_<region>_<n>_<cell>_<i>`` for
the cells, ``spare_<region>_<n>_tie0`` and ``_tie1`` for the tie cells, and
``spare_<region>_<n>_low0`` and ``_low1`` for the tie nets.

The clock, scan shift and reset checks leave out the ``spare_`` instances
by query, because their clock pins are tied low, they lie in no chain and
they hold no state of the design, and each check prints the count (90
flops, 480 cells). The placement check counts the spares and spare flops of
each region against the plan, holds every spare input to a spare tie net
and every spare flop's clock to a tie net, requires open outputs, and fails
on a chain through a spare. In run r46 all 480 cells stood in their regions
on 60 tie nets.

Three points are known. The APB block's spares are RVT, the flavour that
the plan gives that region, while the block's own cells are LVT, because
synthesis and repair bar RVT. A fix there on the spares is therefore slower
than the cells it joins, and the fill there is RVT as well. Each tie cell
drives about 20 pins (15 to 21 fF). The tie repair of global routing warns
about them and leaves them, since they are dont-touch, and the sign-off
found no slew, capacitance or fanout violation. A plain unclocked-register
check of the timer lists the 90 spare flops' clock pins, while the
sign-off's constrained check passes, because those pins are constant.

18.6 Later metal-only fixes
---------------------------

Release 1.4 makes no fix on the spares, and its ECO stage is not
metal-only. ECO 1's stage places new cells on free sites, adds isolating
buffers, removes dead cells and renews the fill (section 16.4), so a fix
made through it changes the base layers. A later metal-only fix needs its
own mode of the ECO stage, with the rules below.

* Each new gate or flop maps onto a ``spare_`` instance of the same
  function in the region of the unit that owns it, found by query.
* No instance is added, removed or moved, and the fill is kept.
* The inputs of cells that the fix frees are tied.
* The frozen table keeps the base layers, every instance with its master
  and place, spares and fill included.

A spare that a fix takes keeps its ``spare_`` name, and the clock, scan
shift and reset checks leave out ``spare_`` instances by that name. The
same job must therefore tell the checks which spares it used. A fix larger
than its region's spares stays a full-layer ECO like ECO 1. The metal-only
stage has been neither written nor run in release 1.4, and it is left to
the job that makes the first metal-only fix (design review, section 5,
item D3). Release 1.5 adds it with ECO 2 (section 19).

18.7 Layout and figures
-----------------------

The pictures below show the derivative's placement by unit, with the spare
cells of the final layout in gold and the clock trunk in black, and its
routed layout. Both come from run r44's layout, which runs r45 and r46
signed off. The clusters lie in every region, half of them in the
sequencer's band and the input, peak and APB regions.

.. figure:: placement_3lane.png

   Placement of the derivative, with the spare cells in gold (``make
   DERIVATIVE=3lane doc/placement_3lane.png``)

.. figure:: layout_3lane.png

   Routed layout of the derivative (``make DERIVATIVE=3lane
   doc/layout_3lane.png``)

The main figures of the derivative's sign-off (run r46, on commit
``b6862b8``) are listed below beside release 1.2's (run r20). The power
split of release 1.2 comes from run r36, which ran the power check alone on
the same layout and gave run r20's power to the last digit. The integration
notes give every part in section 7.

=================================  ======================  ======================
Figure                             Release 1.2             Derivative
=================================  ======================  ======================
``LANES``                          4                       3
Die                                149.094 x 135.540 um    146.124 x 132.840 um
Die area                           20,208 um2              19,411 um2
Synthesized cells                  42,671                  37,199
Placed cells                       48,963                  44,991
Cell area                          7,308 um2               6,784 um2
SLVT share                         8.6%                    8.5%
Setup, func, SS                    +64.0 ps                +34.4 ps
Hold, every mode, FF               +3.2 ps                 +7.1 ps
Timing exceptions                  24, 1,470 endpoints     24, 1,442 endpoints
``clk`` chains                     1,074 or 1,075          1,031 or 1,032
``pclk`` chain                     216                     216
``clk`` insertion delay and skew   312.6 and 59.9 ps       306.2 and 53.3 ps
Wire length                        354,563 um              352,774 um
Static drop                        1.09% (7.65 mV)         0.98% (6.83 mV)
Throughput case                    236,314 cycles          312,224 cycles
Power on the workload, TT          64.83 mW, r36           62.31 mW, r46
Standard cells                     15.04 mW, r36           12.50 mW, r46
Macros, own views                  23.80 mW, r36           23.82 mW, r46
Macros, assumed                    26.00 mW, r36           26.00 mW, r46
Power at the assumed macro power   41.04 mW, r36           38.50 mW, r46
=================================  ======================  ======================

The derivative passed the whole sign-off in run r46, with the frozen,
antenna and level checks not applicable. It has a slot of its own, so it
has no drop-in check and no frozen table. Its first whole sign-off, run r45
on the same layout, failed only the record check, since the configuration
had no row yet, and gave the same figures.

The worst setup path is in the solver, as in release 1.2. The worst hold
path is the scan input of ``u_engine.g_lane[0].u_lane.last1``, which the
stitching put after a slot gain flop of lane 1. The constraints are release 1.0's, and none of their exceptions
starts, passes or ends in the path file (risk-path report, runs r45 and
r46). The clock check counted 7,235 sinks at SS and a mean latency of
283.0 ps, with every macro clock pin within 18.9 ps of the mean and at
least 19.1 ps of hold at the 524 macro inputs at FF.

The derivative draws 2.54 mW less than release 1.2 in the standard cells,
and its macros draw what release 1.2's do, within 0.02 mW. Both drops were
taken with each macro at its own view plus the assumed power, so they are
pessimistic against the assumed 4 mW and 2 mW a macro alone. The last row
is an estimate, the standard cells of the same run with 4 mW for each SRAM
and 2 mW for the report buffer.


19. Metal-only ECO 2 on the derivative
======================================

19.1 Configuration
------------------

ECO 2 changes the derivative's function in its metal layers alone, on the
derivative's routed layout (run r46's, which ``make DERIVATIVE=3lane``
rebuilds byte for byte). It is the configuration
``melrose_pxe_3lane_eco2``, built with ``DERIVATIVE=3lane ECO=eco2``, with
the derivative's limits (a locked copy), its own build folder and its
hand-off views in ``handoff/melrose_pxe_3lane_eco2/``. The derivative and
the four earlier configurations stay as they are.

A write to a read-only register (``ID``, ``STATUS``, ``ESTIMATES`` and
``DROPPED``) completes without an error and changes nothing, and ``ID``
reads 0x50580004. Reads are unchanged, and an access to an unmapped or
misaligned address and a write of an out-of-range value still end in
error. The RTL patch ``eco/eco2_rtl.patch``, applied after the
derivative's patches, states the error as ``!hit_any || (apb_pwrite &&
!read_only && value_error)`` and keeps ``write_ok`` clear of read-only
addresses with its own ``!read_only`` term, so no register, configuration
transfer or pending bit sees such a write. Only ``apb_pslverr`` and bits 0
to 2 of ``apb_prdata`` change at the ports. The model has no register
map, so ECO 2 has no model patch, and the bench patch
``eco/eco2_tb.patch`` holds the new cases (verification plan, section 11).

At gate level the new error is the old one with ``!(apb_pwrite &&
read_only)`` joined at the end of its cone. ``ID`` bits 0 and 1 turn from
1 to 0, so each takes the old bit with the ID select (``apb_paddr`` equal
to 0) masked off, and bit 2 turns from 0 to 1, so it takes the old bit
ORed with the ID select while a read is answered.

19.2 Timing before the change list
----------------------------------

The changed cones run combinationally from the APB inputs to
``apb_pslverr`` and ``apb_prdata``, between the 3.6 ns input and output
budgets at 8 ns, which leaves about 0.77 ns less uncertainty. They were
timed at SS on run r46's layout with its parasitics before the change list
was written (``make DERIVATIVE=3lane ECO=eco2 eco_cones_start``, run r50).

=================  ======================  ==========
Output             Worst start             Slack, SS
=================  ======================  ==========
``apb_pslverr``    ``apb_paddr[11]``       +409.3 ps
``apb_prdata[0]``  ``apb_paddr[11]``       +385.6 ps
``apb_prdata[1]``  ``apb_paddr[11]``       +379.7 ps
``apb_prdata[2]``  ``apb_paddr[11]``       +407.5 ps
=================  ======================  ==========

Every output had over 370 ps, so the new gates join the ends of the cones,
in front of the ports' final buffers, where each adds one or two RVT gates
and the wire to the APB spares.

19.3 Change list
----------------

The change list ``eco/eco2_changes.toml`` was written from the RTL
difference. It names each new gate by function, each input by the pin
that drives its net in the start layout, and each final-buffer input that
moves to a new net. The nets were found by query on the start layout: a
simulation of the derivative's APB cones over every ``apb_paddr`` value
found the ID select on ``_1106_/Y``, ``read_only`` on ``_1113_/Y``, the
read enable on ``_1119_/Y`` and the inverse of ``apb_pwrite`` on
``_1118_/Y``. The table gives the list with the spare
that the stage took for each gate.

=======================  ========  ======================================  ===========================  ==================
Gate                     Function  Inputs                                  Spare                        Drives
=======================  ========  ======================================  ===========================  ==================
``write``                INV       A: inverse of ``apb_pwrite``            ``spare_apb_0_invx2_1``      ``error``
                                   (``_1118_/Y``)
``error_inverse``        INV       A: old error (``_1320_/Y``)             ``spare_apb_1_invx2_0``      ``error``
``error``                AOI21     A1: ``write``, A2: ``read_only``        ``spare_apb_0_aoi21x1_0``    ``output154/A``
                                   (``_1113_/Y``), B: ``error_inverse``                                 (``apb_pslverr``)
``read_data_0``          NOR2      A: ``_1130_/Y``, B: ID select           ``spare_apb_0_nor2x1_1``     ``output121/A``
                                   (``_1106_/Y``)                                                       (``apb_prdata[0]``)
``read_data_1``          NOR2      A: ``_1137_/Y``, B: ID select           ``spare_apb_0_nor2x1_0``     ``output132/A``
                                                                                                        (``apb_prdata[1]``)
``read_data_2_inverse``  AOI21     A1: read enable (``_1119_/Y``),         ``spare_apb_1_aoi21x1_0``    ``read_data_2``
                                   A2: ID select, B: old bit
                                   (``_1148_/Y``)
``read_data_2``          INV       A: ``read_data_2_inverse``              ``spare_apb_0_invx2_0``      ``output143/A``
                                                                                                        (``apb_prdata[2]``)
=======================  ========  ======================================  ===========================  ==================

The NOR2s of bits 0 and 1 read the OR5 that the old inverters ``_1131_``
and ``_1138_`` read, so they take those inverters' place, and the
inverters are left without a load. No pin of the change is constant.

``apb_pwrite`` is taken from its inverse through a spare inverter, not
from its input buffer ``input47``. That buffer is a weak hold buffer
(``HB1xp67``), and in the first layout (run r51), where the AOI21 read
its net directly, the 25 um branch to the APB spares made the port's hold
arc in the timing model 22.05 ps more pessimistic than flat timing at SS,
beyond the view check's 15 ps. With the branch on ``_1118_``'s output the
gap is the derivative's again.

19.4 Metal-only stage
---------------------

The stage ``flow/eco_metal.py`` works on the DEF of the derivative's final
layout, and routes with the router in scratch sessions
(``flow/eco_route.tcl``). Its rules are these:

1. Each new gate is the nearest free ``spare_`` instance of its function to
   its loads in the APB region, then in the nearest other region. The
   gates that drive fixed pins are placed first.
2. A used spare's inputs leave its cluster's tie net for the list's nets,
   and its output drives a new net. Each final buffer keeps its output
   and port net, and only its input moves to the new net.
3. A cell that the change leaves without a load has its inputs moved to
   the nearest tie net that the fix already cuts, so that it neither
   toggles nor loads the old net and no further net is touched. A 0 would
   be the nearest tie net, and a 1 the output of a spare inverter whose
   input stays on its tie net.
4. No instance is added, removed, moved or resized, and the fill and the
   clock tree stay. A net that loses a pin loses only the branch that
   reached it: wires with one live neighbour and vias with nothing left on
   one of their layers, back from the pin. A net left with one pin keeps
   no wire, since a lone via on its driver breaks the minimum area rule.
   A cut that would take a shape outside V1 to M4 stops the stage.
5. Each net that gains a pin is routed on M2 to M4 in a scratch session
   read from the patched DEF, in which every other net is a special net
   with its wires as fixed shapes, so the router can neither move nor rip
   up any of them. The nets without wires go first, together. A net that
   keeps wires is routed alone, and the stage takes only the shortest run
   of new wire from each new pin to the net's old tree or an old pin, and
   keeps every old wire, since the router moves some of a regular net's
   own wires to make way. Each session must end with no router marker and
   no antenna violation.
6. The routed wires are spliced into the patched DEF, which is read back
   into a database. Finishing checks it, writes the final views and
   extracts, and nothing repairs timing on it.

The stage writes the list of used spares and freed cells
(``metal_list.toml``), which the placement check reads. Its dry run
(``make DERIVATIVE=3lane ECO=eco2 eco_metal_plan``) chose the spares and
freed cells and counted 19 nets to route or cut before any routing: the
list's 17 nets and the two tie nets whose spares were taken. The nets that
lose a freed cell's input are among the list's, and the freed cells' tie
net is one of the two. That count is the ``nets_rerouted`` goal of the
frozen table.

19.5 Spares used and cells freed
--------------------------------

Seven spares were used, all in the APB region, and two cells were freed.

==========  =========  =====  =====  ====  =======================
Region      Cluster    INV    AOI21  NOR2  Tie net cut
==========  =========  =====  =====  ====  =======================
APB         0          2      1      2     ``spare_apb_0_low0``
APB         1          1      1      0     ``spare_apb_1_low0``
==========  =========  =====  =====  ====  =======================

The freed cells are ``_1131_`` and ``_1138_`` (``INVx1_ASAP7_75t_SL``),
whose inputs went to ``spare_apb_0_low0``. The APB clusters lie 15 to 25 um
east of the ports' final buffers, so the new nets are long for their
function (about 390 um of new wire in all, most of it on M3 and M4). The
second AOI21 and the third inverter came from cluster 1, since cluster 0
holds one AOI21 and two inverters. No spare flop
was used, so the clock, scan shift and reset checks still leave out every
``spare_`` instance, and their counts equal the derivative's.

19.6 Masks
----------

The fix changed V1, M2, V2, M3, V3 and M4, and no other layer. It added
24 V1 vias and removed 19, added 68 V2 vias and removed 11, added 249 V3
vias, and added 36, 158 and 125 wire segments on M2, M3 and M4 (6, 149
and 234 um) while removing 10 on M2 and 5 on M3. Every V1 via carries an
M1 landing pad, and all 43 pads that were added or removed lie inside the
cell pins that they land on, so the M1 mask is unchanged. The spares' outputs were
open in the derivative, so every spare taken needs new V1 vias.

The sign-off's frozen check compares M1 by its shapes, vias' pads
included, and counted 19 changes on the nets whose V1 vias changed. The frozen table
lists those nets under ``except`` with that reason. The project's mask
check (``make check_masks``) stands behind it. It holds the cells and
special nets to the derivative's, every shape on V4 to M7 to the
derivative's, and every M1 shape added or removed to the inside of a cell
pin, and it fails on a via moved 36 nm off its pin (fault
``eco_via_off_pin``). So every mask from the base layers to M1, and V4 to
M7, is the derivative's, and a wafer of ECO 2 needs new masks for V1 to M4
only.

19.7 Layout and figures
-----------------------

The picture shows the changed area as routed: the final buffers whose
inputs moved in blue, the freed inverters in violet, the used spares in
orange, the new wires on M2, M3 and M4 in blue, green and red, and the
kept wires of the touched nets in grey.

.. figure:: eco_area_3lane_eco2.png

   Changed area of ECO 2, about 28 by 21 um around the APB block's port
   buffers and its spares (``make DERIVATIVE=3lane ECO=eco2 eco_picture``)

The main figures of ECO 2's record run r52 (commit ``4038023``) are
listed below beside the derivative's (run r46). Release 1.5, commit
``61fe5dd``, rebuilt both from a clean checkout in its release run r55
with every record figure equal. Run r52 passed every
check of the sign-off, 31 in all, with antenna and levels not applicable
and the record written in that run, and every own check.

=================================  ======================  ======================
Figure                             Derivative (r46)        ECO 2 (r52)
=================================  ======================  ======================
``ID``                             0x50580003              0x50580004
Cells added, removed, moved,       -                       0, 0, 0, 0
resized
Nets rerouted (goal)               -                       19 (at most 19)
Spares used, cells freed           0, 0                    7, 2
Setup, func, SS                    +34.4 ps                +34.5 ps
Setup, func, TT and FF             +195.0 and +241.8 ps    +194.9 and +242.4 ps
Hold, every mode, FF               +7.1 ps                 +7.1 ps
Setup, shift and capture, SS       +546.6 and +539.0 ps    +400.2 and +396.8 ps
Changed cones, SS (flow's timer)   +379.7 to +409.3 ps     +166.4 to +205.2 ps
``clk`` insertion delay and skew   306.2 and 53.3 ps       306.2 and 53.3 ps
Wire length                        352,774 um              353,156 um
Static drop                        0.975% (6.83 mV)        0.975% (6.83 mV)
Power on the workload, TT          62.31 mW                62.31 mW
Final netlist to RTL               139 of 23,049 points    141 of 23,049 points
                                   on random runs          on random runs
=================================  ======================  ======================

The shift and capture figures are the worst setup of those modes at SS,
which in ECO 2 is the path from ``apb_paddr`` through the changed cone to
``apb_prdata[2]`` and, in capture, from ``presetn`` to ``apb_pslverr``.
Every figure of the clock tree, drop and power stays within rounding of
the derivative's, since no cell changed and the new wire is 390 um of
353,156 um.


20. Low-power build
===================

20.1 Configuration
------------------

Release 1.6 adds the low-power build ``melrose_pxe_lp``: release 1.2's
function (the earliest-path guard, ``ID`` 0x50580002, ``LANES`` = 4) laid
out again from its own synthesis at 941 ps in release 1.0's outline, pins
and M7 straps, with the macro clocks gated to their accesses and the
registers that are clocked while their unit holds them gated too. It is
built with ``make POWER=lp`` into ``build/melrose_pxe_lp``, from the
settings of ``flow/power_lp.mk``, and signed off with
``signoff/melrose_pxe_lp.toml``, which includes the build's locked limits:
release 1.0's, with the drop share of 1.09%, capture at 100 MHz beside
shift, and a goal of at most 42.5 mW on ``power_mw``. The six earlier
configurations keep their builds, layouts, records and views.

The sources are the locked RTL with ECO 1's four patches and one more,
``eco/lp_rtl.patch``, applied by make to a copy under
``build/melrose_pxe_lp/src``; the design description
``designs/melrose_pxe_lp.json`` lists the patched copies. ECO 1's bench,
model and cases are used unchanged, so every report, register read and
cycle count is release 1.2's: the bench's 16 runs pass on the patched RTL
and on the synthesized and routed netlists with 236,314 estimate cycles
(run r59). The patch changes no value seen at a port. It adds 25 clock
gates, all behind the project's gate wrapper ``pxe_clock_gate`` with its
test enable on ``scan_en``, to ECO 1's 119:

=========================  =====  ==================================================  ===============================
Unit                       Gates  Registers or macro pins behind them                 Enable
=========================  =====  ==================================================  ===============================
SRAM wrappers (six)        6      each macro's ``clk``                                the macro's registered ``ce``
Report buffer wrapper      2      ``wclk`` and ``rclk``                               its write and its read enable
Report unit                2      skid and output words (192 bits); pointers,         their load; ``rst || write ||
                                  counts and fetch flag                               read || fetch_valid``
Sequencer                  7      memory write word and data; report word; guard      their load conditions
                                  floor; earliest path; estimate sizes; search
                                  phase; residual totals
Peak unit                  3      powers; divider and multiplier; origin and          ``square_valid2``; busy states
                                  position word                                       or an origin start; WRITE
Input unit                 5      the three stages' words; the two subcarrier counts  each stage's valid; last
                                                                                      transfer of the pair
=========================  =====  ==================================================  ===============================

Only the report unit's pointer gate stands in front of registers with a
reset, and its enable carries the reset (design review, item L3). Every
other new gate clocks registers without one. The divider and multiplier
took their start values in every IDLE cycle; behind the gate they take
them in the cycle that leaves IDLE for an origin multiply and are set
again by DECIDE, PREPARE and OFFSET before any other use, so they differ
only in cycles in which nothing reads them. The input unit's stage words
are read only where their stage's valid bit is set.

20.2 Power split before and after
---------------------------------

ECO 1's 64.83 mW on the workload (run r56, the power check alone on its
rebuilt layout) split as below. The macros' own views charge about
1.345 pJ on every edge of every clock pin, whether or not the macro is
enabled, and the workload enables the H pairs' macros in 1.1 to 3.8% of
the cycles, the residual pair's in 15.3 and 25.7%, and the report
buffer's ports in 0.003%. Gating each macro's clock to its enabled
cycles was estimated to leave 2.34 mW of the macros' 23.80 mW, about
43.37 mW in all, 0.87 mW above the goal; run r56's record lists the 217
register groups that were clocked on every edge while their outputs
changed in at most a quarter of the cycles.

Run r57 measured the first patch (the macro gates, the report unit's and
the sequencer's word gates) on a layout whose tree left each macro gate
on its own pin: 42.05 mW. The second patch gated the peak unit's, the
input unit's and the rest of the sequencer's groups from the same list,
and the tree script hung each macro gate behind a leaf buffer at its pin.
The record runs r59 and, on the released layout, r68 gave the split
below, by the same script (``flow/power_split.py``).

==============================  ==============  ==============  ==============  ==============
Power at TT, mW                 ECO 1, run r56  First patch,    Low-power       Released
                                                run r57         build, r59      layout, r68
==============================  ==============  ==============  ==============  ==============
Clock tree                      3.56            2.74            2.55            2.48
Registers                       5.09            4.56            3.57            3.54
Combinational cells             5.39            5.40            5.46            5.45
Placement repair buffers        0.99            0.99            1.00            1.00
Standard cells                  15.04           13.69           12.58           12.47
Macros, own views               23.80           2.36            2.36            2.36
Macros, assumed by the limits   26.00           26.00           26.00           26.00
Power on the workload           64.83           42.05           40.94           40.83
==============================  ==============  ==============  ==============  ==============

By unit, the change shows where the registers were idle: the peak unit
fell from 0.50 to 0.06 mW, the input unit from 0.35 to 0.06, the
sequencer from 1.14 to 0.69 and the report unit's own registers from
0.29 to 0.01, while the four lanes, whose pipeline gate is open in almost
every cycle of the workload, stayed at about 7.6 to 7.7 mW. Each SRAM's
own view fell from about 2.99 mW to between 0.16 mW (``u_h1_1``) and
0.87 mW (``u_res_0``), of which 0.129 mW is leakage, and the report
buffer's from 5.85 mW to its leakage of 0.129 mW.

Of the saving of 24.00 mW on the released layout (run r68), 21.44 mW
(89%) rests on the
macros' own views, whose clock energy is charged on every edge of the
clock pin. A compiled SRAM's own view would state its idle clock power
itself, and if that were small the macro gates would save far less; the
register and tree saving of 2.57 mW stands on the standard cells'
own views. The 26.00 mW that the limits add for the macros is not
changed by any gate and stays in the figure (design review, item L2).

20.3 Clock tree at the gated macro pins
---------------------------------------

The tree script (``flow/cts.tcl``) finds each macro clock pin that a
clock gate alone drives, with the gate's clock input on the clock port
net, by query. The gate's clock input leaves the port net before the
trees, the gate's output net gets no tree of its own, and once the tree
stands the gate is hung on the net above the registers that exchange
data with the macro, with a leaf buffer 1 um outside the macro edge that
holds the pin. The gate's clock input is then the head that the macro
balancing moves up or buffers, as a leaf buffer's input is for an
ungated macro in release 1.0, so that the pin arrives within 10 ps of
those registers' mean on placement estimates. A leaf behind a gate is
sized only among BUFx8 and BUFx12, release 1.0's macro-leaf strength
(review item L1). Pins on the port net are handled as in release 1.0,
and release 1.0's layout and views, rebuilt with this script, were
byte-equal to the committed ones.

The gate branches are held to 15 ps of the registers' mean, where
release 1.0 holds them to 20. With 20, the routed skew's two ends were
lane slot gate branches, 79.9 ps apart against the limit of 80; with 15
the skew was 50.6 ps. Run r59's view check then found the timing
model's earliest clock-to-output of ``rpt_valid`` 16.96 ps before flat
timing, over its bound of 15 ps: the port's buffer stood 43 um from its
pin, and 100 output buffers stood 15 to 55 um from theirs. The build's
layout hook (``flow/power_lp_hook.tcl``) moves each output port buffer
that stands over 15 um from its pin beside the pin at the tree stage,
and the view check's largest gap fell to 10.37 ps. That layout is the
released one, recorded by run r68. The own clock check on it
gives the figures below at SS with extracted parasitics.

=========================================  ==================================
Figure                                     Low-power build, released layout
=========================================  ==================================
Insertion delay, limit 350 ps              301.3 ps
Skew at every register and macro pin,      50.8 ps
limit 80 ps
Macro clock pins against the mean          +3.0 to +16.5 ps
Leaves                                     BUFx8 at seven pins, BUFx12 at ``rclk``, 1.5 to 1.8 um from
                                           their pins
Hold at the 524 macro inputs, FF           worst 16.6 ps, none failing
=========================================  ==================================

The hold margins (10 ps after the tree and after routing, release 1.0's)
were kept: the hold at the macro inputs was read again at FF from the new
arrivals and stays positive. The clock-gate check (``make POWER=lp
check_clock_gates``) holds every macro clock pin to a leaf of BUFx8 or
BUFx12 within 10 um of the pin, behind a gate that drives nothing else,
whose enable comes through buffers alone from the same driver as the
macro's ``ce_in`` (the report buffer's ``wen_in`` and ``ren_in``) and whose
test enable comes from ``scan_en``. It failed on the layout before the
leaf size was bounded (a BUFx4 leaf at ``u_h0_0``), and fails on the
sign-off faults ``macro_pin_on_tree`` and ``macro_gate_tied_on``.

20.4 Gate-enable timing
-----------------------

Each gate's clock arrives ahead of its registers', so its enable path
loses that difference. Every enable is timed at SS against the gate's own
clock, the report buffer's combinational write and read enables included
(review item L4). ``make POWER=lp unit_slack`` lists the worst enable
slack by unit on the released layout:

========  =========  ==========================================================  =============================================================
Unit      Slack, ps  Gate                                                        Start
========  =========  ==========================================================  =============================================================
apb           511.6  ``u_apb.u_status_send.u_data_gate.u_cell``                  ``u_apb.u_status_send.g_settle.settle_count[1]$_DFFE_PP_/QN``
input         296.4  ``u_input.u_stage0_gate.u_cell``                            ``srs_valid``
lanes         348.3  ``u_engine.g_lane[1].u_lane.g_slot[0].u_step_gate.u_cell``  ``u_engine.u_seq.step_load[1]$_DFF_P_/QN``
membank       493.7  ``u_membank.g_access[0].u_wdata_gate.u_cell``               ``u_input.h_wr_pair$_DFF_P_/QN``
pathfile      499.4  ``u_engine.u_pathfile.g_entry[48].u_entry_gate.u_cell``     ``u_engine.g_lane[0].u_lane.pf_wr_word[0]$_DFFE_PP_/QN``
peak           68.6  ``u_engine.u_peak.u_centre_gate.u_cell``                    ``u_engine.u_peak.centre[3]$_DFF_P_/QN``
report        200.7  ``u_report.u_words_gate.u_cell``                            ``rpt_ready``
seq           273.7  ``u_engine.u_seq.u_guard_gate.u_cell``                      ``u_engine.u_seq.found[0]$_DFFE_PP_/QN``
solver        317.7  ``u_engine.u_solver.u_norm_gate.u_cell``                    ``u_engine.u_solver.row_done$_DFF_P_/QN``
========  =========  ==========================================================  =============================================================

The least slack is the peak unit's centre gate, one of ECO 1's gates,
whose enable is a 36-bit compare of the new power against the centre
register. Of the new gates, the report unit's word gate, whose enable
comes from ``rpt_ready``, has 200.7 ps, and the report buffer's and the
SRAM gates' enables have more (the membank row lists ECO 1's write-data
gates, whose slack is the least of that unit).

20.5 Layout and figures
-----------------------

Synthesis gave 42,537 cells (ECO 1: 42,671), 7,754 flops and 144 clock
gates, and the floorplan of release 1.0's outline started at 54.1% of the
core, within a point of 54%, with the regions sized again from this
synthesis. The abstract equals release 1.0's byte for byte (drop-in
check), so the build takes release 1.0's slot.

.. figure:: layout_lp.png

   The low-power build's routed layout, run r68.

=================================  ======================  ======================
Figure                             ECO 1 (r20, r36)        Low-power build (r68)
=================================  ======================  ======================
Setup, func, SS / TT / FF          +64.0 / +211.1 /        +42.2 / +215.1 /
                                   +258.6 ps               +262.8 ps
Hold, every mode, worst (FF)       +3.2 ps                 +8.3 ps
Setup, shift and capture, SS       +471.3 and +471.3 ps    +586.0 and +586.0 ps
Synthesized cells                  42,671                  42,537
Cells after routing                48,963                  49,436 (SLVT 6.3%)
Clock gates                        119                     144
Wire length                        354,563 um              353,176 um
Insertion delay and skew, SS       312.6 and 59.9 ps       301.3 and 50.8 ps
Static drop, worst rail            1.09% (7.65 mV)         0.46% (3.23 mV)
Power on the workload, TT          64.83 mW                40.83 mW
Standard cells, TT                 15.04 mW                12.47 mW
=================================  ======================  ======================

Run r68 passed every check of the sign-off, 30 in all, with frozen,
antenna, levels and record not applicable (it wrote the record), and
every own check: the placement and path file checks, the clock check,
scan shift through all eight chains, the reset check, the hand-off SDC
and view checks, the risk-path report, the drop-in check and the
clock-gate check. Its eight project faults were caught: the four
own-check faults of release 1.0 on the build's files, the two clock-gate
faults, the late macro gate (bench, workload run) and the reset left out
of the pointer gate (four-state reset check of the synthesized netlist;
the bench alone does not catch it, section 20.1). The drop fell with the
power, to 0.46% of the supply against the build's share of 1.09%. The
first record run, r59, on the layout before the output buffers were
moved, passed the sign-off with 40.94 mW and failed only the view check
(section 20.3); release run r72 passed on the released layout (release
notes, section 10).

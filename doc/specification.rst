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
``LANES``                     3           3 or 4 allowed; 2 cannot meet section 9
Subcarriers per symbol (N)    1 to 1,024  two per memory word
Delay bins (B)                1 to 128    plus one guard bin at each end
Paths per estimate            1 to 8      programmed limit ``MAX_PATHS``
Path file                     1,904 bits  52 words, section 6
H and residual memories       6 x 256x64  three pairs of two macros
Report buffer                 128x64      sixteen reports of up to eight words
============================  ==========  =========================================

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

========  ============  ============
q         cos           sin
========  ============  ============
0         ``T[255-j]``  ``T[j]``
1         ``-T[j]``     ``T[255-j]``
2         ``-T[255-j]`` ``-T[j]``
3         ``T[j]``      ``-T[255-j]``
========  ============  ============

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
passes, and a lane whose bin lies beyond B idles. In the correlation step
the n + 1 jobs (the correlation, then the Gram entries of paths 0 to n-1)
are dealt to the lanes in order, ``ceil((n + 1) / L)`` passes. In
reconstruction, path i is taken by lane ``i mod L`` as its slot
``floor(i / L)``, and every subcarrier takes ``ceil((n + 1) / L)`` cycles,
one for each slot. The lanes' sums are added in a registered adder before
the subtraction.

6. Path file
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
The report assembly reads through the solver's read ports. A read address is
registered in the reader, decoded and multiplexed in the path file, and
captured by the reader's operand register at the next edge. A write is
visible to every read port from the cycle after its write edge. Two writes to
one word in one cycle never occur by construction of the schedule, and the
RTL asserts this. Each word has its own clock gate.

7. Memories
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

8. Clocks, resets and crossings
===============================

8.1 Clocks
----------

==========  ============  ==============  ================================
Clock       Mode func     Mode shift      Drives
==========  ============  ==============  ================================
``clk``     941 ps        10 ns           everything but the APB block
``pclk``    8 ns, async   10 ns           APB registers and their half of
                                          the handshakes
==========  ============  ==============  ================================

8.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other flop takes a synchronous reset
from its domain's synchronizer output, because ASAP7 has no scan flop with
an asynchronous reset. In test mode the synchronizer outputs are bypassed to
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
  (section 8.4).

8.3 Crossings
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

8.4 Configuration of an estimate
--------------------------------

The ``clk`` side keeps the last configuration received. At the first
accepted transfer of a symbol, the input copies that configuration, as held
in the cycle after that transfer, with the symbol's tag, beside the pair
that loads it. The estimate of that symbol
uses only the copy. A register write or a ``presetn`` during an estimate, or
while a loaded symbol waits, therefore changes only symbols whose first
transfer comes after the new configuration has arrived.

9. Cycle budget
===============

The budget below is for 816 subcarriers, 128 bins and eight paths with
``LANES`` = 3, at 16 cycles of overhead a pass (832 cycles a pass).

=====================================================  ======  =========
Step                                                   Passes  Cycles
=====================================================  ======  =========
Search, 8 iterations of ceil(130 / 3) = 44 passes      352     292,864
Correlation and Gram entries, n + 1 jobs in step n     15      12,480
Reconstruction, paths 1 to 7, ceil(n / 3) cycles each  7       9,904
Solver, peak and report (first estimate)                       2,110
Total                                                          317,358
=====================================================  ======  =========

That leaves 3.8% against the 330,000-cycle goal. The figure
``estimate_cycles`` counts from the cycle in which a pair is handed to the
sequencer to the cycle in which the estimate's last report word is accepted
with ``rpt_ready`` held high. A 5 ms period is 5,312,500 cycles, so fourteen
ports allow at most 379,464 cycles between the ends of successive estimates.
With two lanes the search alone would take 65 passes an iteration, 432,640
cycles, so ``LANES`` = 2 cannot serve fourteen ports.

.. ====================================================================
.. interface.rst    Ports, registers and report word of melrose_pxe
.. ====================================================================

===============================
Melrose-PXE interface
===============================

1. Ports
========

The ports of ``melrose_pxe`` are listed below. The SRS and report ports are
synchronous to ``clk`` and the APB ports to ``pclk``. Every handshake is
valid/ready: a transfer takes place at a rising edge where both are high, a
sender never waits for ready before raising valid, and it holds valid and
data until the transfer.

================  =====  ======  ====  ==================================================
Port              Dir    Width   Edge  Function
================  =====  ======  ====  ==================================================
``clk``           in     1       S     compute clock, southwest corner
``rst_n``         in     1       S     compute reset, active low
``pclk``          in     1       S     APB clock, asynchronous to ``clk``
``presetn``       in     1       S     APB reset, active low
``srs_valid``     in     1       W     subcarrier valid
``srs_ready``     out    1       W     subcarrier accepted
``srs_data``      in     56      W     y_I [15:0], y_Q [31:16], r_I [43:32], r_Q [55:44]
``srs_tag``       in     4       W     antenna port tag, taken at a symbol's first transfer
``srs_last``      in     1       W     last subcarrier of the symbol
``rpt_valid``     out    1       E     report word valid
``rpt_ready``     in     1       E     report word accepted
``rpt_data``      out    64      E     report word, section 5
``apb_psel``      in     1       S     APB select
``apb_penable``   in     1       S     APB enable
``apb_pwrite``    in     1       S     APB write
``apb_paddr``     in     12      S     APB byte address
``apb_pwdata``    in     32      S     APB write data
``apb_prdata``    out    32      S     APB read data
``apb_pready``    out    1       S     APB ready
``apb_pslverr``   out    1       S     APB error
``scan_en``       in     1       S     scan shift enable
``test_mode``     in     1       S     test mode, bypasses the reset synchronizers
``scan_in``       in     8       S     scan chain inputs
``scan_out``      out    8       S     scan chain outputs, low in the RTL
================  =====  ======  ====  ==================================================

2. SRS input
============

A symbol is a run of transfers ending with ``srs_last``. Its first transfer
is subcarrier 0, and its tag is the ``srs_tag`` of that transfer. The block
writes H of each subcarrier into the loading pair (specification, section 4.1).
When the last transfer of a symbol is accepted, the pair is loaded, and it is
handed to the sequencer at once if no estimate is running. Otherwise it waits
for the running estimate to end.

``srs_ready`` is low:

* while ``rst_n`` or its synchronizer holds the ``clk`` side in reset;
* after a ``clk`` reset, until the configuration has arrived: at most 40
  ``clk`` cycles plus 7 ``pclk`` periods after the later of the two
  releases, with both clocks running and ``test_mode`` low;
* from the cycle after the last transfer of a symbol that finds no free pair
  (one pair under estimation, the other loaded) until the running estimate
  ends.

Framing rules:

==========================================  =======================================================
Case                                        Outcome
==========================================  =======================================================
First transfers after ``rst_n`` release     discarded up to and including the first ``srs_last``;
                                            DROPPED counts one at that ``srs_last``
1,025th transfer without ``srs_last``       the symbol is dropped at that transfer; DROPPED counts
                                            one; transfers up to and including the next ``srs_last``
                                            are discarded
1,025th transfer with ``srs_last``          dropped and counted once; the discard ends with it
``srs_tag`` changes within a symbol         ignored; the first transfer's tag stands
==========================================  =======================================================

3. Report output
================

With ``rpt_ready`` held high, the last word of a report is accepted at most
T + 16 cycles after the later of the symbol's last transfer and the previous
report's last word, where T is the sum of the state durations of the
sequencer (specification, section 6.4).

Each estimate writes one report into the report buffer: one word per path in
the order of finding, or one word with path number 0 when no path was found.
The last word of a report has its last flag set. The buffer holds 128 words.
While it is full the sequencer waits, so a slow reader slows the estimates
but loses no word. ``rpt_valid`` is low while the ``clk`` side is in reset.

A ``rst_n`` assertion empties the buffer and the output register, so a
report that was being read is cut off without its last word. The first word
of every report has path number 1, or 0 for an empty report, so a receiver
that sees such a word while a report is open discards the open report.

4. Registers
============

The registers are 32 bits wide at word addresses. The APB block has no wait
states: ``apb_pready`` is high in every access phase from the second ``pclk``
edge after ``presetn`` rises (with ``test_mode`` high, as soon as
``presetn`` rises), so an access that starts right at the release can see
one or two wait states. ``apb_pslverr`` is high in the access phase of an access to
an address not listed below (including ``apb_paddr[1:0]`` not zero), of a
write of an out-of-range value (all 32 written bits count, so 0x100 is out
of range for BINS), and, in every configuration but ECO 2, of a write to a
read-only register. An access that ends in error changes no register, and
a read that ends in error returns zero. Unused bits read as zero.

The registers are listed below. RO marks a read-only register. A write to
one ends in error in release 1.0, the 1.2 GHz grade, ECO 1, the grade's
ECO 1 and the derivative. In ECO 2 it completes without an error and
changes nothing (section 4.1).

==========  ================  ======  ===========  =====================================================
Address     Name              Access  Reset        Content
==========  ================  ======  ===========  =====================================================
0x000       ``ID``            RO      section 4.1  block identifier, one value for each configuration
0x004       ``WINDOW``        RW      0x0000       [15:0] window start W, 1/64 sample; bits above
                                                   [15:0] are ignored
0x008       ``STEP``          RW      0x000080     [23:0] unit step u; bits above [23:0] are
                                                   ignored
0x00C       ``THRESHOLD``     RW      0x00001000   [31:0] stop threshold, compared with floor(P / 16)
0x010       ``BINS``          RW      128          [7:0] delay bins B, 1 to 128, else error
0x014       ``PATHS``         RW      8            [3:0] path limit, 1 to 8, else error
0x018       ``EARLY_GUARD``   RW      0            [3:0] earliest-path guard G, 0 to 15, else error,
                                                   in the configurations with the guard (section 4.1)
0x020       ``STATUS``        RO      0            [0] ``clk`` side holds a configuration, [1] estimate
                                                   running, [2] loaded symbol waiting
0x024       ``ESTIMATES``     RO      0            [15:0] estimates completed since ``rst_n``, wrapping
0x028       ``DROPPED``       RO      0            [15:0] symbols dropped since ``rst_n``, wrapping
==========  ================  ======  ===========  =====================================================

``EARLY_GUARD`` exists in ECO 1, the grade's ECO 1, the derivative and
ECO 2. In release 1.0 and the 1.2 GHz grade, 0x018 is an unmapped address,
and an access there ends in error. G acts only on the earliest flag of the
report word (section 5).

A write to a configuration register takes effect on the ``pclk`` side at
once, and reads return it from the next access. The whole configuration is
then sent to the ``clk`` side (specification, section 9.3). STATUS,
ESTIMATES and DROPPED are snapshots sent continuously from the ``clk`` side,
and read zero after ``presetn`` until the first snapshot arrives. While both
clocks run, a snapshot is at most 9 ``pclk`` periods plus 6 ``clk`` cycles
old, under 10 ``pclk`` periods at the rated clocks. After a reset of either
domain, reads can return a snapshot taken before that reset until 11
``pclk`` periods plus 35 ``clk`` cycles after its release. These figures
hold with ``test_mode`` low (specification, section 9.3). When the ``clk`` side has been
out of reset for at least 32 ``clk`` cycles, every access phase that starts at
or after the fifth ``pclk`` edge after ``presetn`` rises reads a snapshot. A configuration written in an
access phase has reached the ``clk`` side at most 10 ``pclk`` periods later,
when the ``clk`` side is out of reset, and is used from the next symbol
whose first transfer comes after that.

4.1 Configurations
------------------

Seven configurations are built from the same tree. They differ at the
registers only in the value of ``ID``, in whether ``EARLY_GUARD`` exists,
and in the response to a write to a read-only register (``ID``, STATUS,
ESTIMATES and DROPPED), as listed below. Configurations that read the
same ``ID`` have the same registers and reports, so software can take the
rules that apply from ``ID``.

============================  =======  ===================  ==========  ===============  ==============================
Configuration                 Release  Name                 ``ID``      ``EARLY_GUARD``  Write to a read-only register
============================  =======  ===================  ==========  ===============  ==============================
``melrose_pxe``               1.0      release 1.0          0x50580001  no               ends in error
``melrose_pxe_1200mhz``       1.1      1.2 GHz grade        0x50580001  no               ends in error
``melrose_pxe_eco1``          1.2      ECO 1                0x50580002  yes              ends in error
``melrose_pxe_1200mhz_eco1``  1.3      grade's ECO 1        0x50580002  yes              ends in error
``melrose_pxe_3lane``         1.4      derivative           0x50580003  yes              ends in error
``melrose_pxe_3lane_eco2``    1.5      ECO 2                0x50580004  yes              completes without an error
                                                                                         and changes nothing
``melrose_pxe_lp``            1.6      low-power build      0x50580002  yes              ends in error
============================  =======  ===================  ==========  ===============  ==============================

The low-power build (``POWER=lp``) has release 1.2's registers, reports
and cycle counts: its clock gates change no value seen at a port, so
software written for ECO 1 runs on it unchanged.

In ECO 2 a write to a read-only register is a complete access with
``apb_pslverr`` low. It changes no register, counter or snapshot, and sends
no configuration to the ``clk`` side, at any time, the first ``pclk`` cycle
after either reset included. A misaligned write next to a read-only
register, such as one at 0x001 or 0x022, addresses no register and ends in
error in every configuration, as does a write to an unmapped address and
one of an out-of-range value. Reads differ only in ``ID`` and at 0x018.
ECO 2 is release 1.5, commit ``61fe5dd``, signed off in its record run r52
and its release run r55.

5. Report word
==============

Each report word describes one path, with the fields below.

=========  =====  ============================================================
Bits       Width  Field
=========  =====  ============================================================
[63]       1      last word of the report
[62]       1      earliest path of the report
[61:58]    4      tag of the symbol
[57:54]    4      path number, 1 to 8 in order of finding; 0 for no path
[53:52]    2      estimate sequence number, counting from 0 after ``rst_n``
[51:34]    18     gain I
[33:16]    18     gain Q
[15:0]     16     delay, 1/64 sample
=========  =====  ============================================================

The word of an empty report has the last flag set, the tag, the sequence
number, and zero in every other field.

The earliest flag is set in one word of each report with paths. In release
1.0 and the 1.2 GHz grade it marks the path of smallest delay, and the
lowest path number among equal delays. In the configurations with
``EARLY_GUARD`` (section 4.1) it marks the path of smallest delay among the
paths that qualify under the guard G, with the same rule for equal delays.
G is the value of ``EARLY_GUARD`` that the symbol took at its first
transfer (section 4). Path 1 always qualifies. A later path qualifies when
G is 0, or when its power C is at least floor(C_1 / 2**G), where C_1 is
the power of path 1. C is the power of the strongest bin in the search
that found the path, a 36-bit value inside the block (specification,
section 16.1). With G = 0 the flag is that of release
1.0, and with any G it never marks a delay larger than that of path 1.

6. Requests that meet
=====================

The cases in which two requests can meet on one address or resource are
listed with their outcome.

===============================================================  ==========================================================
Case                                                             Outcome
===============================================================  ==========================================================
Configuration write during an estimate                           the estimate keeps the copy taken at its symbol's first
                                                                 transfer; later symbols use the new values
Configuration write while a symbol loads                         that symbol keeps its copy; the next symbol uses the new
                                                                 values if they arrived before its first transfer
Configuration write while a transfer is open                     the register holds the new value; it is sent once the
                                                                 open transfer completes
Two writes close together                                        the last value written is sent; an intermediate one may
                                                                 never reach the ``clk`` side
``EARLY_GUARD`` written during an estimate                       the estimate keeps the G of its copy, and later symbols
                                                                 use the new G
``EARLY_GUARD`` written while a symbol loads                     that symbol keeps the G of its copy, and the next symbol
                                                                 uses the new G if it arrived before its first transfer
``EARLY_GUARD`` write of 16 or more                              ends in error, and G keeps its value (all 32 written bits
                                                                 count)
Write to ``ID``, STATUS, ESTIMATES or DROPPED                    ends in error and changes nothing, except in ECO 2, where
                                                                 it completes without an error, changes nothing and sends
                                                                 no configuration (section 4.1)
Misaligned write next to a read-only register (0x001, 0x022)     ends in error in every configuration, ECO 2 included
Configuration write while the ``clk`` side is in reset           completes without error; sent when the ``clk`` side asks
``presetn`` asserted during an access phase                      ``apb_pready`` is low while the ``pclk`` side is in reset;
                                                                 the access completes after the release, against the
                                                                 reset values, and a write takes effect then
Access in the first ``pclk`` cycle after ``presetn`` alone ends  completes with up to two wait states (section 4), and a
                                                                 read returns the reset values, so ``EARLY_GUARD`` reads 0.
                                                                 The running estimate and a loaded symbol keep the G of
                                                                 their copies, and the reset configuration is sent once.
                                                                 A write to a read-only register follows section 4.1:
                                                                 an error, or in ECO 2 no error and no change
Access in the first ``pclk`` cycle after ``rst_n`` alone ends    completes without a wait state, because the ``pclk`` side
                                                                 was not reset, and ``EARLY_GUARD`` reads the value last
                                                                 written. A write completes without error and is sent when
                                                                 the ``clk`` side asks for the configuration after its
                                                                 reset. The first symbol estimated after the reset uses the
                                                                 G that the ``clk`` side then receives. A write to a
                                                                 read-only register follows section 4.1
STATUS read while a snapshot arrives                             returns the value held in the access phase, old or new
Report buffer full                                               the sequencer waits; no word is lost
Symbol ends while an estimate runs and a pair waits              ``srs_ready`` falls in the next cycle, section 2
``rst_n`` during a report                                        the report is cut off; section 3
Two path file writes to one word in one cycle                    never occurs; the RTL asserts it
Residual read and write                                          never in the same pass; the residual is written only in
                                                                 reconstruction, which reads H
===============================================================  ==========================================================

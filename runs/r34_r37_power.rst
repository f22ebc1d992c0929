.. ====================================================================
.. r34_r37_power.rst    Power split of the four configurations
.. ====================================================================

=======================================================
Runs r34 to r36: power split of the four configurations
=======================================================

The sign-off's power check takes each macro instance's power from its own
Liberty view and adds the limits' ``[power] macro_mw`` to it: 4 mW for each
``fakeram_256x64`` and 2 mW for the ``fakeregfile_128x64``, and 4.52 mW and
2.26 mW in the two configurations at 833 ps. Its drop analysis takes the
same sum for each macro. The recorded ``power_mw`` of each configuration
and its static drop therefore rest on both parts, and not on the assumed
figures alone. The recorded runs kept only the totals, so these runs
split them.

Runs r34 to r36 ran only the power check, one after the other, from the
project's root on the tree of commit ``8ed2e8d``, with the routed layouts
in ``build/<configuration>/final``:

::

   r34  signoff run signoff/melrose_pxe.toml --only power --out build/signoff/r34-power-melrose_pxe
   r35  signoff run signoff/melrose_pxe_1200mhz.toml --only power --out build/signoff/r35-power-melrose_pxe_1200mhz
   r36  signoff run signoff/melrose_pxe_eco1.toml --only power --out build/signoff/r36-power-melrose_pxe_eco1

Each took about six minutes and ended in the same way, as in run r34:

::

   PASS  power        4 of 4 items passed, 375 s
           note: the power of fakeram_256x64, fakeregfile_128x64 is only what Liberty
           and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=64.753
   SIGNOFF PARTIAL melrose_pxe (not signed off): 1 passed; not run: lock, design, ...

The grade's ECO needed no run of its own. Its sign-off folder still holds
the report of run r29. It is a whole sign-off without the release bars
that passed and whose record check wrote 14 figures to
``runs/signoff.csv``, it was written after commit ``77347e2`` and before
commit ``649c335`` committed those rows, and its final DEF is the one in
the build now. Run r37 was therefore not run.
ECO 1's folder held only a timing run that is in no record and has no
power figures, so run r36 was made for it.

Each ``power_mw`` equals its configuration's row in ``runs/signoff.csv``
to the last digit written (64.7529, 73.1837, 64.8329 and 73.2829 mW), so
the splits below are those of the recorded runs r06, r15, r20 and r29.
The macro parts come from ``power/instances.tsv`` and the limits, and
every figure is at TT on the workload. Parts are rounded one by one, so a
sum can differ by 0.01 mW.

=======================================  ============  ============  ============  ============
Figure, mW                               Rel. 1.0,     Grade,        ECO 1,        Grade's ECO,
                                         r34           r35           r36           r29
=======================================  ============  ============  ============  ============
Clock tree                               3.55          3.84          3.56          3.87
Sequential cells                         5.03          5.66          5.09          5.72
Combinational cells                      6.38          7.53          6.38          7.54
Standard cells                           14.96         17.03         15.04         17.13
Each SRAM, own view                      2.99 to 3.00  3.36 to 3.38  2.99 to 3.00  3.36 to 3.38
Report buffer, own view                  5.85          6.59          5.85          6.59
Macros, own views                        23.80         26.77         23.80         26.77
Macros, assumed by the limits            26.00         29.38         26.00         29.38
Macros as the sign-off takes them        49.80         56.15         49.80         56.15
Power on the workload (``power_mw``)     64.75         73.18         64.83         73.28
Leakage (``leakage_power_mw``)           1.04          1.05          1.04          1.05
Leakage of the standard cells            0.14          0.15          0.14          0.15
At the specification's macro power       40.96         46.41         41.04         46.51
=======================================  ============  ============  ============  ============

The leakage lies inside the other rows. Of each leakage figure, 0.90 mW
is the macros' own views (0.13 mW each) and the rest is the standard
cells'. The drop analysis thus takes each SRAM at 6.99 mW and the report
buffer at 7.85 mW at 941 ps, and at 7.88 mW and 8.85 mW at 833 ps. The
last row is an estimate. It adds the specification's 4 mW for each SRAM
and 2 mW for the report buffer (4.52 mW and 2.26 mW at 833 ps) to the
standard cells of the same run and leaves the macros' own views out.

Only the power check was run. The drop analysis was not run again, and no
drop was computed at the specification's macro power alone, since that
would change the limits. The static drops of the documents stay those of
runs r06, r15, r20 and r29, taken with the sums above, so they are
pessimistic against the specification's macro power. No limit, layout,
configuration or record was changed.

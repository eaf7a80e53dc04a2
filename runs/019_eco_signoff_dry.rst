.. ----------------------------------------------------------------------------
..  019_eco_signoff_dry.rst : first sign-off run of the ECO configuration
.. ----------------------------------------------------------------------------

===================================================
Run 019: first sign-off run of the ECO configuration
===================================================

The ECO configuration (``signoff/fcrx_trigger.toml``) was run once in full
on the working build, with the ECO layout of run 018 as the stage made it
before repair was added (the same 61 cells), the patched bench of run 016
and 8 cores, in 26 min. 29 checks passed and two failed:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 465 s
           fail listed: 1 frozen.except names that match no change: eco_trigger_*
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fcrx_trigger: run once with --record, and commit it
   SIGNOFF FAIL fcrx_trigger (not signed off): 29 passed; failed: frozen, record

Added cells are no change of a kept placement or clock tree, and the
command refuses an ``except`` name that matches no change. The added cells
are therefore named in the section's reason and listed in the ECO stage's
record, as the metal-only trial of run 013 named its spare. The record row
comes from the release run with ``--record``.

Every other check passed: bench, coverage, mutants, gate simulation,
equivalence with the patched netlist, rtl, crossings, timing, DRC, LVS,
antennas, IR drop and the three goals, among them
``bench_long_sequence_line_rate_pct`` 100. The main figures are given
below.

==================================  =================================
Figure                              Value
==================================  =================================
Setup slack, slow aged corner       +0.412 ns
Hold slack, fast / slow             +0.050 ns / +0.239 ns
Cells added, moved, removed         61, 0, 0
Clock skew, clock-pin slew          0.222 ns, 144 ps
Power (clock)                       38.44 mW (9.18 mW)
IR drop                             0.092%
Coverage, lines / branches          100% / 99.6%
Mutants, all / control              28 of 30 / 20 of 20
==================================  =================================

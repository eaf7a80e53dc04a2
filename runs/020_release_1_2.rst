.. ----------------------------------------------------------------------------
..  020_release_1_2.rst : release run of release 1.2
.. ----------------------------------------------------------------------------

================================
Run 020: release run of 1.2
================================

Release 1.2 is commit f65e87e: release 1.1 with the segment trigger counted
against the backing of all six credits, made as an all-layer ECO on the
final layout of release 1.1 (Specification, section 14). Its RTL, bench,
flow and sign-off files are those of commit 5aa6f48 and the commits before
it; f65e87e only adds the run table rows of runs 015 to 019. The release
run cloned the commit beside the project checkout, so that the lock was
compared, gave it an empty build folder of its own, and ran on 8 cores:

.. code-block:: text

   git clone <project checkout> <folder beside it>
   make signoff SIGNOFF_CORES=8
   signoff run signoff/fcrx_trigger.toml --release -j 8 --out build/signoff/release

A first start on commit 5aa6f48 was cut off by a restart of the machine
during the sign-off run of release 1.1; its layout and own checks of
release 1.1 were the same as those below. It left no verdict and is not
counted.

``make signoff`` started at 12:58 and took 45 min 13 s, with at most 7.6 GB
of memory: release 1.1 from synthesis to GDS, its hand-off views, own
checks and sign-off run; then the patched copy, its synthesis, the edit
lists made again and compared, the ECO stage, the views and own checks of
the ECO layout and the sign-off run of ``signoff/fcrx_trigger.toml``.

1  Release 1.1, rebuilt
=======================

The final DEF is byte for byte that of run 014 (SHA-256 68371fa4...), and
every own check passed. The sign-off run gave the figures of run 014:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 960 s
   SIGNOFF PASS fcrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2  ECO stage
============

.. code-block:: text

   eco/segment_trigger.eco equals the list made from the layout
   eco/segment_trigger_spares.eco equals the list made from the layout
   cell_eco: 61 cells added with repair, 100 nets to route
   cell_eco: router violations 0
   cell_eco: antenna violations 0
   cell_eco: added cells 61, cells of the start moved, resized or removed 0
   eco_timing: u_bufmgr.segment_needed$_DFF_PP0_/D setup slack 1.237 ns (slow), hold slack 0.347 ns
   eco_timing: block worst setup slack 0.429 ns, worst hold slack 0.088 ns
   eco_timing: transition, load and fanout violations 0

These are the lines of run 018. The stage took 15 s.

3  Own checks on the ECO layout
===============================

scan-sim, xcheck, check-floorplan, clock-report, trunk-report and
spare-check passed with the figures of release 1.1: insertion delay
2.323 ns, skew 0.405 ns, lead on the capture flops 0.252 to 0.265 ns,
8,821 trunk segments with the smallest spacing over long runs 0.560 um on
Metal4 and 0.540 um on Metal5, and the farthest register 315.1 um from a
cluster (bound 320 um). The ECO used no spare, so the spare check counts
all 702 as free. ``trigger-bench-sim``, the patched bench with the
project's probes, stands open as ``signoff/pending`` lists it:

.. code-block:: text

   segment: FIGURE page_wait_max_cycles 1 CASE DR17: FAIL (1 failures) FIGURE line_fifo_level_max 12 FIGURE header_stall_max_cycles 6 BENCH FAIL: 1 failures in run segment
   long_sequence: FIGURE long_sequence_line_rate_pct 100 FIGURE line_fifo_level_max 11 FIGURE header_stall_max_cycles 5 BENCH PASS
   open  trigger-bench-sim (listed in signoff/pending)

Every other run of that bench passed.

4  Sign-off of the ECO
======================

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 325 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fcrx_trigger: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of placement, clock tree, ports, pins and
outline, and counted 61 cells added, 0 removed, 0 resized and 0 moved. The
goals were ``bench_line_rate_pct`` 100, ``die_area_um2`` and
``bench_long_sequence_line_rate_pct`` 100. ``--record`` wrote the
``fcrx_trigger`` rows of ``runs/signoff.csv``, committed from this clone.

The sign-off command was then run with ``--release`` on the ECO
configuration in the same clone, with its own output folder:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 318 s
   PASS  drc          3 of 3 items passed, 1148 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcrx_trigger: 31 passed; not applicable: rebuilt, levels, faults

It took 19 min 20 s. The record check compared the figures with the
``fcrx_trigger`` rows that ``make signoff`` had just written.

5  Figures
==========

Timing, power, skew and slew are the sign-off command's; insertion delay,
skew (own), lead, trunks and spares are the project's reports; the trigger
path's flow slack is the ECO stage's. The patched netlist (31,427 logic
cells by the project's count) is only the reference of the equivalence
check; the layout is that of release 1.1 with 61 cells added.

===================================  =======================  =======================
Figure                               1.1 (this run)           1.2 (this run)
===================================  =======================  =======================
Placed cells                         49,046                   49,107
Utilization (sign-off)               56.7%                    56.7%
Setup, slow aged, func               +0.412 ns                +0.412 ns
Setup, slow aged, shift              +26.211 ns               +26.211 ns
Hold, fast                           +0.050 ns                +0.050 ns
Hold, slow                           +0.239 ns                +0.239 ns
Trigger register, setup, sign-off    +2.669 ns                +1.474 ns
Trigger register, hold, fast         +0.351 ns                +0.324 ns
Trigger register, setup, flow        +2.352 ns                +1.237 ns
core_clk insertion delay (own)       2.323 ns                 2.323 ns
core_clk skew (own, sign-off)        0.405 ns, 0.222 ns       0.405 ns, 0.222 ns
Clock-pin slew, typical              144 ps                   144 ps
Clock power, total power             9.15 mW, 37.25 mW        9.18 mW, 38.44 mW
Static IR drop                       0.091%                   0.092%
Wire length                          3.356 m                  3.359 m
Spares used, free                    0, 702                   0, 702
Coverage, mutants                    100%, 99.6%; 28/30,      100%, 99.6%; 28/30,
                                     20/20                    20/20
Line rate, workload, long sequence   100%, \-                 100%, 100%
DRC (main), LVS, antenna             0, clean, 0              0, clean, 0
===================================  =======================  =======================

The trigger register's setup slack falls by 1.195 ns in sign-off and stays
1.062 ns above the block's worst path, which the change does not touch.
The power figures are of each release's own workload run, which is not
the same activity: on the patched RTL the run ends after 8,336 core cycles
against 9,056 (72.6 us of activity against 78.6 us), for 2,790 nJ against
2,927 nJ. The same frames take less energy in a shorter time, so the mean
power is higher. Why the run ends sooner (the frames are sent at line rate
in both) was not traced.

6  Not checked here
===================

The kit's extra DRC rules are left out of both sign-off runs at this size;
run 012 gives them on the 1.1 GDS, with the latch-up part unfinished. They
were not run on the 1.2 GDS. The header stall of finding DR17 is open
(run 016).

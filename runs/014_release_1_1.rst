.. ----------------------------------------------------------------------------
..  014_release_1_1.rst : release run of release 1.1
.. ----------------------------------------------------------------------------

================================
Run 014: release run of 1.1
================================

Release 1.1 is commit 7381d3a: the function of release 1.0 with spare
cells in the layout, the trunk spacing at the wide-wire rule, a metal-only
ECO stage and a page-wait case that fails on the design before the ready
queue. The release run cloned that commit beside the project checkout, so
that the lock was compared, gave it an empty build folder of its own, and
ran on 8 cores:

.. code-block:: text

   git clone <project checkout> <folder beside it>
   make signoff SIGNOFF_CORES=8
   signoff run signoff/fcrx.toml --release -j 8 --out build/signoff/release

The release run was made twice. The first start, on commit 64daf3b, gave
SIGNOFF PASS from ``make signoff`` (38 min 42 s, 29 checks, every own
check passing) and from ``--release`` (28 min 40 s, 30 checks with the
record compared, the kit's extra rules left out as at a release of over
10,000 cells). The testbench then gained the strengthened page-wait case
of run 010, which changes the sign-off bench, coverage and mutant runs but
not the layout, so the run was made again on 7381d3a. The figures below
are those of the second start; the layout figures of both starts are the
same.

``make signoff`` on 7381d3a started at 07:51 and took 34 min 59 s, from
synthesis to GDS, the hand-off views, the own checks and the whole
sign-off run. The kit's extra DRC rules (run 012) ran beside it.

Verdicts
========

.. code-block:: text

   pass  scan-sim
   pass  xcheck
   pass  check-floorplan
   pass  clock-report
   pass  trunk-report
   pass  spare-check
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1594 s
   SIGNOFF PASS fcrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF of both starts is byte for byte that of run 011, whose
layout the extra DRC rules (run 012) and the ECO trial (run 013) read, and
the hand-off LEF of both starts is the same file. The GDS differ from run
011's only in their time stamps. Every sign-off figure of the two starts is
the same but the simulator's time. The figures of ``runs/signoff.csv`` were
recorded by the second start.

The sign-off command was then run with ``--release`` in the same clone,
with its own output folder, in 29 min 7 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fcrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the figures with those that ``make signoff`` had
just written, so it holds the two runs to each other. Nothing stands in
``signoff/pending``.

Figures against release 1.0
===========================

The table compares the release runs of 1.0 (run 007, commit a772c93) and
1.1. Timing, power, skew and slew are the sign-off command's; insertion
delay, skew (own), macro lead, trunks and spares are the project's reports.

===================================  =======================  =======================
Figure                               1.0 (run 007)            1.1 (run 014)
===================================  =======================  =======================
Logic cells (netlist)                31,510                   31,510
Spare cells, tie cells               none                     702 in 39 clusters, 273
Placed cells                         47,795                   49,046
Utilization (sign-off)               56.3%                    56.7%
Setup, slow aged, func               +0.402 ns                +0.412 ns
Setup, slow aged, shift              +26.461 ns               +26.211 ns
Hold, fast                           +0.062 ns                +0.050 ns
Hold, slow                           +0.268 ns                +0.239 ns
core_clk insertion delay (own)       2.296 ns                 2.323 ns
core_clk skew (own, sign-off)        0.437 ns, 0.256 ns       0.405 ns, 0.222 ns
Macro clock lead on capture flops    0.239 to 0.261 ns        0.252 to 0.265 ns
Clock-pin slew, typical              128 ps                   144 ps
Clock power, total power             9.78 mW, 37.92 mW        9.15 mW, 37.25 mW
Static IR drop                       0.110%                   0.091%
Wire length                          3.344 m                  3.357 m
Trunk segments                       8,634                    8,821
Trunk spacing, runs over 1 um        0.440 um (Metal5,        0.560 um (Metal4),
                                     14 under 0.48 um)        0.540 um (Metal5)
Trunk spacing, runs to 1 um          0.430 um (Metal4),       0.440 um (Metal4),
                                     0.420 um (Metal5)        0.480 um (Metal5)
Farthest register from a cluster     none                     315.1 um (bound 320 um)
Coverage, mutants                    100%, 99.6%; 28/30,      100%, 99.6%; 28/30,
                                     20/20                    20/20
DRC (main), LVS, antenna             0, clean, 0              0, clean, 0
===================================  =======================  =======================

The 1.0 trunk spacings are those of the present trunk report on the 1.0
layout (run 011); run 007 measured 0.430 um and 0.420 um against the old
0.42 um reading. The hold margin at the fast corner fell by 12 ps and
stays above 0, and clock power fell by 0.63 mW; neither was traced to a
cause.

Not checked here
================

The kit's extra DRC rules are left out of the sign-off run at this size;
run 012 gives them. Metal fill and the density rules belong to the chip.
The two mutant survivors and the open rows of the review table are those
that the README lists.

.. ----------------------------------------------------------------------------
..  034_release_1_4.rst : release run of release 1.4
.. ----------------------------------------------------------------------------

=====================================
Run 034: release run of release 1.4
=====================================

Release 1.4 is commit cf3d16e. The commit was cloned beside the project
checkout, so that the sign-off command compared the lock, which now holds
the testbench, with an empty build folder of its own, and built as a new
user would:

.. code-block:: text

   git clone <project> <clone>; cd <clone>; ln -s <empty folder> build
   make signoff
   signoff run signoff/fcrx.toml --release -j 8 --out build/signoff/release

The run was made twice. The first, on commit b791c4f, gave SIGNOFF PASS
with ``make signoff`` (18 min 59 s) and with ``--release`` (13 min 7 s).
CI on the following commits then failed the check of the placed design:

.. code-block:: text

   FAIL  every supply pin on its supply net (460 open)

The 230 buffers of the reset trees were created after the grid's global
connection and joined the supplies only at routing. Commit cf3d16e connects
them at placement; the final DEF that the flow then builds is the same
file (sha256 05a107ab...). The run was repeated on cf3d16e: ``make
signoff`` took 17 min 27 s on 8 cores and ended with exit status 0, and
``--record`` left ``runs/signoff.csv`` as the first run had written it.
``make signoff`` built the slot start (the floorplan of commit f65e87e in a
worktree), the block from synthesis to GDS and its hand-off views, ran the
own checks and then the whole sign-off run with ``--record``. The figures
below are those of the second run, equal to the first's.

1  Layout
=========

The final DEF (sha256 05a107ab...) is the same file as that of the working
build of runs 031 and 032, so the flow repeats exactly at its thread
counts. Flow timing at the final step: setup +0.400 ns, hold +0.073 ns; the
ECO stage set the macro leads by two delay stages each and routed 1
lowered trunk again in its first round, and its second round found none.
The reset trees reach the core reset's 1,289 pins 4 buffers deep, the line
and APB resets' 97 and 103 pins 3 deep.

2  Own checks
=============

Every own check passed: the scan shift through the 8 chains of the final
netlist (1,448 to 1,449 flops on ``core_clk``, 843 and 844 on ``line_clk``,
112 on ``apb_clk``), the four-state run, the floorplan and abstract rules,
the clock report (insertion delay 2.410 ns, skew 0.463 ns, lead on the
data-store capture flops 0.236 to 0.241 ns), the trunk report (983 trunk
nets, 9,452 segments; smallest spacing over long runs 0.560 um on Metal4
and 0.540 um on Metal5), the spare check (42 clusters of 17, 714 spares for
31,613 logic cells, 2.26%, farthest register 310.3 um), the bench with the
probes (12 runs, header stall at most 1, FIFO level at most 10, no
cut-off) and the proof.

3  Sign-off
===========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  power        5 of 5 items passed, 651 s
   PASS  clocks       22 of 22 items passed, 690 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcrx: 30 passed; not applicable: rebuilt, levels, faults, record

=======================================  =================================
Figure                                   Value
=======================================  =================================
Power on the workload, typical           28.89 mW: registers 15.11,
                                         clock network 7.48, other logic
                                         3.64, macros 2.66, leakage
                                         0.02 mW; 75,308 ns, 2,175 nJ
Workload length                          8,664 core cycles
                                         (``bench_cycles``)
Setup slack, slow aged, both modes       +0.392 ns (data store read)
Hold slack                               +0.035 ns (fast, a scan path
                                         into an exchange entry),
                                         +0.150 ns (typical), +0.271 ns
                                         (slow)
Recovery, removal                        +4.876 ns (slow); +1.059 ns
                                         (slow), +0.391 ns (fast)
Clock latency, skew (core_clk, slow)     2.134 ns, 0.265 ns
Clock-pin slew, typical                  95 ps
Worst data transition, slow              0.685 ns (limit 0.8)
IR drop                                  0.089% VDD, 0.076% VSS
DRC main rules, LVS, antennas            0 markers, clean, 0
Frozen against the 1.2 floorplan         ports, pins, pin order and
                                         outline: 0 changes
Coverage                                 99.9% lines, 98.0% branches
Mutants                                  28 of 30, 20 of 20, against the
                                         locked testbench
RTL check                                9,032 of 9,038 next states
                                         proved; 6 (u_xchg.free_entries)
                                         on 64 random runs of 20,000 cycles
=======================================  =================================

The goals checked were the long-sequence line rate of 100%, the power of
at most 33.0 mW and ``bench_cycles`` of exactly 8,664, besides the
specification's own. ``make write-port-hold`` on the working build's
parasitics of the same layout gave the write port's worst fast-corner hold
as 0.0687 ns at ``A_DIN[2]`` of bank 2, half 1, and 0.1102 ns at
``A_ADDR[4]`` of bank 1, half 0 (DR28).

The sign-off command with ``--release`` on the same build, with the
record that ``--record`` had just written, took 15 min 11 s:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fcrx: 31 passed; not applicable: rebuilt, levels, faults

Its notes say that the kit's extra rules were not run, since the block is
a release of over 10,000 cells, and that density was not checked.

4  Against release 1.3
======================

Power on the workload falls from 37.83 to 28.89 mW, over the same run of
75.3 us: registers by 7.34 mW and the clock network by 1.54 mW (by unit in
run 031, whose per-instance power is that of this layout). Setup falls
from +0.400 to +0.392 ns, on the same data store read; fast hold from
+0.040 to +0.035 ns, now on a scan path, while the write port's worst went
from 0.040 to 0.069 ns. Recovery and removal gain from the reset trees.
Coverage falls from 100% and 99.6% to 99.9% and 98.0%, with the new gated
code. The figures that ``--record`` replaced are in ``runs/signoff.csv``.

5  Not done
===========

The kit's extra DRC rules are not part of this run; ``make drc-extra`` ran
them on tiles of the GDS of the same final DEF (run 033). Fill and density
are left to the chip. The line-rate loss that the cycle model finds at some
port phases (DR29) has no bench case, and the locked testbench takes none.

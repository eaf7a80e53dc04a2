.. ----------------------------------------------------------------------------
..  027_release_1_3.rst : release run of release 1.3
.. ----------------------------------------------------------------------------

=====================================
Run 027: release run of release 1.3
=====================================

Release 1.3 is commit 398e3bd. The commit was cloned beside the project
checkout, so that the sign-off command compared the lock, with an empty
build folder of its own, and built as a new user would:

.. code-block:: text

   git clone <project> <clone>; cd <clone>; ln -s <empty folder> build
   make signoff
   signoff run signoff/fcrx.toml --release -j 8 --out build/signoff/release

``make signoff`` took 28 min 44 s on 8 cores and ended with exit status 0.
It built the slot start (the floorplan of commit f65e87e in a worktree),
the block from synthesis to GDS and its hand-off views, ran the own checks
and then the whole sign-off run with ``--record``.

1  Layout
=========

The final DEF (sha256 ebc6ec62...) is the same file as that of the working
build of runs 024 and 025, so the flow repeats exactly at its thread
counts. Flow timing at the final step: setup +0.413 ns, hold +0.078 ns; the
ECO stage's first round routed 1 tapered trunk and 43 near it again, and
its second round found none.

2  Own checks
=============

Every own check passed: the scan shift through the 8 chains of the final
netlist, the four-state run, the floorplan and abstract rules, the clock
report (insertion delay 2.326 ns, skew 0.418 ns, lead on the data-store
capture flops 0.240 to 0.248 ns), the trunk report (807 trunk nets, 8,121
segments; smallest spacing over long runs 0.560 um on Metal4 and 0.540 um
on Metal5), the spare check (42 clusters of 17, 714 spares for 31,506 logic
cells, 2.27%, farthest register 295.8 um), the bench with the probes (12
runs, header stall at most 1, FIFO level at most 10, no cut-off) and the
proof.

3  Sign-off
===========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 268 s
   PASS  slack        39 of 39 items passed, 356 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   N/A   record       24 figures were written to runs/signoff.csv
   SIGNOFF PASS fcrx: 30 passed; not applicable: rebuilt, levels, faults, record

=======================================  =================================
Figure                                   Value
=======================================  =================================
Setup slack, slow aged, both modes       +0.400 ns
Hold slack                               +0.040 ns (fast), +0.124 ns
                                         (typical), +0.214 ns (slow)
Clock latency, skew (core_clk, slow)     2.098 ns, 0.243 ns
Clock-pin slew, typical                  124 ps
Worst data transition, slow              0.671 ns (limit 0.8)
IR drop                                  0.082% VDD, 0.080% VSS
Power on the workload, typical           37.83 mW, clock 9.02 mW,
                                         75,308 ns, 2,849 nJ
DRC main rules, LVS, antennas            0 markers, clean, 0
Frozen against the 1.2 floorplan         ports, pins, pin order and
                                         outline: 0 changes
Coverage                                 100% lines, 99.6% branches
Mutants                                  28 of 30, 20 of 20
RTL check                                9,032 of 9,038 next states
                                         proved; 6 (u_xchg.free_entries)
                                         on 64 random runs of 20,000 cycles
=======================================  =================================

The sign-off command with ``--release`` on the same build, with the
record that ``--record`` had just written, took 20 min 11 s:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fcrx: 31 passed; not applicable: rebuilt, levels, faults

Its notes say that the kit's extra rules were not run, since the block is
a release of over 10,000 cells, and that density was not checked.

4  Against release 1.2
======================

Setup falls from +0.412 to +0.400 ns and fast hold from +0.050 to
+0.040 ns; the worst setup path is still the data store read. Power on
the workload falls from 38.44 to 37.83 mW, over a run of 75.3 us against
72.6 us: the cut rule of 1.3 makes 6 cuts in the workload where 1.2 made
12, so the host reads the last sequence's pages later (run 021). The
figures that ``--record`` replaced are in ``runs/signoff.csv``.

5  Not done
===========

The kit's extra DRC rules are not part of this run; ``make drc-extra``
ran them on tiles of the GDS of the same final DEF (run 026, 0 markers).
Fill and density are left to the chip.

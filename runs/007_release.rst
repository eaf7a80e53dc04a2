.. ----------------------------------------------------------------------------
..  007_release.rst : release run of FCRX 1.0
.. ----------------------------------------------------------------------------

=====================================
Run 007: release run of FCRX 1.0
=====================================

``make signoff`` was run once on a clean clone of commit a772c93, laid
beside the project checkout so that the lock was compared, with an empty
build folder of its own. It rebuilt the block from the RTL to GDS and the
hand-off views, ran the project's own checks and then the whole sign-off
command on 8 cores in both modes at the slow, typical and fast corners.
It took 42 minutes 20 seconds in all, about 5 of them for the flow to GDS.

The sign-off command gave SIGNOFF PASS on 29 checks, the lock included,
and every own check passed, so the block is signed off at this commit.
signoff/pending is empty.

A first start of the same run on commit 75e2b88 was stopped after the own
checks, because its pending list still held the trunk row that the own
check no longer failed. Its layout and DEF equal those of this run (the
GDS files differ only in their time stamps), and run 008 reads its GDS.

Own checks
==========

.. code-block:: text

   pass  scan-sim          8 chains, 1,447 / 1,447 / 1,447 / 1,447 / 1,447 / 843 / 844 / 112 flops
   pass  xcheck
   pass  check-floorplan   with the hand-off LEF: 339 pins on their edges and layers
   pass  clock-report      insertion delay 2.296 ns (limit 3.0), skew 0.437 ns (limit 0.6),
                           lead on capture flops 0.239 to 0.261 ns
   pass  trunk-report      814 trunk nets, 8,634 segments
     trunk       Metal5    127762.0 um
     trunk       Metal4    117781.6 um
     spacing     Metal4      0 under 0.420 um        0.0 um, smallest 0.430 um
     spacing     Metal5      0 under 0.420 um        0.0 um, smallest 0.420 um

Sign-off command
================

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, crossings, coverage,
         antenna, placement, grid, parasitics, electrical, slack, power,
         corners, routing, ir, constrained, clocks, exceptions, sdc, macros,
         gatesim, rtl, lvs, mutants, drc, goals
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
         note: survivor 19 (all): rtl/fcrx_reset_sync.sv:15: u_core_reset.stage1 is never reset
         note: survivor 27 (all): rtl/fcrx_xchg.sv:491: u_xchg.free_entries is never reset
         note: not a full proof: 6 of 30124 compare points rest on 20000 random cycles (u_xchg.free_entries[0] ...)
   SIGNOFF PASS fcrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
=======

=============================================  ================  =============
Figure                                         Run 005           Run 007
=============================================  ================  =============
Logic cells (synthesis, buffers and ties       31,331            31,510
aside)
Setup slack, slow corner, aged                 +0.358 ns         +0.402 ns
Hold slack, fast corner                        +0.054 ns         +0.062 ns
Hold slack, slow corner                        +0.308 ns         +0.268 ns
core_clk insertion delay (own script)          2.462 ns          2.296 ns
core_clk skew (own script / sign-off)          0.456 / 0.238 ns  0.437 / 0.256 ns
Clock-pin slew, typical corner                 104 ps            128 ps
Static IR drop                                 0.072%            0.110%
Power on the workload, typical corner          36.98 mW          37.92 mW
Placed cells, utilization                      49,196, 57%       47,795, 56%
Line rate (workload run)                       100%              100%
Coverage, lines and branches                   100%, 99.6%       100%, 99.6%
Mutants caught (all, control)                  28/30, 20/20      28/30, 20/20
Trunk segments off the rule                    4 (2.9 um)        0
DRC (main rules), LVS, antennas                0, clean, 0       0, clean, 0
=============================================  ================  =============

The simulator bench runs of CI bind the FIFO level and page-wait probes:
the worst write-side level is 11 words (table run) against the budget of
15, and the page-wait case of the segment run sees a longest wait of 1
core cycle against its bound of 1 (run 006 tree, same RTL and bench).

Not run or open
===============

The kit's extra DRC rules are left out of this run, as the sign-off command
does at a release of a block over 10,000 cells. They were run on the same
GDS in run 008. The density rules and metal fill are left to the chip. The
double spacing of the trunks is held by the project's trunk report, not by
the sign-off command. Two mutants survive within the bars.

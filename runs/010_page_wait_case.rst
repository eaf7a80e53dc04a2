.. ----------------------------------------------------------------------------
..  010_page_wait_case.rst : page-wait case and FIFO probe on the old arbiter
.. ----------------------------------------------------------------------------

=======================================================
Run 010: the page-wait case on the two-page ready queue
=======================================================

The segment run's page-wait case and the line FIFO level probe were written
after the ready queue of the page link table grew to four pages (commit
9711591). They had never run on the design before it, the RTL frozen at
commit c8a47ca, whose wait for a free page the Specification, section 11.1,
derives as up to 6 core cycles, where the FIFO margin of that design
allowed 2. This run takes the
bench and probes of commit 169f5ef, unchanged, to that RTL, and then to the
present RTL.

Between c8a47ca and 169f5ef, ``rtl/`` differs in ``fcrx_bufmgr.sv`` alone,
and its ports are the same. The page probe binds to ``alloc_request`` and
``alloc_grant`` of the sequence unit, whose ports did not change, so the
same probe measures both designs with the same figure, message and
plusargs. A second probe, ``tests/cases/old_page_arbiter_probe.sv``, binds
to the buffer manager of either design and prints, as notes, the fewest
ready pages and free-list pages that a port finds when it asks once the
fill counter is used up, the fewest core cycles from a port's grant to its
next request, and the state behind every request that goes more than one
cycle without a page. It sets no figure and checks nothing.

Commands
========

Each command was run from the working tree of 169f5ef, whose ``rtl/``,
``tb/``, ``design.json`` and ``signoff/`` match the commit. The simulator
was held to 2 threads by giving ``SIM_FLAGS`` on the make command line.

.. code-block:: text

   git archive c8a47ca rtl design.json | tar -x -C <old folder>
   make bench-sim BUILD=<old folder> RTL_FILES="<the files of design.json under <old folder>/rtl>"
   make bench-sim BUILD=<old folder>/arb RTL_FILES=... \
     BENCH_PROBES="tb/fcrx_tb_probe.sv tests/cases/old_page_arbiter_probe.sv"
   make bench-sim BUILD=<build folder>
   make bench-sim BUILD=<build folder>/arb \
     BENCH_PROBES="tb/fcrx_tb_probe.sv tests/cases/old_page_arbiter_probe.sv"
   make bench-probes-bad BUILD=<build folder>
   signoff run signoff/fcrx.toml --only lock,design,bench,coverage,mutants -j 2 \
     --out <build folder>/signoff/function

The last line is the command of ``make function`` with ``-j 2`` added,
since that target passes no core count.

Both designs with the bench as committed
========================================

Every run passed on both designs. The table gives, for each run, the
longest page wait of the page probe, the largest line FIFO level counted at
the write side, and the fewest ready pages that a port found when it asked
after the fill counter was used up, with the free-list length at that
request. The dsc_stall and apb runs hand out no more than 256 pages.

==========  ============  ============  ==========  ==========  =====================  =====================
Run         Wait, old     Wait, new     FIFO, old   FIFO, new   Fewest ready, old      Fewest ready, new
==========  ============  ============  ==========  ==========  =====================  =====================
workload    1             1             8           8           1 (list 131)           3 (list 129)
dsc_stall   0             0             4           4           \-                     \-
errors      1             1             8           8           2 (list 254)           4 (list 252)
table       1             1             11          11          1 (list 254)           1 (list 0)
segment     1             1             9           9           1 (list 62)            3 (list 60)
skew        1             1             8           8           1 (list 214)           3 (list 211)
credits     1             1             8           8           1 (list 184)           3 (list 182)
reset_line  2             2             8           8           0 (list 0)             0 (list 0)
reset_core  1             1             8           8           1 (list 61)            3 (list 59)
reset_apb   1             1             8           8           1 (list 222)           3 (list 220)
apb         0             0             8           8           \-                     \-
==========  ============  ============  ==========  ==========  =====================  =====================

The page-wait case of the segment run saw a longest wait of 1 cycle on the
old design, against its bound of 1, and passed. The fewest cycles from a
port's grant to its next request were 15, in the errors run, on both
designs.

The case cannot reach the old design's fault while backing holds. The
six-cycle wait of section 11.1 starts with both ports asking while the
ready queue is empty. Each port asks at most once in 10 core cycles, the
two-page queue is refilled from the free list at one page every 4 cycles,
and the free pages cover the backing of every frame in flight. A port
therefore always found at least one ready page on the old design (the
table above, every run but reset_line). This is an argument and the
measurement of 11 runs, not a proof.

The one wait of 2 cycles, in the reset_line run, is the same on both
designs and falls in the case DR3, after a line reset with backing short.
Port A asked for the last ready page with the free list empty, port B asked
in the same cycle, waited one cycle behind A and was cut off in the next:

.. code-block:: text

   NOTE     74539.260 ns  arbiter probe: port A asks, 1 pages ready and 0 on the free list (fewest so far)
   NOTE     74547.628 ns  arbiter probe: port B without a page for 2 cycles, cut off; 0 pages ready, 0 on the free list, no pop in flight

The reset_line run does not check the page wait against its bound, so it
passes.

Line reset with backing short
=============================

A trial phase was added to the page-wait case in a copy of the bench, after
its contention part: with page returns held, the ports send four maximum
frames each until six credits are withheld and 25 pages are free, the line
is reset, both ports send three maximum single-frame sequences whose
outcome is left open, and the host returns one page every N core cycles
for 20 us before the rest go back. The phase adds about 50 us to the
segment run. The table gives the longest page wait of each design for each
return pace, and in parentheses the waits of more than one cycle in which
the buffer manager held the port waiting.

==============  ====================  ====================
Return pace     Old design            Present design
==============  ====================  ====================
10 cycles       1                     1
13 cycles       2 (1 held)            2
16 cycles       2                     2
19 cycles       2                     2
22 cycles       2                     2
25 cycles       2 (1 held)            2
28 cycles       2                     2
31 to 40        1                     1
==============  ====================  ====================

At paces of 13 and 25 cycles the old design held a port waiting for two
cycles. Port A took the last ready page, and port B asked in the next cycle
and found the queue empty and one returned page on the free list, whose
pop waited a cycle behind A's link write. The present design cuts B off at
once in that case. No other pace of this trial showed a wait for the free
list. The case then failed on the old design:

.. code-block:: text

   NOTE    360833.644 ns  arbiter probe: port B asks, 0 pages ready and 1 on the free list (fewest so far)
   NOTE    360842.012 ns  arbiter probe: port B without a page for 2 cycles, waiting; 0 pages ready, 1 on the free list, no pop in flight
   NOTE    368950.604 ns  arbiter probe: port B without a page for 2 cycles, cut off; 0 pages ready, 0 on the free list, no pop in flight
   FIGURE page_wait_max_cycles 2
   FAIL    383788.100 ns  page wait: a port waited 2 core cycles for a page, bound 1
   CASE page wait: FAIL (1 failures)

The present design failed in the same trial, at every pace from 13 to 28
cycles, on the pattern of the reset_line run. A port that waits one cycle
behind the other port and then finds the queue empty is cut off in the
next cycle, so it goes two cycles without a page and its FIFO reads pause
for both:

.. code-block:: text

   NOTE    368950.604 ns  arbiter probe: port B without a page for 2 cycles, cut off; 0 pages ready, 0 on the free list, no pop in flight
   FIGURE page_wait_max_cycles 2
   FAIL    383788.100 ns  page wait: a port waited 2 core cycles for a page, bound 1
   CASE page wait: FAIL (1 failures)

A second trial started port B one line cycle after port A, to keep the
ports out of the same cycle. It did not hold them apart: at paces of 13 to
28 cycles both designs again failed on the pattern above, and only at 34
cycles did the old design fail (a held wait of 2 cycles) while the present
one passed, which is one alignment rather than a case. No trial pace
separated the two designs robustly, so the phase was not added to the
bench, and the page-wait case is unchanged. The RTL assertion of the
buffer manager, which holds the cycles of ``alloc_wait`` to one, passed in
every run of the present design, because the cut-off cycle has no
``alloc_wait``. The line FIFO level stayed at 9 words on both designs in
every trial.

Present design
==============

The simulator runs and the sign-off command's function checks passed on
the present design with the bench as committed:

.. code-block:: text

   segment: FIGURE page_wait_max_cycles 1 FIGURE line_fifo_level_max 9 BENCH PASS
   table: FIGURE line_fifo_level_max 11 BENCH PASS
   workload refused +fifo_level_limit=4, as it must
   segment refused +page_wait_bound=0, as it must

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 857 s
   SIGNOFF PARTIAL fcrx (not signed off): 5 passed

The figures match those of the release. Its simulator figures are those
of the run 006 tree, as the record of run 007 gives them.

========================================  ====================  ====================
Figure                                    Release               Run 010
========================================  ====================  ====================
Bench runs passed                         11 of 11              11 of 11
Line FIFO level, largest (simulator)      11 words (table)      11 words (table)
Page wait, page-wait case (simulator)     1 cycle               1 cycle
Coverage, lines                           100%                  100% (1,197 of 1,197)
Coverage, branches                        99.6%                 99.6% (494 of 496)
Mutants caught, all                       28 of 30              28 of 30
Mutants caught, control                   20 of 20              20 of 20
========================================  ====================  ====================

The two branches missed and the two surviving mutants (the first stage of
the core reset synchronizer and the free-entry count without reset) are
those of run 007. The sign-off command's bench runs took 9.5 s together,
against 40 s allowed.

Not checked or open
===================

* The page-wait case has still not been seen to fail on the fault it was
  written for. While backing holds, the two-page queue was never empty
  when a port asked, so the six-cycle wait was not reached, and the case
  can fail only through its lowered bound (``make bench-probes-bad``).
* The line FIFO level probe was not seen to fail on the old design. Its
  largest level was the same on both designs in every run.
* After a line reset with backing short, the present design leaves a port
  two cycles without a page (one cycle of wait, then the cut-off cycle).
  The FIFO budget of section 11.1 counts one cycle. With the worst header
  stall, two cycles give 13 core cycles of pause, in which 12 words can
  arrive, so the write side can count 16 words with the end word, the
  whole depth. This was seen in the reset_line run and in every trial pace
  from 13 to 28 cycles, with a largest level of 9 words, and is not checked
  against a bound in any committed run.
* The old design held a port waiting two cycles in two trial paces. No run
  showed the six-cycle wait that section 11.1 derives.
* The arbiter probe and the trial phase were run in the simulator only,
  with one seed. The sign-off command's bench binds no probe.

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

Strengthened case
=================

The page probe now measures the wait as section 5.7 defines it. A port
waits in each cycle in which it asks and gets neither a page nor a cut-off,
that is while the buffer manager holds ``alloc_wait``. A cycle in which it
asks and gets neither a page nor a wait is the cut-off, which ends the
request and is counted apart, with no bound, as ``FIGURE page_cutoffs``.
Held cycles before a cut-off still count as a wait. The probe now binds
``alloc_wait`` of the sequence unit as well, whose ports are the same on
both designs. The failure message and ``+page_wait_bound`` are unchanged,
and the line FIFO level probe and its limit of 15 words are untouched.

The page-wait case of the segment run ends with the line reset phase of
the trial above, run 18 times: return gaps of 12, 15, 18, 21, 24 and 27
core cycles after each taken return, with port B started 0, 1 and 2 line
cycles after port A, and 12 us of paced returns in each. The page-wait
bound applies to the whole case. The segment run now ends at 1,199 us of
simulated time instead of 383 us, and its watchdog was raised from 800 us
to 1,600 us.

Commands
--------

Each command was run from the working tree of c148537 with the changed
``tb/`` files, with the simulator at 4 threads (the flags of the make
include).

.. code-block:: text

   make bench-old-arbiter BUILD=<build folder>/old
   make bench-sim BUILD=<build folder>/new
   make bench-probes-bad BUILD=<build folder>/new
   signoff run signoff/fcrx.toml --only lock,design,bench,coverage,mutants -j 4 \
     --out <build folder>/function

Old design
----------

The segment run failed on the RTL of c8a47ca, and every other run passed.
Three of the 18 line resets held a port for 2 cycles while a returned page
sat on the free list:

.. code-block:: text

   NOTE    601321.596 ns  arbiter probe: port A without a page for 2 cycles, waiting; 0 pages ready, 1 on the free list, no pop in flight
   NOTE    622408.100 ns  page wait after line reset, gap 27, offset 0: longest so far A 2, B 1; cut off A 7, B 10
   NOTE    708231.164 ns  arbiter probe: port B without a page for 2 cycles, waiting; 0 pages ready, 1 on the free list, no pop in flight
   NOTE    995379.084 ns  arbiter probe: port B without a page for 2 cycles, waiting; 0 pages ready, 1 on the free list, no pop in flight
   NOTE   1198848.100 ns  page wait: longest A 2, B 2 core cycles; cut off A 21, B 28
   FIGURE page_wait_max_cycles 2
   FIGURE page_cutoffs 49
   FAIL   1198848.100 ns  page wait: a port waited 2 core cycles for a page, bound 1
   CASE page wait: FAIL (1 failures)
   segment: FIGURE page_wait_max_cycles 2 CASE page wait: FAIL (1 failures) FIGURE line_fifo_level_max 9 BENCH FAIL: 1 failures in run segment

Present design
--------------

Every run passed, and both bad limits were refused:

.. code-block:: text

   NOTE   1198848.100 ns  page wait: longest A 1, B 1 core cycles; cut off A 21, B 28
   segment: FIGURE page_wait_max_cycles 1 FIGURE line_fifo_level_max 9 BENCH PASS
   FAIL   1198848.100 ns  page wait: a port waited 1 core cycles for a page, bound 0
   workload refused +fifo_level_limit=4, as it must
   segment refused +page_wait_bound=0, as it must

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 597 s
   SIGNOFF PARTIAL fcrx (not signed off): 5 passed

The table compares the figures with the sign-off run above. The page-wait
figures are those of the page probe in ``make bench-sim`` and
``make bench-old-arbiter``.

========================================  ====================  ====================
Figure                                    Run 010, above        Strengthened case
========================================  ====================  ====================
Bench items passed                        16 of 16              16 of 16
Bench simulation time, all runs           9.5 s                 11.7 s
Coverage, lines                           100% (1,197/1,197)    100% (1,197/1,197)
Coverage, branches                        99.6% (494/496)       99.6% (494/496)
Mutants caught, all                       28 of 30              28 of 30
Mutants caught, control                   20 of 20              20 of 20
Page wait, segment, present design        1 cycle               1 cycle
Page wait, segment, old design            1 cycle (pass)        2 cycles (fail)
Page cut-offs, segment, present design    not counted           49
Page wait, reset_line, both designs       2 cycles              1 cycle
Page cut-offs, reset_line, both designs   not counted           4
Line FIFO level, segment, both designs    9 words               9 words
Line FIFO level, largest, both designs    11 words (table)      11 words (table)
========================================  ====================  ====================

The 2-cycle wait of the reset_line run is now a 1-cycle wait and a cut-off
on both designs, as the arbiter probe had shown. The missed branches and
surviving mutants are those of run 007.

Choice of gaps and offsets
--------------------------

One line reset at one gap and offset does not separate the designs. With
the probe above and the single line reset of the trial phase (20 us of
paced returns), the old design failed in 10 of 115 trials: at gaps 13 and 25 with offset 0 (gaps 10 to
40), at 11, 12 and 15 with offset 1, and at 14, 15, 20, 22 and 29 with
offset 2 (gaps 10 to 30). Offsets of 3 and 5 line cycles never failed,
since the ports then no longer ask in neighbouring cycles. The present
design passed at every gap from 10 to 40 with offset 0, with a longest wait
of 1 cycle. Single line resets at offsets 1 to 5 were not run on it.

The 18 line resets in a row were then run with the start of the phase
moved by 1 to 8 line cycles (9.4 ns to 75.3 ns), which changes the phase
of the core clock against the line clock. The old design failed at all 9
starts, with a longest wait of 2 or 3 cycles, and the present design passed
at all 9 with 1 cycle. The 9 starts gave only two distinct runs (49 or 47
cut-offs), so they show two alignments of the clocks rather than nine.

Not checked or open
-------------------

* The case fails on the old design through held waits of 2 and 3 cycles
  after a line reset with backing short. The six-cycle wait of section
  11.1, with backing in place and a stalled header, was still not reached.
* The line FIFO level probe was still not seen to fail on the old design.
  Its largest level stayed 9 words in the segment run on both designs.
* The old design's failure rests on 3 of 18 line resets in this order of
  the bench. A change of the traffic before the phase can move the clock
  alignment at which the ready queue runs empty, and the case should then
  be run again on the old design (``make bench-old-arbiter``).
* The shifted starts and the single-reset sweeps ran in a copy of the phase
  with plusargs for the gap, offset and start, which the committed bench
  does not have. All runs used one seed.
* The probe trusts ``alloc_wait`` to tell a held cycle from a cut-off. On
  the present design this is the signal that makes the sequence unit roll
  the frame back, and the RTL assertion of the buffer manager bounds the
  same signal.
* Row CR10 of the design review is not updated here.

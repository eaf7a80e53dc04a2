.. ----------------------------------------------------------------------------
..  023_bench_1_3.rst : bench of release 1.3 and its directed cases
.. ----------------------------------------------------------------------------

===============================================
Run 023: bench of release 1.3, directed cases
===============================================

The bench of release 1.3 (commit 4edbcfc) was written from the
Specification and the Interface by another author than the RTL's. Its
probes follow the bounds of the Specification: a header waits at most 1
core cycle (section 3) and the write side counts at most 12 words
(section 11.1). A new probe on the front end counts frames cut off for lack
of line FIFO room and fails the run on any. The new cases sit in the
segment run, so the bench keeps 12 runs.

1  Cases
========

=====  ============================================================  =================================
Case   Stimulus                                                      Checks
=====  ============================================================  =================================
DR17   The case of run 016 (a cut, the other port's end, a final     Header stall against the bound;
       descriptor), 2 x 16 trials; its sequence needs a descriptor   it no longer requires the
       read while a header waits, which release 1.3 forbids          sequence to form
DR20   20 open sequences of one full page plus 4 bytes keep cuts     Cut-offs from the A and B
       wanted; cuts wait behind a stalled host, which is let go 0    rollback counters over APB,
       to 2 core cycles after the frames are queued. Both ports      so the sign-off bench counts
       then send a 4-byte frame and a 2,112-byte frame, B 0 or 2     them too; FIFO level, stall and
       line cycles apart, at all 8 phases of the line clock against  page wait with the probes
       the core clock: 72 trials
DR22   B's sequence ends 60 bytes into its tail page and A's last    Stall, page wait and FIFO
       frame sets both turns, so both headers meet one cut, B wins   level; fails if no port ever
       the lookup and the page, and A waits: 24 trials               waits for a page
=====  ============================================================  =================================

2  Results
==========

The segment run was run with the probes on three RTLs: the release, the
RTL of commit 240e1ab (1.2 trigger, header-stall fix and 64-cycle spacing,
without the open-header rule, with the stall bound raised to 4), and the
RTL of release 1.2 (commit ebd646e with the RTL part of its patch).

==================================  ================  ==================  ==================
Figure                              Release 1.3       240e1ab             Release 1.2
==================================  ================  ==================  ==================
dr17_header_stall_max_cycles        1                 4                   6
dr20_cutoffs                        0                 0                   2 (one a port)
dr20_line_fifo_level_max            8                 8                   14
dr20_header_stall_max_cycles        1                 4                   6
dr20_page_wait_max_cycles           1                 1                   1
dr22_header_stall_max_cycles        1                 4                   5
dr22_page_wait_max_cycles           1                 1                   1
dr22_line_fifo_level_max            10                13                  13
dr22_cutoffs                        0                 0                   0
Segment run                         pass              fail: DR22, count   fail: page wait,
                                                      13 against 12, the  DR17, DR20, DR22
                                                      front end's margin
                                                      assertion 3 times
==================================  ================  ==================  ==================

On the release RTL every run passes with the probes: line rate 100%
(``line_rate_pct``), long sequences 100%, no cut-off, the highest FIFO
level 10 (DR22) and 8 in every other run. The DR20 case cuts frames off on
the 1.2 RTL only in a narrow window (leads of 2 line cycles, phases 6 and
7, host offsets 0 and 1), which an RTL timing change could move. On the
release RTL the DR17 and DR22 cases build none of their review sequences,
by design, so they bound the stall there and do not show that the
sequence can occur.

The sign-off command's bench (``make function``) on the release RTL:

=========================  ==========================================
Item                       Result
=========================  ==========================================
Bench                      17 of 17 items, 12 runs in 19.75 s (bar 40)
Coverage                   lines 100% (1,212 of 1,212), branches
                           99.6% (499 of 501)
Mutants                    28 of 30 caught (bar 26), 20 of 20 control
=========================  ==========================================

Run times (s): workload 0.23, long_sequence 1.77, dsc_stall 0.24, errors
0.22, table 2.68, segment 12.39, skew 0.38, credits 0.66, reset_line 0.39,
reset_core 0.41, reset_apb 0.28, apb 0.11.

3  Assertions in the sign-off bench
===================================

Both RTL assertions that the line FIFO budget rests on run in the sign-off
command's Verilator bench. Its run on 240e1ab failed the segment run on the
front end's margin assertion (``fcrx_port_frame.sv``), and a copy of
240e1ab with the slot order of release 1.2 stopped at 1.239 ms on the
header-stall assertion (``u_seq.g_stall[0]``). ``make bench-probes-bad``
refuses a FIFO level limit of 4, a page-wait bound of 0 and a header-stall
bound of 0.

4  Open
=======

Two mutants survive, as in releases 1.1 and 1.2: a lost reset of
``u_core_reset.stage1``, which lets the core leave reset one cycle sooner,
still within the Interface's 4 core cycles, and a lost reset of
``u_xchg.free_entries``, which differs only between a reset's falling edge
and the next clock edge. No test tells either from the design.

.. ----------------------------------------------------------------------------
..  035_line_rate_model_1_5_rule.rst : line-rate model with the 1.5 cut rule
.. ----------------------------------------------------------------------------

=========================================================
Run 035: line-rate model with the cut rule of release 1.5
=========================================================

Release 1.5 drops the three conditions under which a wanted segment cut
waited in releases 1.3 and 1.4: no open header, no held end word and 64
cycles since the last cut (Specification, section 5.4). A cut now starts when
the trigger wants one, the chosen chain is open with no frame in flight and a
full page, the guard is 0 and the descriptor path is idle, in a cycle in
which no frame end is granted and no header asks for its lookup. A lookup
request cancels a cut in any of its three row stages, so a cut never holds a
lookup, and a cancelled cut writes nothing and is tried again. The row write
still goes ahead of a frame end in its cycle. The guard after an accepted
segment descriptor is 2 cycles instead of 4. Final descriptors go first, but
once a final has started while a cut is wanted, the cut goes before the next
final until its row write or for as long as it stays wanted. A row write
that holds a port's end word stops every cut while that port carries its
next frame (the end guard).

The line-rate cycle model of run 028 gained the rule as a fourth choice
(``--trigger 1.5``). The choice ``1.3`` stays the rule of releases 1.3 and
1.4, and the rules of releases 1.1 to 1.3 are unchanged. The sampling phase
of the line FIFO, fixed at 3 core cycles from the line-side write before, is
now an option (``--sync-cycles`` 2 or 3, Specification, section 11.1). The
wait of a wanted cut now ends at a row write that is not cancelled, and the
model counts the final descriptors started ahead of a waiting cut. A sweep
(``--sweep-lags``, run by ``make line-rate-sweep``) runs every lag of port B
from 0 to 542 line cycles at both phases and fails if the rule of release
1.5 gives less than 100% or a descriptor of more than 66 pages. The model was
run with Python 3.11.7 on the working tree of commit 6eebeef with these
changes, on 8 processes of the shared machine (7 for the last sweep).

The end guard, and the turn kept until the row write, were added to the
model after the first runs of the table below, to follow the RTL of the
patch. ``make line-rate`` and both sweeps, without and with the end
state, were run again with them and give the figures of sections 2 to 5.
The failing sweep with a cut wait of 40 and the comparison with the
experimental form were run before that change and not repeated.

1  Runs
=======

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Command
     - Time
   * - ``make line-rate MODEL_THREADS=8 BUILD=<build folder>``
     - 15 s, 10 s when repeated
   * - ``make line-rate-sweep MODEL_THREADS=8 BUILD=<build folder>``
     - 17 min 5 s, 28,236 runs (without the end guard); 14 min 28 s at
       ``MODEL_THREADS=7`` with it
   * - The same with ``LINE_RATE_FLAGS=--end-state``
     - 12 min 25 s, 28,236 runs (without the end guard); 17 min 38 s at
       ``MODEL_THREADS=6`` with it
   * - ``make line-rate MODEL_THREADS=8`` with
       ``LINE_RATE_FLAGS="--sender-credits 4 --trigger 1.5 --host bench --lengths 4"``
     - 1 s, fails as it must
   * - ``make line-rate-sweep MODEL_THREADS=8`` with ``LINE_RATE_LAGS=0-3``
       and ``LINE_RATE_FLAGS="--trigger 1.5 --lengths 8 --cut-wait 40"``
     - 3 s, fails as it must

The first three passed every check of the model (pages and credits counted
in every cycle, every run drained), and both sweeps ended with

.. code-block:: text

   Release 1.3 misses 100% or passes 66 pages at 784 lags and phases
   PASS: release 1.5 holds 100% and at most 66 pages at every lag and phase

with 1,444 in place of 784 in the sweep with the end state.

The run with four sender credits stops in its first cycle, as in run 028:

.. code-block:: text

   FAIL: cycle 0: port 0 holds 4 credits (sender 3, in flight 1, withheld 0, R_RDY on its way 0), not 3
   make: *** [model/model.mk:60: line-rate] Error 1

A cut wait of 40 cycles after every frame end, against 2 in the design,
makes the rule of release 1.5 fail the sweep (85% and 132 pages with
maximum frames, 66% and 231 pages with mixed frames):

.. code-block:: text

   FAIL: release 1.5 misses 100% or passes 66 pages at 16 lags and phases
   make: *** [model/model.mk:65: line-rate-sweep] Error 1

With the rules of releases 1.1 to 1.3, ``make line-rate`` gives the line
rates, segments, largest descriptors and holds of the model of commit
6eebeef. The waits are up to 4 cycles longer, since they run to the row
write, and the lapse counts of the serial host move by up to 4. A short
script outside the project compared the new rule with the experimental form
of the model that it was taken from, set to the chosen rule: 90 runs of
maximum frames at 7 lags, both phases, with and without the end state, and
of mixed frames at 3 lags, gave the same line rate, largest descriptor,
hold, wait, finals ahead, cancelled cuts and segments.

2  Line rate and descriptors
============================

With the ports in step, the rule of release 1.5 gives 100% with the bench
host for every sequence length and frame size, and 86% to 87% with the
serial host (85% to 87% with the rule of release 1.3). The sweep ran the
bench host with port B 0 to 542 line cycles behind port A, which also covers
port B ahead, at both phases. The lowest line rate and the largest descriptor
over all lags and both phases are given below.

==================================  =====================  =====================
Case, both ports                    Rule of release 1.4    Rule of release 1.5
==================================  =====================  =====================
Maximum frames, sequences of 1      100%, 33 pages         100%, 33 pages
Maximum frames, sequences of 2      100%, 66 pages         100%, 66 pages
Maximum frames, sequences of 4      99%, 132 pages         100%, 66 pages
Maximum frames, sequences of 6      98%, 165 pages         100%, 66 pages
Maximum frames, sequences of 8      98%, 165 pages         100%, 66 pages
Maximum frames, sequences of 16     98%, 165 pages         100%, 66 pages
Minimum frames, sequences of 1-16   100%, 0 pages          100%, 0 pages
Mixed frames                        100%, 33 pages         100%, 33 pages
==================================  =====================  =====================

Mixed frames are maximum frames in sequences of 16 on port A and one-frame
sequences of minimum frames on port B. With the rule of release 1.4, maximum
frames in sequences of 4 to 16 fall below 100% or pass 66 pages at lags 3 to
51 and 492 to 540 at both phases, so with port B 3 to 51 line cycles behind
or ahead of port A. Run 028, in steps of 5 and 10 line cycles, gave 5 to 50
and 500 to 530. The rule of release 1.5 makes no such lag.

The 66 pages of release 1.5 come at lags 0 to 3, and there they have no
margin. At lag 2 the second cut of a pair of frame ends starts 13 cycles
after the first end and is cancelled by the next header of its port one
cycle before its row write. That chain then waits for its next frame, and
the two ports take turns with descriptors of 66 pages. A part of the trace
at lag 2, 3 sync cycles, sequences of 8 frames (chains as pages and frame in
flight), from the model without the end guard, which gives the same pairs
at this lag:

.. code-block:: text

   1218 END p0           guard 2  chains {0: (33, 0), 1: (33, 1)}
   1221 END p1           guard 2  chains {0: (33, 0), 1: (66, 0)}
   1224 start segment e1 guard 0  chains {0: (33, 0), 1: (66, 0)}
   1228 seg queued       guard 2  chains {0: (33, 0), 1: (0, 0)}
   1231 start segment e0 guard 0  chains {0: (33, 0), 1: (0, 0)}
   1233 CANCEL LOOKUP p0 guard 0  chains {0: (33, 1), 1: (0, 0)}

3  Second cut across the low phases
===================================

The sweep also gives, for lags 0 to 60, the core cycle at which the second
cut of a pair of frame ends starts, counted from the first frame end of the
pair. The case is sequences of 8 maximum frames with the bench host, and the
pairs are the k-th frame ends of the two ports in which neither frame ends
its sequence, 42 in a run. The next table gives the most common cycle, the
range where it varies, and the pairs with no second cut before the next
pair. Both phases give the same figures except where noted.

=========  =================================  =================================
Lag        Rule of release 1.4                Rule of release 1.5
=========  =================================  =================================
0 and 1    none in 42 pairs                   11, none in 12 (lag 0) or 18
                                              (lag 1) pairs
2          none in 42 pairs                   none in 42 pairs
3          190 (191 at 3 sync cycles), none   10, none in 24 pairs
           in 7 pairs
4 to 6     267 (67 to 268), none in 4 pairs   10
7          267 (67 to 268), none in 4 pairs   11 (10 to 15)
8 to 50    267 (67 to 268), none in 4 pairs   16 at lag 8, rising with the
                                              lag to 59 at lag 50
51         67, none in 24 pairs               60
52 to 56   67                                 62 to 66
57 to 60   67 to 71                           67 to 71
=========  =================================  =================================

At lag 7 and from lag 12 the rule of release 1.5 starts the second cut 3
cycles after the second frame end, the guard after a frame end (at lag 20
the ends are 22 or 23 cycles apart and the cut starts at 25 or 26). At lags
4 to 6 the second frame end comes before the first segment is queued, and
the second cut waits for the guard after the queued segment. At lags 8 to 11
the lookup of port A's next header, 15 cycles after its frame end, cancels
the second cut or falls on its start cycle, and the cut starts at 16. At
lags 0 to 3 the cut of port A's chain is the second one and meets that
lookup in its row stages (section 2). With the rule of release 1.4 the
spacing puts the second cut at 67 from lag 51 on, and at lags 0 to 2 every
other cut lapses, as in run 028. At lags 4 to 50 the senders fall behind and
port B drifts to about 264 core cycles behind port A, where the two cuts no
longer meet the spacing (at lag 20 the frame ends of the first pairs lie 22
or 23 cycles apart, those from the seventh pair 264 or 265). The pairs of
that table are then no longer close, and 267 is the cut 3 cycles after port
B's frame end. From lag 57 both rules start the second cut 3 cycles after
the second frame end.

4  Cut hold and finals ahead
============================

The longest hold counts the cycles of a wait in which only frames held the
cut: no descriptor pending or under way and no final pending. The most
finals ahead counts the final descriptors that started during one wait. The
next table gives both over all lags and both phases of the sweep.

==================================  =====================  =====================
Case, both ports                    Rule of release 1.4    Rule of release 1.5
==================================  =====================  =====================
Maximum frames, sequences of 1      0, 0                   0, 0
Maximum frames, sequences of 2-16   7 cycles, 1 final      4 cycles, 1 final
Minimum frames, sequences of 1-16   0, 0                   0, 0
Mixed frames                        7 cycles, 1 final      2 cycles, 1 final
==================================  =====================  =====================

In the mixed frames, the one-frame sequences of port B make a final
descriptor every 15 line cycles while the chains of port A want cuts. At
most one final started ahead of a waiting cut at any lag and phase, and the
rule of release 1.5 cancelled at most 9 cuts in a run of the mixed frames and
69 in a run of maximum frames in sequences of 16, with the end guard as
without it. In the cut hold of
``make line-rate`` (minimum frames on both ports behind a chain of 33 pages,
lags 0 to 14) the rule of release 1.5 holds a cut for 2 or 3 cycles, against
6 with that of release 1.4.

5  End state
============

With ``--end-state`` an end word spends one cycle in the end state before
it asks for the slot, as in the RTL. The rule of release 1.5 then gives,
with the end guard as without it, the
same line rates, largest descriptors, holds, finals ahead and cancelled cuts
over all lags and phases as without it. Its second cut starts at the same
cycles from lag 12 on, and at lags 0 to 11 as given below.

=========  =================================
Lag        Rule of release 1.5, end state
=========  =================================
0 to 2     none in 42 pairs
3          10, none in 24 pairs
4 to 6     10 (10 to 17), none in 11 pairs at lag 5
7 to 11    15 (14 to 16)
=========  =================================

The rule of release 1.4 misses at lags moved by one, 4 to 52 and 491 to 540
(541 with sequences of 4), with the same lowest rates and largest
descriptors, and its hold of maximum frames grows to 12 or 13 cycles. Its
mixed frames lose line rate. At 325 of the 543 lags of either phase they
fall below 100% or pass 66 pages, down to 91% and descriptors of 165 pages,
in a pattern that repeats every 15 line cycles, the period of the minimum
frames. In the run at lag 7 with 3 sync cycles (91%), the open headers and
held end words of port B hold a wanted cut for 11 of its 13 cycles of wait,
port A's next frame comes in flight first, and 22 of the wanted cuts lapse,
so 23 segments are cut where the rule of release 1.5 cuts 45. The same run
with the rule of release 1.5 gives 100%, 33 pages and a hold of 2 cycles.

6  Not checked
==============

The model's delays are within a few cycles of the RTL, and the rule of
release 1.5 was not compared with its RTL cycle by cycle. The 66 pages at
lags 0 to 3 rest on a cut cancelled one cycle before its row write, so a
cycle more or less in the RTL's lookup request moves that case. Only whole
line cycles of lag were run, while two links drift through every phase, and
the sweep ran the bench host alone. The mixed frames were run with the
maximum frames on port A only. The packer's wait before an end word is left
out, and ``--end-state`` adds only the end state's cycle. The serial host,
the idle timeout and the error paths are not in the sweep, and the model is
not run in CI.

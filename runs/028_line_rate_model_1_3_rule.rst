.. ----------------------------------------------------------------------------
..  028_line_rate_model_1_3_rule.rst : line-rate model with the 1.3 cut rule
.. ----------------------------------------------------------------------------

=========================================================
Run 028: line-rate model with the cut rule of release 1.3
=========================================================

Release 1.3 starts a segment cut only while no header is open and no end
word is held on either port, and at least 64 core cycles after the previous
cut started (Specification, sections 3 and 5.4). The line-rate cycle model
of runs 009 and 015 had the trigger of release 1.2 alone, and the figures of
Interface, section 3.7, came from it. The model gained the rule as a third
choice (``--trigger 1.3``), with the descriptor start behind the header
reads of the same release, and records the wait and hold of every wanted
cut, the cuts that lapse and the largest descriptor. Port B can start a
whole number of line cycles after port A (``--lag``), and an end word can
spend the cycle of the RTL's end state before its slot (``--end-state``).
The rules of releases 1.1 and 1.2 are unchanged. The model was run with
Python 3.11.7 on the working tree of commit 904085f with these changes, on
4 processes of the shared machine.

1  Runs
=======

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Command
     - Time
   * - ``make line-rate MODEL_THREADS=4 BUILD=<build folder>``
     - 15 s
   * - The same with ``LINE_RATE_FLAGS=--end-state``
     - 15 s
   * - The same with ``LINE_RATE_FLAGS="--trigger 1.2,1.3 --lag L"``, for L
       from 0 to 100 in steps of 5 and from 110 to 540 in steps of 10
     - 10 min 32 s, 65 runs
   * - The same sweep with ``--trigger 1.2,1.3 --host serial --return-whole``
     - 5 min 42 s, 65 runs
   * - The same sweep with ``--trigger 1.3 --end-state``
     - 5 min 43 s, 65 runs
   * - ``make line-rate MODEL_THREADS=1`` with
       ``LINE_RATE_FLAGS="--sender-credits 4 --trigger 1.3 --host bench --lengths 4"``
     - 1 s, fails as it must

Every run passed every check of the model (pages and credits counted in
every cycle, every run drained) except the last, which stops in its first
cycle as in run 009:

.. code-block:: text

   FAIL: cycle 0: port 0 holds 4 credits (sender 3, in flight 1, withheld 0, R_RDY on its way 0), not 3
   make: *** [model/model.mk:58: line-rate] Error 1

A short script outside the project checked the rule in the model on the
eight-frame case of maximum frames: with the rule of release 1.2 the 84 cuts
come in pairs 9 cycles apart, with that of release 1.3 the 42 cuts are at
least 610 cycles apart and none starts with a header open.

2  Line rate
============

With the ports in step the rules of releases 1.1 and 1.2 give the figures
of run 015 unchanged, and release 1.3 gives 100% with the bench host and 85%
to 87% with the serial host. Over the phases of the sweep the lowest figures
of maximum frames on both ports, in sequences of 1 to 16 frames, are given
below. Minimum frames give 100% with every rule, host and phase.

=================================================  ==============  ==============
Case, lowest over the phases                       Release 1.2     Release 1.3
=================================================  ==============  ==============
Workload run, bench host                           100%            99%
Workload run, serial host                          100%            98%
Maximum frames, bench host                         100%            98% to 100%
Maximum frames, serial host                        86% to 87%      84% to 87%
Maximum frames, serial host, whole returns         77% to 79%      70% to 79%
Largest descriptor, bench host (pages)             66              165
Read port with maximum frames, ports in step       86%             85% to 86%
=================================================  ==============  ==============

The loss comes from the spacing. The trigger wants the chains of both ports
cut at every frame end. When the two frame ends lie closer than about 55
line cycles, the second cut waits for the spacing and the next frame of that
port is in flight first, so the cut lapses and the chain waits a whole frame
more. With the ports in step every other cut lapses (45 cuts made and 45
lapsed in the sixteen-frame case, where release 1.2 makes 90) and the bench
host still keeps up. With port B 5 to 50 line cycles behind, or 13 to 43
ahead (lags 500 to 530), one port's chains reach 132 or 165 pages before
they are cut or delivered and the releases fall behind. From lag 55 to 490,
and at 540, the cuts fall at least 64 cycles apart, the bench host gives the
figures of release 1.2 and the serial host comes within a point of them.
The sweep's steps of 5 and 10 line cycles leave the edges of that band
within a step. The sweep with the end state gave the same line rates and
largest descriptors.

3  Cut hold
===========

The hold of a cut counts the cycles in which it was wanted, no other
descriptor was under way or pending and the spacing had run out, so that
only the frames kept it back. The cut hold of ``make line-rate`` leaves an
open chain of 33 pages on port A while both ports send minimum frames, port
B 0 to 14 line cycles behind port A. The longest hold, in core cycles, is
given below with the cycles of it in which a header was open or an end word
held.

=========================================  =====================  ====================
Case                                       End word at once       End state
=========================================  =====================  ====================
Maximum frames, sequences of 1 to 16       9 (6, bench host)      9 (8, bench host)
Minimum frames, sequences of 2 to 6        6 (5), lag 9           24 (22), lag 10
Minimum frames, sequences of 8 and 16      6 (5), lag 9           14 (12), lag 10
Minimum frames, one-frame sequences        6 (5), lag 9           no bound, lag 10
=========================================  =====================  ====================

With the end state, one-frame sequences of minimum frames on both ports at
lag 10 never let the cut start. Headers and end words on either port fill
about a third of the cycles, and the final descriptors of the one-frame
sequences take the cycles between them. The same script, with 96, 192 and
384 minimum frames a port, gave waits of 1,632, 3,252 and 6,491 core cycles
and no cut, so the hold lasts as long as the pattern. A part of the trace
at lag 10, one frame of each port (``H`` a header open, ``e`` the end word
at the head of the FIFO, ``F`` a final descriptor pending, ``D`` a
descriptor under way):

.. code-block:: text

   cycle  A-open A-head  B-open B-head  guard finals busy
    2017       -      h       H      5      0      -    -
    2018       H      h       -      .      0      -    -
    2019       H      h       -      e      0      -    -
    2022       H      5       -      e      0      -    -
    2023       H      5       -      .      2      F    -
    2024       -      .       -      .      1      F    -
    2025       -      e       -      .      0      -    D
    2028       -      e       -      h      0      -    D
    2029       -      .       H      h      2      F    -
    2030       -      .       H      h      1      -    D
    2033       -      .       H      h      0      -    D
    2034       -      h       H      5      0      -    -

Line rate is kept in every case of the cut hold, since minimum frames take
no pages, and the chain is delivered with the end of its sequence.

4  Not checked
==============

The model takes an end word in its first cycle at the head, where the RTL
first moves the port to its end state and, after payload, waits for the
packer. ``--end-state`` adds the first of these only, and one cycle decides
between a hold of 6 cycles and no bound, so the hold needs a check on the
RTL, which was not made. Both ports share one line clock, so only whole
line cycles of phase were tried, while two links drift through every phase.
The serial
host and the unbounded hold pattern were not run on the bench, and the idle
timeout, which would close an entry whose sequence stops, is left out of
the model. The model is not run in CI.

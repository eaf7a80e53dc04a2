.. ----------------------------------------------------------------------------
..  009_line_rate_model.rst : line rate from the cycle model
.. ----------------------------------------------------------------------------

=====================================
Run 009: line rate from a cycle model
=====================================

Run 003 quoted a cycle model of the credit, backing and segment rules that
was never part of the repository: about 94% for eight-frame sequences of
maximum frames on both ports, and 100% for every sequence length with a
segment trigger counted against the backing of all six credits. The model
is now ``model/line_rate.py`` (FCRX protocol models, section 5), and this run
gives its figures. It was run with Python 3.11.7 on the working tree of
commit 169f5ef with the model and its make target added:

.. code-block:: text

   make line-rate BUILD=<build folder>

The run took 22 s on one thread of the shared machine and passed every
check of the model (page count and the credit count of each port in every
cycle, no frame without a page or an entry, every run drained):

.. code-block:: text

   FCRX line-rate cycle model: 42 entries, walk 3 cycles a page, cut wait 2, pages returned as read

   Workload run, both ports: 160 single minimum frames each, then 2
   sequences of 4 maximum frames each

   Trigger          All   Minimum   Maximum   Segments
   current         100%      100%      100%          5
   all-credits     100%      100%      100%         12

   Line rate (%) by frames a sequence, sequences back to back, 192 minimum
   or 48 maximum frames a port

   Trigger       Frames   Ports     1     2     4     6     8    16
   current       minimum  1       100   100   100   100   100   100
   current       minimum  2       100   100   100   100   100   100
   current       maximum  1       100   100   100   100   100   100
   current       maximum  2       100   100   100    92    89    89
   all-credits   minimum  1       100   100   100   100   100   100
   all-credits   minimum  2       100   100   100   100   100   100
   all-credits   maximum  1       100   100   100   100   100   100
   all-credits   maximum  2       100   100   100   100   100   100

   PASS: pages and credits counted in every cycle, every run drained
   run time 22 s

Calibration
===========

The model agrees with the sign-off bench where the bench has a figure: the
workload run gives 100% for minimum and maximum frames, as in runs 003 and
007. With the model's options set back to the forms that run 003 changed, it
also follows the bench figures that run 003 gives before each change, to
within one point. The next table gives them, each from
``python3 model/line_rate.py --trigger current --lengths 4`` with the options
shown.

.. list-table::
   :header-rows: 1
   :widths: 40 22 24 14

   * - Form
     - Options
     - Bench (run 003)
     - Model
   * - Pages returned after the whole descriptor, cut with no wait, walk 4
       cycles a page
     - ``--return-whole --cut-wait 0 --walk-cycles 4``
     - 82% (sign-off bench), 80% (simulator)
     - 81%
   * - Pages returned once read
     - ``--cut-wait 0 --walk-cycles 4``
     - 93% (simulator)
     - 94%
   * - Cut waits 2 cycles after a frame end
     - ``--walk-cycles 4``
     - 94% (simulator)
     - 94%
   * - Walk 3 cycles a page (as built)
     - none
     - 100% (runs 003 and 007)
     - 100%

The whole workload figure of the first form is 87% in the model and in the
sign-off bench of run 003.

Run 003 not reproduced
======================

The 94% of run 003 is not reproduced. With the current trigger the model
gives 89% for eight-frame sequences of maximum frames on both ports, 92% for
six and 89% for sixteen. With one port, or with minimum frames, every
length holds line rate. The 100% of the all-credits trigger is reproduced
for every length and both frame sizes.

With the current trigger one cut turns the trigger off, so the model cuts
one chain for each pair of frame ends, and the chains grow as ``W`` grows. In
eight-frame sequences the host is handed segments of up to 132 pages and
final descriptors of up to 165 pages (five frames), where four-frame
sequences give at most 99 and 66. The all-credits trigger cuts the 33-page
chains of both ports at every frame end (12 segments in the workload run
against 5), so no descriptor holds more than one frame.

Of the options tried, the walk moves the figure most. The next table gives
the line rate by frames a sequence with the current trigger and both ports
sending maximum frames, from
``python3 model/line_rate.py --trigger current --lengths 4,6,8,16`` with the
options shown. With a walk of 2 cycles a page the model gives 94% for eight
frames. The model of run 003 is not at hand, so where it differed from this
one cannot be found.

=====================  =====  =====  =====  =====
Options                4      6      8      16
=====================  =====  =====  =====  =====
``--walk-cycles 2``    100%   99%    94%    95%
none                   100%   92%    89%    89%
``--walk-cycles 4``    90%    86%    83%    82%
``--cut-wait 0``       95%    90%    88%    87%
``--cut-wait 4``       96%    92%    89%    88%
=====================  =====  =====  =====  =====

The README quotes about 94% from run 003. This run gives 89% for the same
case.

Check on a bad input
====================

The credit count was seen to fail on a sender that starts with 4 credits,
against the 3 that the core counts. The run stops in its first cycle and
``make line-rate`` fails:

.. code-block:: text

   make line-rate BUILD=<build folder> LINE_RATE_FLAGS="--sender-credits 4 --lengths 4"
   FAIL: cycle 0: port 0 holds 4 credits (sender 3, in flight 1, withheld 0, R_RDY on its way 0), not 3
   make: *** [model/model.mk:58: line-rate] Error 1

The bad input is an option, so nothing was added to ``tests/cases/``. The
page count, the free-page and free-entry checks and the drain check were not
seen to fail.

Left out and not checked
========================

The model leaves out errors, rollbacks, resets, timeouts and HOLD, the ready
queue of four pages and the page bus wait, and the context SRAM accesses
other than cuts, descriptor starts and lookups, so a header never stalls
behind a commit write. Its delays were read from the Specification and the
RTL and are within a few cycles of the RTL, not taken from a simulation. Its
R_RDY comes 12 line cycles after the EOF, against the 18 that the
Specification, section 11.6, estimates, because the header stall is left
out. A sender of minimum frames can wait 36, so the minimum-frame figures
should not change, but no run with a longer turnaround was made. The model
is not run in CI.

.. ----------------------------------------------------------------------------
..  036_cut_rule_rtl_1_5.rst : the cut rule of release 1.5 in simulation and proof
.. ----------------------------------------------------------------------------

==========================================================
Run 036: the cut rule of release 1.5 in simulation and proof
==========================================================

The cut rule of release 1.5 (Specification, sections 5.4 and 17) was
written as the patch ``eco/cut_rule.patch`` on the RTL of release 1.4, with
its assertions, the extra bench top ``fcrx_cut_tb`` and the proof files,
and applied to a copy. The locked testbench, the two new cases and the
header-stall proof were run on the copy, the new cases also on the RTL of
release 1.4, and each check once on a bad input. The simulator ran with 4
threads, two runs at a time, on the working tree of commit 9f3e6da with
these changes.

1  Locked testbench
===================

The 12 runs of the locked testbench pass on the patched RTL with the new
assertions quiet. The workload takes 8,664 core cycles, as in release 1.4.
Lines of the bench-sim rule:

.. code-block:: text

   workload: FIGURE line_rate_pct 100 FIGURE line_fifo_level_max 8 FIGURE header_stall_max_cycles 1 ... BENCH PASS
   long_sequence: FIGURE long_sequence_line_rate_pct 100 FIGURE line_fifo_level_max 8 ... BENCH PASS
   segment: ... FIGURE dr20_line_fifo_level_max 8 ... FIGURE dr22_line_fifo_level_max 10 ... BENCH PASS

2  New cases
============

``cut_pair`` runs three sequences of eight maximum frames on each port at
37 phases of port B against port A, from equal phases to 60 line cycles
behind and 55 ahead, and measures the line rate from the first frame of
each phase. ``cut_starve`` runs sequences of maximum frames on port A
against one-frame sequences of minimum frames on port B at 15 phases, then
leaves one open chain of a maximum frame on port A while both ports send
192 one-frame sequences of minimum frames. Each phase is set in whole line
cycles by releasing both senders on a line clock edge.

======================================  ======================  ======================
Figure                                  Release 1.4 (``rtl/``)  Release 1.5 (patch)
======================================  ======================  ======================
``cut_pair_line_rate_pct``              97                      100
``cut_pair_descriptor_pages_max``       165                     66
``cut_starve_line_rate_pct``            96                      100
``cut_starve_descriptor_pages_max``     132                     33
Chains left uncut (cut hold part)       1 (lag 12)              0
Verdict                                 BENCH FAIL, both cases  BENCH PASS, both cases
======================================  ======================  ======================

On release 1.4 ``cut_pair`` falls to 97% and 165 pages with port B 6 to 50
line cycles behind and 8 to 50 ahead, and to 99% and 132 pages at 5 behind
and 5 ahead. From 0 to 4 apart release 1.4 gives 100% and 66 pages in the
RTL, where the cycle model gave less. Release 1.5 gives 66 pages from 0 to 4
apart in either direction, one chain being cut at the next pair, and 33
pages elsewhere.

3  Bad inputs
=============

=======================================================  ==================================================
Input                                                    Result
=======================================================  ==================================================
Cut hold bound set to 0 in the patched RTL               ``cut_starve`` fails on the assertion
Finals-ahead bound set to 0                              ``cut_starve`` fails on the assertion
Cut no longer cancelled by a lookup request              both cases fail: header stall of 3 cycles, the
                                                         new assertion and the header-stall assertion fire
RTL of release 1.4                                       both cases fail (above)
=======================================================  ==================================================

4  Header-stall proof
=====================

The proof of the sequence unit (k-induction, depth 4) passes on the patched
unit, and its cover reaches a header that waited one cycle in step 8. The
patched unit has no ``header_open`` register, so the proof takes every
header as open, as for the unit of release 1.2. With the line that cancels
the cut set to 0, the proof fails with a header stall of 2 cycles.

5  Function checks of the sign-off command
=========================================

``signoff run signoff/fcrx_cut.toml --only design,bench,coverage,mutants -j
8`` on the patched copy, with the cut cases as its extra bench, took 6 min
19 s and passed all four checks (SIGNOFF PARTIAL, since the others were left
out). Coverage by the locked bench alone was 99.9% of lines and 98.0% of
branches, and mutants 28 of 30 (93.3%), with the two survivors of release
1.4 (``u_core_reset.stage1`` and ``u_xchg.free_entries``, never reset), and
100% of the control mutants.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 378 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release

6  Not checked here
===================

The cases measure line rate per phase from the first frame, so a phase
that stalls once and then runs at full rate shows a figure that depends on
the length of the trial. The core clock's phase at the start of each trial
is not set. The serial host of the cycle model was not run on the RTL.

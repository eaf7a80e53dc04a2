.. ----------------------------------------------------------------------------
..  016_bench_1_2.rst : bench cases of release 1.2 on both RTLs
.. ----------------------------------------------------------------------------

==============================================
Run 016: bench cases of release 1.2, both RTLs
==============================================

The patch of release 1.2 (``eco/segment_trigger.patch``, commit d2fcbee)
adds two cases to the bench. Both were run on the patched RTL and on the
RTL of release 1.1, through the sign-off command (Verilator, no probes)
and with ``make bench-sim`` (the project's simulator, with the probes of
``tb/fcrx_tb_probe.sv``).

1  Cases
========

The run ``long_sequence`` sends sequences of eight, six and sixteen maximum
frames on both ports at once, back to back, with the senders holding to
BB_credit and the host draining at full rate. The first sequences of each
length fill the store and are left out of the figure. It prints
``FIGURE long_sequence_line_rate_pct`` and fails below 100.

The directed case at the end of the segment run builds a segment cut, the
other port's frame end in the cut's fifth cycle and then a final-descriptor
read, while a header waits. Six empty sequences on port B leave final
descriptors waiting for a stalled host; the host is released 2 to 5 core
cycles after port A's first frame, and B's EOF is placed 0 to 3 line
cycles after the last header word of A's next frame, 16 trials in all. The
second part repeats them after six credits withheld and a line reset. The
stimulus is open loop, so the line and core clock phases decide which
trials build the sequence; the probe checks the alignment exactly, counts
the trials that build it, and fails the case when none does. The probe
fails the run when a header waits more than 5 core cycles or the write
side counts more than 15 words.

2  Results
==========

Both benches gave the figures below. The sign-off command ran the 12 runs
in 16.7 s of simulation on the patched RTL; ``make bench-sim`` took 37 s.

==================================  ========================  ========================
Figure                              Release 1.2 RTL           Release 1.1 RTL
==================================  ========================  ========================
long_sequence, 8 / 6 / 16 frames    100 / 100 / 100           90 / 89 / 89
long_sequence_line_rate_pct         100, pass                 89, BENCH FAIL
DR17 case, normal operation         2 of 16 built, stall 6,   3 of 16 built, stall 6,
                                    FIFO level 12             FIFO level 12
DR17 case, after line reset         2 of 16 built, stall 6,   0 of 16 built, stall 1,
                                    FIFO level 12             FIFO level 8
Segment run in make bench-sim       FAIL: header waited 6     FAIL: the same, and no
                                    cycles, bound 5           trial after the reset
Other runs in make bench-sim        pass, stall at most 5     pass but long_sequence
==================================  ========================  ========================

On the 1.1 RTL the part after the line reset never builds the sequence,
because credits are withheld again after the reset and the 1.1 trigger does
not cut. Counting the first sequences too, the 1.1 RTL gave 94%.

The header-stall fix (``eco/header_stall.patch``) was run on top of the
patch with ``make bench-sim`` (the target ``header-stall-sim`` repeats it).
Every run but the segment run passed; the longest stall of any run was 4
cycles and the highest FIFO level 11. The segment run failed only because
no trial built the sequence, in either part: with the fix a descriptor read
no longer starts while a header waits, so the sequence cannot form.

The probes were seen to fail on bad inputs: the workload run with
``+header_stall_bound=0`` and the segment run with ``+header_delays=0``
(``make trigger-probes-bad``).

3  Open
=======

The stall of 6 cycles is above the 5 that the line FIFO budget needs for
its margin (Specification, section 11.1), and the fix is not in the release
1.2 layout (run 018), so ``trigger-bench-sim`` stands in signoff/pending.
The worst FIFO case of the review, the 2-cycle read pause after a line
reset together with the stall, was not reached: no page cut-off came during
the case, and the level reached 12 of 15 words.

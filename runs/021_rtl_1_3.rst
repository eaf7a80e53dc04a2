.. ----------------------------------------------------------------------------
..  021_rtl_1_3.rst : RTL of release 1.3, header stall and cut rule
.. ----------------------------------------------------------------------------

===================================================
Run 021: RTL of release 1.3, header stall and cuts
===================================================

Release 1.3 folds the segment trigger of release 1.2 and the header-stall
fix (DR17) into ``rtl/`` and ``tb/`` (commit 240e1ab), and then bounds the
accesses that segment cuts can delay (DR20). Each step was run with the
bench through the sign-off command (Verilator, no probes) and with ``make
bench-sim`` (the project's simulator, with the probes of
``tb/fcrx_tb_probe.sv``).

1  Steps
========

=======  ===================================================  ==================================================
Commit   Change                                               Result
=======  ===================================================  ==================================================
240e1ab  1.2 trigger and DR17 fix folded in; cuts at least    Sign-off bench 17 of 17; line rate and long
         64 core cycles apart; front-end assertion of one      sequences 100%; header stall at most 4 (old DR17
         word of margin at every commit                        case); FIFO level at most 11
51b1e8e  A cut also waits while a header is open on either    Header stall at most 1 in every run; DR20 case
         port or an end word is held                          level 8, tail-race case level 10, no cut-off;
                                                              line rate and long sequences 100%
=======  ===================================================  ==================================================

The spacing alone did not close the line FIFO budget. A cycle model of
both front ends, both FIFOs and the core arbitration, written from the RTL
of 240e1ab outside the project, reached a write-side count of 14 at a
commit, the front end's limit, when a cut started just before a long
frame's W5 and held the header for its three busy cycles. A first version
of the bench's tail-race case (DR22) reached the same case: the sign-off
bench of that working tree failed in the segment run on the front end's
margin assertion (``fcrx_port_frame.sv``, at 3,330,491 ns). With the
open-header rule of 51b1e8e a cut never holds a header, the stall bound
falls from 4 cycles to 1, and the model's worst count falls to 12
(Specification, section 11.1).

The old DR17 case needs a final-descriptor read while a header waits,
which the fix forbids, so it no longer builds its sequence and was
rewritten to measure the bound (run 023 gives the bench of the release).

2  Workload length
==================

The workload run of release 1.2 ended 720 core cycles before that of
release 1.1. It was traced with a probe bound to ``fcrx`` in a scratch
copy, printing each descriptor word the host took with the reads and page
returns done by then, on the RTL and bench of each release (1.3 at
240e1ab; the workload of 51b1e8e ends at the same cycle with the same
counts).

=======  ==========  ==========  ===========  =====================  ============
RTL      Run ends    Segments    Descriptors  Reads done at the      Reads left
                                              last final descriptor
=======  ==========  ==========  ===========  =====================  ============
1.1      78,588 ns   5           329          3,202                  1,022
1.2      72,588 ns   12          336          3,814                  410
1.3      75,308 ns   6           330          3,601                  623
=======  ==========  ==========  ===========  =====================  ============

The run ends when the host has read and returned every page, so its end
follows the pages still unread when the last sequence is delivered. The
traces of 1.1 and 1.3 are identical up to 41,030 ns. The 1.2 trigger cuts
segments out of the long chains of the four-frame sequences while they
are still being received, 12 against 5, so the host reads those pages
earlier and has 612 fewer words left at the end: the run is 6.0 us (720
cycles) shorter, and uses less energy for the same traffic. In 1.3 a cut
waits 64 cycles after the last one and for the ports to leave their
headers and ends; by then the trigger has often cleared, so 6 cuts come
and the run ends 2.7 us after that of 1.2. Line rate is 100% in all three.

3  Not done
===========

The probe of section 2 is not committed; the traces were read, not kept.
The cycle model of the line FIFO budget is not part of the project, and
the budget of the Specification rests on its derivation by hand.

.. ----------------------------------------------------------------------------
..  022_stall_proof.rst : k-induction proof of the header-stall bound
.. ----------------------------------------------------------------------------

==============================================
Run 022: proof of the header-stall bound
==============================================

``make proof`` proves the stall assertion of the sequence unit by
k-induction with SymbiYosys (smtbmc with Yices, 2 cores), and ``make
proof-bad`` runs the same proof on units that must fail it. The context
SRAM is a black box with free read data, the registers behind the header
and row clock gates take free values, and every other input is free but
the FIFO heads (DR21).

1  Environment of the FIFO heads
================================

Each assumption on a FIFO head is an assertion of the line FIFO's read
side or of the front end, run in every bench run; three are also proven on
the FIFO by k-induction (``formal/line_fifo.sby``).

=========================================================  ==============================  ==================
Assumption                                                 Asserted in                     Proven
=========================================================  ==============================  ==================
A clear (or reset) empties the head                        ``fcrx_line_fifo.sv``           yes
A valid head word stays until popped                       ``fcrx_line_fifo.sv``           yes
The head word changes only on a load                       ``fcrx_line_fifo.sv``           yes
W1 to W5 load only behind their predecessor                ``fcrx_line_fifo.sv``           no, bench runs
W1 to W5 are written in the line cycle after their         ``fcrx_port_frame.sv``          no, bench runs
predecessor, the link open for both, so a cleared FIFO
never starts inside a header
=========================================================  ==============================  ==================

The front-end assertion was seen to fail: a copy of ``fcrx_port_frame.sv``
that starts each frame at W1 fails it in the workload run, and the FIFO's
order assertion fails there too. A copy of the FIFO whose head loads in
every cycle in which it is not empty fails the read-side proof.

2  Results
==========

=======  ==========================  ==================================  ============================
Commit   Property                    Proof and cover                     Units that must fail
=======  ==========================  ==================================  ============================
1386c00  4-cycle bound (DR17 fix     PASS at depth 4 (depth 3 undecided  1.2 unit: FAIL, 5-cycle
         and 64-cycle spacing)       fails the target); four-wait cover  stall (first failing cycle)
                                     reached in 12 cycles
45b4795  1-cycle bound (open-header  PASS at depth 4; one-wait cover     1.2 unit and 1.3 unit
         cut rule of 51b1e8e)        reached in 9 cycles                 without the open-header term:
                                                                         FAIL, 2-cycle stall each
=======  ==========================  ==================================  ============================

With the open-header rule the four-wait cover of the first proof was not
reached, as expected, since a header that waits two cycles already fails
the 1-cycle property. One lemma of the first proof (what a FIFO head can
hold outside an open header) was widened; no assumption was added. Both
targets take about 5 s, so CI runs them and ``make signoff`` runs the
proof among the own checks.

A bounded cover run outside ``make`` reached 4 waits in a row on the unit
without the open-header term (5 not reached up to depth 24) and 6 waits on
the 1.2 unit by step 12. These are reachability results, not proven
maxima.

3  Weak points
==============

The proof reads the RTL with its assertions ignored, since the formal
front end rejects the implication operator there, and checks copies of
the properties that are kept equal to the RTL's by hand. The proof does
not depend on the end-word term of the cut rule, the 64-cycle spacing or
the rule that no descriptor starts while a header waits: each removed
alone still passes. Those rules protect the line FIFO margin, which only
the bench and the derivation of the Specification, section 11.1, check.

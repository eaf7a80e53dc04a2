.. ----------------------------------------------------------------------------
..  037_cut_rule_metal_attempt.rst : metal-only attempt of the cut rule of 1.5
.. ----------------------------------------------------------------------------

===================================================
Run 037: metal-only attempt of the cut rule of 1.5
===================================================

The cut rule of release 1.5 was taken toward the release 1.4 layout in
metal alone with the scripts of release 1.2, brought back and adapted
(``scripts/eco_cone.py``, ``scripts/eco_spares.py``, ``flow/eco_timing.tcl``
and the rules ``cut-*`` of the tool layer). The build folder held a copy of
the release 1.4 build, whose final DEF has the hash of release 1.4, checked
by ``make cut-start-check``. The attempt used the first form of the patch,
with the cancellation, the guard of 2 and the turn, before the end guard was
added. The commands were run on the working tree of commit 6eebeef with
these changes, with 8 threads at most:

.. code-block:: text

   make cut-start-check cut-start-check-bad cut-src cut-synth cut-bench-sim
   make cut-edits

1  Results
==========

The start check passed on the release 1.4 DEF and refused a copy with one
component moved by one unit. The patched copy synthesized to 33,055 cells,
against 33,073 for release 1.4, and its 12 locked bench runs passed. The
edit list was not made:

.. code-block:: text

   eco_cone: 1519 changed register or output pins: u_port_a.u_fifo.read_gray[1]$_DFFE_PP0P_/D, ...
   eco_cone: 120 load pins of the layout moved: _24736_/B, _24738_/A, _24741_/A1, ...
   eco_cone: 607 new gates, 744 inputs from the layout
   eco_spares: 5 clusters within 300 um of the middle of 715 registers of u_seq: c08, c17, c18, c29, c30
   eco_spares: 1387 mapped cells: 79 sg13g2_a21oi_1, 74 sg13g2_a22oi_1, 44 sg13g2_buf_4, 608 sg13g2_inv_2, 489 sg13g2_nand2_1, 72 sg13g2_o21ai_1, 16 sg13g2_xnor2_1, 5 sg13g2_xor2_1
   eco_spares: 489 sg13g2_nand2_1 needed, 5 free in the clusters
   eco_spares: the free spares cannot hold the new logic

The random simulation of the cone found 1,519 register and output inputs
whose function changed: 27 in the sequence unit, 1,411 in the exchange
table and 81 in the read sides of the two line FIFOs. The rule changes
``lookup_valid`` (a cut no longer holds a lookup) and ``segment_cut`` (a
cancelled cut writes nothing), and both fan out into every entry of the
exchange table and into the FIFO pops. The cone script builds the new
logic of each changed register back to nets that the layout has, so it
rebuilds that fan-out rather than driving the two nets anew at their
source. Moving 120 loads to nets of the layout put 1,429 of the inputs
right, and 90 still needed 607 new gates, 1,387 cells on the spare types.
The five clusters near the sequence unit hold 5 of each type, and the 42
clusters of the die hold 42 of each. The cut rule itself is about 30 to 50
gates by hand, against 25 logic spares near the unit that are neither XOR
nor XNOR.

2  Plumbing
===========

The stage was tried with the edit list of the metal-only trial
(``eco/spare_trial.eco``, one spare buffer, no change of function) through
the rules of release 1.5: 3 nets routed again in 13 s, 0 router and 0
antenna violations, 0 wiring faults that the start lacks, the GDS with
366,689 router vias against 366,686, the hand-off views, the own checks
(all but ``spare-check``, which refuses any used spare), and the frozen
check of sign-off on a copy of ``signoff/fcrx_cut.toml`` pointing at that
folder: 5 of 5 items (base layers, ports, pins, pin order, outline).

3  Open
=======

No edit list exists, so the changed nets, their flow timing, the equivalence
and RTL checks of the ECO, the scan shift on its netlist and its sign-off
were not run. The final form of the patch keeps three new state bits
(``cut_turn``, ``end_held``, ``end_guard``) in flip-flops that the layout
names otherwise (Specification, section 17.2). The cone script matches
registers by name and has no map for them, so it would stop on them; this
was not run. A change in metal needs the two nets driven anew at their
source, which the scripts of release 1.2 do not do. Failing that, the
change goes into an all-layer ECO, as in run 018, which was not tried.

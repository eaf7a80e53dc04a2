.. ----------------------------------------------------------------------------
..  038_cut_rule_source_mapping.rst : the cut rule of 1.5 driven at its source
.. ----------------------------------------------------------------------------

===================================================================
Run 038: the cut rule of 1.5 driven at its source, spares and cells
===================================================================

Run 037 stopped because the mapping rebuilt the fan-out of the changed
outputs of the sequence unit. This run drives those outputs anew at their
source, tries the result on the spares (metal-only form), and then as an
all-layer ECO on the release 1.4 layout with every cell locked. The
commands were run on the working tree of commit 76294dd with the changes of
this commit, on a copy of the release 1.4 build whose final DEF has the
hash of release 1.4 (``make cut-start-check``), with 4 threads for the
layout stage and 4 processes for the sign-off checks:

.. code-block:: text

   make cut-start-check cut-src cut-boundary
   python3 scripts/eco_cone.py ... --reference build/cut/boundary/release_1_4/fcrx.v \
     --drive u_seq --rename eco/cut_rule_registers.txt      (first form: simulation only)
   python3 scripts/eco_spares.py ...                         (target cut-spares)
   flow/cell_eco.tcl, then flow/eco_timing.tcl on its database (target cut-eco)
   signoff run <copy of signoff/fcrx_cut.toml on that layout> --only frozen,equiv,rtl -j 4

The build folders of this run were on a machine that was shut down before
they were copied; the figures below are those read from its logs at the
time, and the files themselves are not kept.

1  The outputs of the sequence unit driven at their source
==========================================================

Both RTLs are synthesized again with ``fcrx_seq`` kept as a module
(``make cut-boundary``), the release 1.4 RTL as the reference and the
patched RTL as the new netlist, so that each output of the unit has a net
of its own in both. An output whose value differs is driven anew at its
source: the loads of the layout nets that hold its old value (or its
complement) take the new output. The three state bits of the rule take
the flip-flops of ``eco/cut_rule_registers.txt`` (Specification, section
17.2), and ``scripts/eco_cone.py`` renames the new netlist's registers to
them before it compares.

With 8,192 random start states and equality by simulation alone:

- 1,523 register and output inputs change; four outputs of the unit
  change: ``lookup_valid``, ``segment_cut``, ``word_pop_a``, ``word_pop_b``;
- 48 loads of the layout move to the new outputs, and the register inputs
  that still differ need 81 new gates on 93 nets of the layout, against
  607 gates and 744 nets in run 037.

2  Metal-only form: spares
==========================

Mapped onto the cell types of the spare clusters, the 81 gates become 203
cells: 12 ``a21oi``, 8 ``a22oi``, 18 ``buf_4``, 94 ``inv_2``, 64
``nand2`` and 7 ``o21ai``. The five clusters within 300 um of the sequence
unit (c08, c17, c18, c29, c30) hold 5 of each of these types, and the 42
clusters of the die hold 42 of each, so even every spare of the die cannot
hold the 94 inverters or the 64 NAND gates. ``eco_spares.py`` stopped on
the spare count. The change does not fit in metal alone; as section 13 of
the plan allows, it goes in as an all-layer ECO.

3  All-layer trial on the simulated mapping
===========================================

``flow/cell_eco.tcl`` (the all-layer ECO stage of release 1.2, with a second
routing pass for nets that the first leaves open, the wires of every other
net compared with the start, and fill placed again) added the 81 gates on
the locked 1.4 layout:

.. code-block:: text

   cell_eco: 99 cells added (81 and 18 of repair), 223 nets routed again
   cell_eco: router violations 0, antenna violations 0
   cell_eco: cells of the start moved, resized or removed 0     (18 s)
   eco_timing: setup slack +0.400 ns (slow aged), hold slack +0.073 ns (fast)
   eco_timing: 0 transition, load and fanout violations, largest transition 0.602 ns

The sign-off checks on that layout did not pass:

.. code-block:: text

   frozen  PASS  6 of 6 (placement, clock tree, ports, pins, pin order, outline)
   equiv   FAIL  2,807 registers differ
   rtl     FAIL  5,018 compare points differ

Two causes were found. First, the mapping took nets as equal when they
agreed in all 8,192 random start states; the ECO netlist against the
patched netlist with other random seeds differed at 512 register inputs,
and at 65,536 states the layout nets equal to the old ``segment_cut`` fell
from 25 to 23. Conditions that need many register bits at once (counters at
one value) are too rare for random states. Second, the equivalence check
did not pair the renamed flip-flops (``end_held``, ``end_guard``) with the
layout's (``header_open``, ``cut_spacing``) by itself; the reference netlist
for that check needs the layout's names, which ``scripts/rename_registers.py``
gives it. That renamed reference was not yet run through the check.

4  Proofs
=========

``scripts/eco_cone.py`` now proves with a SAT solver (z3) every equality
that it uses: the layout nets that take the place of an old output, the
layout nets that the new gates read, and, after the loads are moved, every
register input that follows a moved load, in groups of 64. A failed proof
gives a start state that joins the random states, and the mapping runs
again. With proofs, the nets that hold the old ``lookup_valid`` fell from
15 and 10 (equal and complement) to 6 and 7, and those of ``segment_cut``
to 23 and 14. The first proof after the moved loads failed in 36 of 37
groups of the 2,339 register inputs that follow a moved load, and the
mapping ran again with 35 counterexamples; that run was cut off with the
machine before it ended.

5  Open
=======

- No proved edit list exists; ``eco/cut_rule.eco`` is not committed, and the
  ECO's timing, equivalence and RTL checks, scan shift, masks and sign-off
  were not run on a proved mapping.
- The load moves are still chosen by the random states, one at a time; the
  proofs only check them, so the number of reruns is not bounded.
- Found by reading the script: the proof covers the register inputs that
  follow a moved load; those that follow none rest on the random states
  alone. A change of the cut rule that shows only in rare states (a counter
  at one value) in a register input that no moved load reaches would pass
  the mapping and be left to the sign-off equivalence check.
- The solver is the only tool of the mapping that the machine does not have
  by default; CI does not run the mapping.

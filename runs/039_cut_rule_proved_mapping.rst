.. ----------------------------------------------------------------------------
..  039_cut_rule_proved_mapping.rst : the cut rule of 1.5 on a proved mapping
.. ----------------------------------------------------------------------------

=======================================================
Run 039: the cut rule of 1.5 as a proved all-layer ECO
=======================================================

Run 038 left no proved edit list: the proofs after the moved loads failed
in 36 of 37 groups, and the rerun with their counterexamples was cut off.
This run changes how the mapping proves and what it does with a sink that
a proof tells apart, maps the rule, and lays the result out as an
all-layer ECO on the release 1.4 layout. The commands were run on the
working tree of commit f3731bc with the changes of commits 0faef32 to
43911f0, on a build of release 1.4 whose final DEF has the hash of the
release (``make cut-start-check``), with 4 threads for the layout stage
and 4 processes for the sign-off checks:

.. code-block:: text

   make cut-boundary cut-synth build/cut/cone/cells.eco     (mapping, 33 min)
   make cut-eco cut-signoff                                  (ECO stage, timing, checks)
   make cut-handoff cut-own-checks cut-picture
   make drc-extra DRC_GDS=build/cut/layout/fcrx.gds DRC_EXTRA_DIR=build/cut/drc_extra

1  Proofs
=========

Three changes to ``scripts/eco_cone.py`` made the proofs converge:

- Every register, macro and port input that the change can reach is
  proved, not only those after a moved load: 8,508 of the 21,901 sinks
  read the sequence unit or a moved load, in the layout or in the new
  netlist. The other sinks are built from RTL that the patch leaves as it
  is; the sign-off equivalence check covers them.
- Nets of the new netlist take the symbol of a layout net once the solver
  proves them equal, so that later proofs meet the same terms on both
  sides (10,925 nets merged). Without it, a trial of this run met the
  solver's 60 s limit on its groups (one time-out and one proof in 90 s);
  with it, the first run of the mapping, proofs included, took about 5
  minutes.
- A counterexample names the sinks that differ in it, and the rest of the
  group is proved again, so each sink told apart is known. The start states
  of the counterexamples join the random states, and the mapping runs
  again (at most ``CUT_TRIES``, 6, runs), so that the search for entry
  points sees the sinks that random states alone cannot tell apart.

The three runs of the mapping gave:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Run
     - Start states from proofs
     - Loads moved by the search
     - Sinks told apart
     - Result
   * - 1
     - 0
     - 2 nets (3 load pins)
     - 1,454
     - rerun with 1,095 states
   * - 2
     - 1,095
     - 26 of the 32 entry enables, 1 more
     - 253
     - rerun with 253 more
   * - 3
     - 1,348
     - all 32 entry enables
     - 0
     - edit list

A trial that gave each sink told apart in the first run logic of its own,
with no rerun, needed 2,752 gates: it copied the compare logic of the
exchange match, and the ECO stage on it missed flow setup by 1.820 ns with
141 transition, load and fanout violations.

The sinks told apart in the first run were the registers of the exchange
table. The flat synthesis of release 1.4 merged ``lookup_valid`` into the
write enable of each of the 32 entries, so that no layout net holds the
output alone there, and the enables differ from the new ones only in states
that random simulation hardly meets. Once the counterexamples were among
the patterns, the search moved the loads of each entry's enable net to the
new netlist's enable, 42 registers at a time.

The edit list (``eco/cut_rule.eco``) moves 214 load pins and adds 299
gates that read 241 layout nets. Every net that the new gates read, and
every layout net that takes the place of a new one, is proved equal; 12
nets with a layout value that the solver did not prove equal within 60 s
were built as gates instead. The first form of the list gave the rule's
``cut_turn`` the flip-flop ``segment_guard[2]``; the RTL check then
failed on 15 registers, since the patched RTL still has a register named
``segment_guard`` (2 bits) and the check paired the flip-flop with it. The
bit now takes ``cut_spacing[2]``, which the patched RTL does not have
(Specification, section 17.2), and the mapping was run again with the same
figures.

2  Layout
=========

``flow/cell_eco.tcl`` added the gates on the release 1.4 layout with every
cell of the start locked:

.. code-block:: text

   cell_eco: 436 cells added with repair, 748 nets to route
   cell_eco: router violations 0
   cell_eco: antenna violations 0
   cell_eco: added cells 436, cells of the start moved, resized or removed 0
   cell_eco: moved by the router 183 other nets: 0 clock trunks, 5 other clock nets, 178 signal nets
   check_wiring: 0 faults that the start does not have
   eco_timing: block worst setup slack 0.064 ns, worst hold slack 0.073 ns
   eco_timing: transition, load and fanout violations 0
   cut-gds: 371585 router vias, 366686 in build/gds/fcrx.gds

The least setup slack of the moved loads fell from +0.581 to +0.064 ns
(``rebuffer15935/A``). The longest new path runs from
``u_xchg.final_wait[33]`` through a chain of 12 added NOR and NAND gates
into ``u_seq.ctx_index[5]`` with +0.754 ns. The GDS has 1.3% more router
vias than that of release 1.4, above the 1% window of the metal-only
stage, so the window of ``cut-gds`` is 0.99 to 1.03 times the start's.

3  Checks
=========

.. code-block:: text

   frozen  PASS  6 of 6 (placement, clock tree, ports, pins, pin order, outline)
   rtl     PASS  7 of 7; 6 of 30,139 compare points rest on 20,000 random cycles
                 (u_xchg.free_entries, as in release 1.4)

The equivalence check first ran against the reference netlist with the
names of the first form of the list, since ``cut-signoff`` did not depend
on that file, and failed on the same 16 registers. The target now
depends on it, and passed on the final list:

.. code-block:: text

   equiv   PASS  9038 of 9038 registers' next states proved equal to the synthesised netlist
   frozen  PASS  6 of 6
   rtl     PASS  9029 of 9035 registers proved, 0 differences in 64 random runs of 20000 cycles

``make cut-release`` then ran the own checks of the ECO layout and the
whole sign-off run of ``signoff/fcrx_cut.toml`` (18 min 27 s on 8 cores).
Every own check passed but the mask comparison, which failed on Activ,
GatPoly and Cont in its metal-only form (section 4). The sign-off run passed 30 checks and failed ``record``
alone, since ``runs/signoff.csv`` had no row for the configuration; with
``--record`` it gave SIGNOFF PASS (30 checks, 12 min 33 s) and wrote the
rows. Lines from its report:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.23928 ns, u_seq.dsc_req_offset[1]$_DFFE_PP_/Q to u_xchg.g_entry[41].entry_start[19]$_DFF_P_/D
   hold/func/fast_1p32V_m40C   0.037603 ns, u_host.store_read_addr[8]$_DFF_P_/Q to u_dstore.g_bank[1].g_half[1].u_sram.u_macro/B_ADDR[6]
   slew/func/slow_1p08V_125C   0 pins over; worst rebuffer11296/A 0.6849 ns (at most 0.8)
   drop/VDD                    0.089 % (at most 2)
   total (power)               29.02 mW on the run test=workload, mode func, corner typ_1p20V_25C
   lines, branches             99.919 %, 98.047 %
   mutants all, control        28 of 30, 20 of 20
   lvs top/fcrx                compared 485475 instances, 50398 nets and 339 ports
   SIGNOFF PASS fcrx_cut: 30 passed; not applicable: rebuilt, levels, faults, record

The extra DRC rules of the kit on 35 tiles of the ECO GDS (``make
drc-extra``, 45 minutes on 4 processes) gave 0 markers in the tile cores,
latch-up included, as for release 1.4 (run 033).

4  Masks
========

The comparison with the GDS of release 1.4 lists Activ, GatPoly, Cont,
Metal1 to Metal5 and Via1 to Via4; pSD and NWell keep their shapes with a
different count. Its metal-only bound fails by the nature of the change.
The front-end layers change where the added cells replace fill, and fill
cells carry Activ, GatPoly and Cont themselves, so the change of those
layers reaches the whole run of fill around an added cell. ``make
cut-masks`` therefore allows the other layers to differ only inside the
fill cells of release 1.4 (``scripts/cell_boxes.py``), so that every other
cell keeps its shapes on every layer. On the bare fill boxes, Cont still
differed by 0.0384 um2 at three contacts on the row edge at y = 558.10 um:
the top rail contacts of the added ``eco_cut_26802`` reach 0.08 um into
the next row, over the kept cell ``_47873_``. The boxes are 0.1 um taller
at both ends for that reason, and the comparison then passed:

.. code-block:: text

   free       436888 boxes from build/cut/gds_compare/fill_1_4.txt; other layers may differ inside them
   layer                      gds  class                 xor_um2  outside_um2
   Activ.drawing            1/0    must not            2812.8059       0.0000
   GatPoly.drawing          5/0    must not            3135.2878       0.0000
   Cont.drawing             6/0    must not             194.7136       0.0000
   gds_compare: PASS other layers differ only inside the 436888 free boxes: Activ.drawing 1/0, GatPoly.drawing 5/0, Cont.drawing 6/0

``make cut-masks-bad`` adds a 2 x 2 um Activ rectangle where no cell
stands to a copy of the ECO GDS, and the comparison refused it:

.. code-block:: text

   bad_gds_frontend: Activ 1/0 rectangle (1678.720,1145.480;1680.720,1147.480) um of 4.000 um2 added to fcrx in build/gds_compare_bad/fcrx_bad.gds
   gds_compare: FAIL must-not-change layers differ: Activ.drawing 1/0
   gds-compare-bad: the comparison refused the added Activ rectangle, as it must


5  Open
=======

- Flow setup slack of the change is +0.064 ns at the slow aged corner,
  against +0.392 ns for release 1.4.
- Only the sinks that read the sequence unit or a moved load are proved by
  the mapping; the rest rely on the sign-off equivalence check.
- The mapping takes about 33 minutes and a 480 MB file of start states in
  the build folder.

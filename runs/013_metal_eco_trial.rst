.. ----------------------------------------------------------------------------
..  013_metal_eco_trial.rst : trial of the metal-only ECO with a spare buffer
.. ----------------------------------------------------------------------------

==================================================
Run 013: metal-only ECO trial with a spare buffer
==================================================

Release 1.1 must show that a change can be made in the metal layers alone,
with the spare cells of run 011. The ECO stage takes the final database and
an edit list, rewires the pins that the list names, routes the touched nets
again and writes the database, DEF, netlist and SPEF. It refuses an edit
that would add, remove, move or resize a cell, and it checks that every
instance keeps its master and place. The trial ran once on the working 1.1
layout of run 011, with an edit that changes no function: one spare buffer
put into a data net.

1  Edit
=======

The net was chosen by flow timing of the final layout (its own SPEF, both
corners). The nets driven by ``core_clk`` registers have 12,277 inputs of
synthesized gates with at least 3 ns of setup slack and 0.2 ns of hold
slack. Outside the APB and port units, whose registers cross clock
domains, seven of them had a setup slack over 5 ns, a hold slack over
0.4 ns at both corners and a cluster's buffer within 12 um of the load.
The one taken lies on a register-to-register path in ``core_clk``, as the
table shows.

==============================  ===============================================
Item                            Value
==============================  ===============================================
Net                             ``u_dstore.capture[2][11]`` (2 loads)
Path                            ``u_dstore.capture[2][11]`` to
                                ``u_host.host_rd_data[11]``
Load moved                      ``_42265_/B1``
Spare                           ``spare_c02_buf_0`` (``sg13g2_buf_4``), 10 um
                                from the load, input on tie net
                                ``spare_c02_lo_5``
Setup slack at the load, slow   +5.654 ns
Hold slack at the load          +0.485 ns (fast), +1.234 ns (slow)
==============================  ===============================================

The edit list (``eco/spare_trial.eco``) creates the new net, moves the load
onto it, and puts the buffer between the two nets:

.. code-block:: text

   create   eco_capture_2_11
   connect  _42265_/B1         eco_capture_2_11
   connect  spare_c02_buf_0/A  u_dstore.capture[2][11]
   connect  spare_c02_buf_0/X  eco_capture_2_11

2  Commands
===========

The finish, GDS, grade and synthesis folders of the run 011 build were
copied into an empty build folder. ``make -n`` showed that the targets
rebuild no earlier stage, since the ECO stage hashes its start database
instead of depending on the finish rule. The trial was then run as:

.. code-block:: text

   make spare-eco spare-eco-gds spare-eco-signoff BUILD=<build folder>

``spare-eco`` and ``spare-eco-gds`` were first run one at a time to time
them, so the whole command above ran only the sign-off configuration and
the sign-off command. ``make spare-eco-bad`` refused its bad edit list
before routing, naming both faults:

.. code-block:: text

   spare_eco: refused tests/cases/bad_spare_eco.eco:7: u_core_reset.stage2$_DFF_PN0_/Q is the output of u_core_reset.stage2$_DFF_PN0_, which is no spare cell
   spare_eco: refused tests/cases/bad_spare_eco.eco:8: no instance spare_c99_buf_9
   spare ECO stage refused bad_spare_eco.eco before routing, as it must

3  Stage results
================

The stage and the two make targets printed:

.. code-block:: text

   spare_eco: connect _42265_/B1 from u_dstore.capture\[2\]\[11\] to eco_capture_2_11
   spare_eco: connect spare_c02_buf_0/A from spare_c02_lo_5 to u_dstore.capture\[2\]\[11\]
   spare_eco: connect spare_c02_buf_0/X from no net to eco_capture_2_11
   spare_eco: router violations 0
   spare_eco: rerouted nets without a wire 0
   spare_eco: antenna violations 0
   spare_eco: instances before 492609 after 492609
   spare_eco: instances with another place or master 0
   spare_eco: rerouted 3 nets: u_dstore.capture\[2\]\[11\], eco_capture_2_11, spare_c02_lo_5
   spare_eco: moved by the router 2 other nets: 0 clock trunks, 2 other clock nets, 0 signal nets
   spare_eco:   clock  clknet_leaf_4__00757_
   spare_eco:   clock  clknet_leaf_0__00749_
   spare_eco: _42265_/B1 setup slack 5.654 to 5.526 ns, hold 0.485 to 0.538 ns
   spare-eco-gds: 362135 router vias, 362135 in <build folder>/gds/fcrx.gds

The router's own wiring check, run in a second session by the make rule,
found no fault. The three edited nets were routed again: the old net, the new net and the
tie net that lost the buffer's input. The router did not stop with
DRT-1231, so no untouched net had to lose its wires. It did change two
clock leaf nets about 1 mm from the edit, near (300, 1040) and
(300, 1270) um: a comparison of the two DEFs shows that each lost a
0.96 um piece of Metal1 with its Via1, and the rest of their wires is the
same. No clock trunk and no signal net other than the three was changed.
The DEF comparison gives the same five nets as the stage's own list.

The stage's times, from its log, and the make targets' wall times are
given in the following table (4 threads).

=====================================  ==========
Step                                   Time
=====================================  ==========
Reading, start extraction and slack    15.1 s
Edits                                  1.1 s
Global route, incremental              1.5 s
Detailed route                         4.2 s
Checks, database, DEF, netlist, SPEF   7.3 s
``make spare-eco`` in all              33.0 s
``make spare-eco-gds``                 38.9 s
``make spare-eco-signoff``             38 min 50 s
=====================================  ==========

4  Sign-off
===========

The sign-off command ran with 4 jobs on a configuration that the make rule
writes from the project's: ``[files]`` point at the ECO's DEF and GDS and at
the synthesized netlist of the same build, and ``[frozen]`` keeps the base
layers, ports, pins and outline of the start (its DEF, since OpenROAD
cannot read the router's database). It gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 216 s
   PASS  frozen       4 of 4 items passed, 351 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   19 of 19 items passed, 376 s
   PASS  slack        39 of 39 items passed, 384 s
   PASS  corners      12 of 12 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 685 s
   PASS  constrained  19 of 19 items passed, 685 s
   PASS  clocks       22 of 22 items passed, 686 s
   PASS  sdc          24 of 24 items passed, 695 s
   PASS  rtl          7 of 7 items passed, 908 s
           note: not a full proof: 6 of 30124 compare points rest on 20000 random cycles (u_xchg.free_entries[0], ...)
   PASS  drc          3 of 3 items passed, 1871 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 2318 s
   SIGNOFF PARTIAL fcrx (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size,
   structure, crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals, faults, record

The frozen check counts 0 cells added, removed, resized or moved and 5
nets rerouted, the three edited nets and the two clock leaf nets. LVS
compared 492,609 instances, 49,796 nets and 339 ports with no open or
short.

The figures before the change are those of the whole sign-off run of the
run 011 build (verdict PASS, on the same DEF), which finished while this
record was written. The following table compares them with the ECO's run.

=====================================  =====================  =====================
Figure                                 1.1 layout (run 011)   After the ECO
=====================================  =====================  =====================
Setup slack, func, slow                +0.412 ns              +0.412 ns
Setup slack, func, typical             +2.049 ns              +2.049 ns
Setup slack, func, fast                +2.717 ns              +2.717 ns
Hold slack, func, slow                 +0.239 ns              +0.239 ns
Hold slack, func, typical              +0.145 ns              +0.145 ns
Hold slack, func, fast                 +0.050 ns              +0.050 ns
Setup slack, shift, slow               +26.211 ns             +26.211 ns
Hold slack, shift, slow                +0.239 ns              +0.239 ns
Hold slack, shift, fast                +0.050 ns              +0.050 ns
Clock latency, skew (sign-off)         2.097 ns, 0.222 ns     2.097 ns, 0.222 ns
Wire capacitance, slow corner          522.723 pF             522.720 pF
Frozen (cells added, moved, removed)   n/a, none frozen       0, 0, 0
Equiv, RTL                             pass, pass             pass, pass
DRC (main rules)                       0 markers              0 markers
LVS                                    clean                  clean
=====================================  =====================  =====================

The worst paths do not pass through the edited net, so every worst slack
is unchanged. At the moved load, flow timing gives a setup slack of
+5.526 ns after the change against +5.654 ns before, and a hold slack of
+0.538 ns against +0.485 ns.

5  Development on release 1.0
=============================

The stage was written on a copy of the release 1.0 layout (run 007), which
has no spares. A throwaway script outside the repository put one
``sg13g2_buf_4`` and one ``sg13g2_tielo`` in place of six filler cells near
``u_seq.s2_valid`` and routed the tie net, and the same kind of edit moved
``_24888_/B`` behind the buffer. The stage took 15.6 s and rerouted three
nets, with no other net changed. The sign-off command, run with the same
target, passed equiv, rtl, drc, lvs and the eight timing checks, and failed
frozen:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 327 s
           fail listed: 1 frozen.except names that match no change: spare_c00_buf_0

The configuration of that run listed the used spare under ``except``. A
spare wired in by metal keeps its cell and place, so under
``base_layers`` it is no change, and the command fails an ``except`` name
that matches nothing. The generated configuration now names the used
spares in the ``reason`` of ``[frozen]`` and has no ``except``.

6  Not run or open
==================

The sign-off run was partial by design: structure, crossings, gatesim,
placement, routing, antenna, power, IR drop and the project checks were
left out, so the changed layout is not signed off by this run. As at the
release, the kit's extra DRC rules and the density rules were not run.

The stage's own retry after DRT-1231 (destroying the named pins' nets and
routing again, twice at most) was never reached, on either layout, so it is
untried. The router's change to two clock leaf nets far from the edit is
reported by the stage but held back by nothing, since the frozen check
keeps no metal layer and the stage does not hold other nets' wires. The stage finds changed wires by each wire's length, the size of its
encoding and its box, so a change that keeps all three would be missed;
on this run the DEF comparison found the same nets.

The stage itself looks for opens only as rerouted nets with no wire. Opens
by metal are left to the router's wiring check in the make rule (0 faults)
and to LVS. The GDS via count was seen to refuse a copy of the ECO's GDS
whose via cells had been deleted (0 router vias), run by hand; that GDS
is too large to keep among the bad cases.

The stage script was tidied after the trial: its list of moved nets now
gives each net's kind. The stage lines in section 3 are from a second run
of the final script into a scratch folder with the same inputs, which
wrote the same DEF apart from its header. The slacks that chose the net,
and those at the moved load, are flow timing with nominal extraction, not
sign-off figures.

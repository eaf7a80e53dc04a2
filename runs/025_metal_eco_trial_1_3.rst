.. ----------------------------------------------------------------------------
..  025_metal_eco_trial_1_3.rst : the metal-only ECO trial on the 1.3 layout
.. ----------------------------------------------------------------------------

=====================================================
Run 025: metal-only ECO trial on the 1.3 layout
=====================================================

The trial of run 013 was repeated on the final layout of release 1.3
(commit c96b0db, final DEF sha256 ebc6ec62..., the same file as the
release run's) with the same kind of edit: one spare buffer put into a
data net, no change of function. Its commands were run in the build folder
of the working tree, the router with 8 threads and the sign-off command
with ``-j 4``:

.. code-block:: text

   make spare-eco spare-eco-gds spare-eco-signoff spare-eco-bad

1  Edit
=======

==============================  ===============================================
Item                            Value
==============================  ===============================================
Net                             ``u_dstore.capture[2][11]`` (2 loads)
Path                            ``u_dstore.capture[2][11]`` to
                                ``u_host.host_rd_data[11]``
Load moved                      ``_41797_/B1``
Spare                           ``spare_c02_buf_0`` (``sg13g2_buf_4``), 27 um
                                from the register, input on tie net
                                ``spare_c02_lo_4``
Setup slack at the load, slow   +5.652 ns
Hold slack at the load          +0.489 ns (fast), +1.266 ns (slow)
==============================  ===============================================

2  Results
==========

.. code-block:: text

   spare_eco: router violations 0
   spare_eco: rerouted nets without a wire 0
   spare_eco: antenna violations 0
   spare_eco: instances before 490872 after 490872
   spare_eco: instances with another place or master 0
   spare_eco: rerouted 3 nets: u_dstore.capture\[2\]\[11\], eco_capture_2_11, spare_c02_lo_4
   spare_eco: moved by the router 1 other nets: 0 clock trunks, 1 other clock nets, 0 signal nets
   spare_eco:   clock  clknet_leaf_1__00719_
   spare_eco: _41797_/B1 setup slack 5.652 to 5.523 ns, hold 0.489 to 0.545 ns
   spare_eco: done in 12.7 s

The first run of the stage failed on the router's own wiring check, which
found a ring of Metal1 on ``spare_c35_lo_3``, a tie net that the edit does
not touch. The final layout of release 1.3 has that ring and a second one,
on ``clknet_leaf_1__00719_``; the router reports them as rings closed by a
pin or touching metal (DRT-9981), and the sign-off command's routing check
passes the layout. The rule now runs the wiring check on the start and on
the result, lists the start's faults and fails on any other:

.. code-block:: text

   check_wiring: in the start, Loop clknet_leaf_1__00719_ Metal1 (1141.36, 729.88)
   check_wiring: in the start, Loop spare_c35_lo_3 Metal1 (35.92, 1047.4)
   check_wiring: 0 faults that the start does not have

Run by hand on a copy of the final database with the wire of
``u_dstore.capture[2][11]`` removed, the same comparison named the open of
that net, and nothing else. The trial's rerouting of the clock leaf net
removed its ring.

The sign-off configuration of the change replaces the block's own
``[frozen]`` section (the slot of release 1.2) by one that keeps the base
layers, ports, pin shapes and outline of the final layout; the first try
declared the section twice, which the sign-off command refused.

The sign-off command ran the frozen, equivalence, RTL, DRC, LVS and timing
checks of both modes on the changed layout (``make spare-eco-signoff``,
27 min with ``-j 4`` beside other runs): all 13 checks passed, frozen with
0 cells added, removed, resized or moved, 0 changes of base layers, ports,
pins and outline, and 4 nets rerouted; setup +0.400 ns and hold +0.040 ns,
as on the release layout. ``make spare-eco-bad`` refused its bad edit list
before routing.

3  Not done
===========

The trial changes no function, so it shows only that the stage and its
checks work on the new layout; the largest change that the clusters can
take is derived from their contents in the Integration notes, section 13,
and was not tried. The 61-gate trigger change of release 1.2 was not
mapped onto the new spares.

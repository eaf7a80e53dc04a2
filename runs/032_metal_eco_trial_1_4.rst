.. ----------------------------------------------------------------------------
..  032_metal_eco_trial_1_4.rst : the metal-only ECO trial on the 1.4 layout
.. ----------------------------------------------------------------------------

=====================================================
Run 032: metal-only ECO trial on the 1.4 layout
=====================================================

The trial of runs 013 and 025 was repeated on the final layout of release
1.4 (commit 38dae4f, final DEF sha256 05a107ab..., the same file as the
release run's, run 034) with the same kind of edit: one spare buffer put
into a data net, no change of function. Its commands were run in the build
folder of the working tree, the router with 8 threads and the sign-off
command with ``-j 4``, beside the release run:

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
Load moved                      ``_31863_/B1``, the register's load in the host
                                read mux of the new netlist
Spare                           ``spare_c02_buf_0`` (``sg13g2_buf_4``), 11 um
                                from the register, input on tie net
                                ``spare_c02_lo_4``
==============================  ===============================================

2  Results
==========

.. code-block:: text

   spare_eco: router violations 0
   spare_eco: rerouted nets without a wire 0
   spare_eco: antenna violations 0
   spare_eco: instances before 486108 after 486108
   spare_eco: instances with another place or master 0
   spare_eco: rerouted 3 nets: u_dstore.capture\[2\]\[11\], eco_capture_2_11, spare_c02_lo_4
   spare_eco: moved by the router 0 other nets: 0 clock trunks, 0 other clock nets, 0 signal nets
   spare_eco: _31863_/B1 setup slack 5.636 to 5.511 ns, hold 0.462 to 0.516 ns
   spare_eco: done in 10.3 s
   check_wiring: 0 faults

The router's wiring check found no fault on the start either: the two
Metal1 rings of the release 1.3 layout (run 025) are not in the layout of
release 1.4. The GDS of the change has 366,689 router vias against 366,686
in the start's.

The sign-off command ran the frozen, equivalence, RTL, DRC, LVS and timing
checks of both modes on the changed layout (16 min 28 s with ``-j 4``): all
13 checks passed, with 0 changes of base layers, ports, pins and outline,
setup +0.392 ns and hold +0.035 ns, as on the release layout.
``make spare-eco-bad`` refused its bad edit list before routing:

.. code-block:: text

   spare_eco: refused tests/cases/bad_spare_eco.eco:7: u_core_reset.stage2$_DFF_PN0_/Q is the output of u_core_reset.stage2$_DFF_PN0_, which is no spare cell
   spare_eco: refused tests/cases/bad_spare_eco.eco:8: no instance spare_c99_buf_9

3  Not done
===========

As in run 025, the trial changes no function, so it shows only that the
stage and its checks work on the new layout; the largest change that the
clusters can take is derived in the Integration notes, section 13, and was
not tried.

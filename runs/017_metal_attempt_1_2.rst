.. ----------------------------------------------------------------------------
..  017_metal_attempt_1_2.rst : metal-only attempt of the trigger change
.. ----------------------------------------------------------------------------

====================================================
Run 017: metal-only attempt of the trigger change
====================================================

Release 1.2 was first tried as a metal-only change on the spare cells of the
release 1.1 layout (run 014), as finding DR16 asks, and judged by flow
timing at the slow aged corner before any sign-off run.

1  Mapping
==========

``scripts/eco_cone.py`` compared the final netlist of release 1.1 with the
synthesized netlist of the patched RTL by random simulation in functional
mode. Only the input of ``u_bufmgr.segment_needed`` differs, and its new
logic back to nets that the layout has is 61 gates with 38 inputs.
Synthesis mapped that logic onto the cell types of a spare cluster alone:
68 cells (13 a21oi, 4 a22oi, 6 inv, 14 nand2, 6 nor2, 14 o21ai, 7 xnor2 and
4 xor2). ``scripts/eco_spares.py`` gave each cell the free spare of its
type nearest the middle of its inputs. A cluster holds one a21oi, one
xnor2 and one xor2, so the 68 cells took spares in 13 clusters, up to
593.8 um from their inputs. The clusters within 310 um of the register
(c06, c08, c05) hold 42 gates, with 3 xor2 and 3 xnor2.

The list is ``eco/segment_trigger_spares.eco``; ``make
trigger-spare-trial`` routes it with the metal-only stage.

2  Result
=========

The stage routed 139 nets in 5 s with 0 router violations and 0 antenna
violations, and every cell kept its master and place. The router also moved
36 other nets, 2 of them clock nets. Flow timing of the result:

==========================================  ================  =================
Item                                        Release 1.1       Metal-only change
==========================================  ================  =================
Setup slack at segment_needed, slow         +2.352 ns         -9.630 ns
Hold slack at segment_needed                +0.357 ns         +0.855 ns
Transition, load and fanout violations      0                 133
Largest transition on the new nets          \-                2.006 ns (0.8)
==========================================  ================  =================

The worst path runs from ``u_bufmgr.frame_pages[6]`` through 14 spares in
7 clusters, at up to 2.0 ns per stage, to 19.47 ns of arrival against a
required time of 9.84 ns:

.. code-block:: text

   spare_c06_nand2_0/Y   0.916   4.233      spare_c09_xnor2_0/Y  2.035   8.842
   spare_c07_xnor2_0/Y   2.024  10.866      spare_c08_nand2_0/Y  1.818  14.009
   spare_c12_aoi21_0/Y   1.159  17.552      spare_c07_inv_0/Y    0.445  19.466
                                   -9.630   slack (VIOLATED)

3  Decision
===========

Single-drive spares spread over 600 um cannot carry a 27-level compare in
one 8.4 ns period, and the clusters near the buffer manager hold neither
the gates nor the XOR functions that the compare needs. The change was
therefore made as an all-layer ECO (run 018), which uses no spare. Every
spare of release 1.1 is left for a later fix.

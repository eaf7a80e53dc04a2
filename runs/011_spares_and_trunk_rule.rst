.. ----------------------------------------------------------------------------
..  011_spares_and_trunk_rule.rst : spare cells and the wide-wire trunk rule
.. ----------------------------------------------------------------------------

==================================================
Run 011: spare cells and the wide-wire trunk rule
==================================================

Release 1.1 adds spare-cell clusters to the layout (Specification, section
13) and takes the clock-trunk spacing from the row of the spacing table
that applies to the trunk's own width. The RTL, the constraints and the
outline are those of release 1.0. The layout was built from placement on,
with ``make gds`` at 8 threads, in a build folder seeded with the synthesis
and floorplan of the release run.

Spare cells
===========

The spares are created after timing-driven global placement. The placement
log gives the plan:

.. code-block:: text

   spares: 27 sites on the grid, 12 for registers beyond 300 um
   spares: 39 clusters, 702 spare cells, 273 tie cells

Before the spares were committed to the flow, the grid was laid on the
placement of release 1.0 at several pitches, to bring the count near 2% of
the logic cells with every register close to a cluster. A grid alone
either had too many clusters (66 at 300 um with quarters on tiles over 1.5
times the mean) or left registers at the east end of the middle band 360 to
600 um from the nearest cluster, so the registers beyond 300 um were given
clusters of their own. A 480 um grid with quarters on tiles over twice the
mean gave 27 grid clusters and 12 more for far registers.

The first placement with spares failed the placed design's supply check
(1,950 supply pins open), because the spares were created after the grid's
global connection. The spare script now connects them itself. The
constraint check then named the 156 clock pins of the spare flops as
unclocked registers, which they are by design. The check now leaves out
the pins of spare flops, and only those.

The spare check on the final layout gives:

.. code-block:: text

   pass  39 of 39 clusters hold exactly 18 spares (4 dff, 2 aoi22, 1 aoi21, 2 oai21, 2 nand2, 1 nor2, 1 xor2, 1 xnor2, 1 mux2, 2 inv, 1 buf)
   pass  702 spares for 31510 logic cells: 2.23% (1.8% to 2.5%)
   pass  1755 spare inputs on tie nets of their own cluster
   pass  largest distance from a register to the nearest complete cluster 315.1 um (bound 320.0 um): u_port_b.u_fifo.g_row\[5\].row_word\[32\]$_DFF_P_ to c05, over 9034 registers
   spare_check: 39 clusters, 702 spares, 273 tie cells, 0 failures

The margin on the distance is 4.9 um. The bound is the plan's 300 um plus
20 um for legalization, and the far registers' clusters are placed before
legalization, so that margin is what legalization left.

Trunk rule
==========

The trunk report, measured at the spacing table's value for a 0.40 um wire
(0.48 um over parallel runs of 1 um or more), finds 14 misses on Metal5 in
the release 1.0 layout, each 0.440 um from another trunk. Release 1.0 was
routed with a trunk rule of 0.42 um on both layers.

With the router's rule raised to 0.48 um on both trunk layers, the trunk
spacing passed, but the router could not lead five trunks out of their
pins at the rule and wrote their first 8 to 30 um as single-width taper,
147.3 um of wire in all, by its log. The trunk report then failed on width:

.. code-block:: text

   FAIL  6 segments off Metal4 and Metal5 or under 2.0 times the width, such as _00683_ Metal4 0.200 um wide, 30.44 um long

Routing the trunks ahead of all other nets gave the same layout, bit for
bit. The detailed route was then repeated from the same clock-tree database
with the router's spacing set per layer, 4 threads each:

==========================  ==========================  =====================
Router spacing (M4, M5)     Taper left at pins          Trunk report
==========================  ==========================  =====================
0.42 um, 0.42 um (1.0)      none                        not run
0.48 um, 0.48 um            147.3 um on 5 nets          6 width misses
0.48 um, 0.42 um            26.5 um on 7 nets           not run
0.42 um, 0.48 um            none                        pass
==========================  ==========================  =====================

The taper follows the Metal4 rule. On Metal4 the tracks are 0.48 um apart,
so at 0.42 um a parallel wire on a track is still two tracks, 0.66 um, from
a trunk on a track. The grade script therefore keeps the rule of the table
(0.48 um on both layers, written into the trunk rule's file as a comment)
and gives the router 0.42 um on Metal4 and 0.48 um on Metal5. The trunk
report holds both layers to the table.

Results
=======

The following table compares the final layout of release 1.0 (run 007) with
this one. Timing figures are the flow's final step (slow aged corner for
setup, both corners for hold); the clock and trunk figures are the project's
reports.

===============================  =====================  =====================
Figure                           1.0 (run 007)          1.1 working (run 011)
===============================  =====================  =====================
Spare cells, tie cells           none                   702, 273 in 39 clusters
Utilization (flow)               56%                    57%
Cell and macro area (flow)       2,261,648 um2          2,278,027 um2
Setup, core_clk                  +0.417 ns              +0.429 ns
Hold                             +0.081 ns              +0.088 ns
Insertion delay, skew            2.296 ns, 0.437 ns     2.323 ns, 0.405 ns
Macro clock lead                 0.239 to 0.261 ns      0.252 to 0.265 ns
Trunk spacing, runs over 1 um    0.440 um (Metal5),     0.560 um (Metal4),
                                 14 misses              0.540 um (Metal5)
Trunk spacing, runs to 1 um      0.420 um (Metal5)      0.440 um (Metal4)
Router DRC                       0                      0
===============================  =====================  =====================

``make signoff`` was then run on this build in the working tree (not a
clean clone) with the sign-off command on 6 cores, beside other runs, in
43 minutes. It gave SIGNOFF PASS on 29 checks with the lock compared, and
every own check passed:

.. code-block:: text

   pass  scan-sim
   pass  xcheck
   pass  check-floorplan
   pass  clock-report
   pass  trunk-report
   pass  spare-check
   figures: ... power_mw=37.251 period_ns=8.368 setup_slack_ns=0.412 hold_slack_ns=0.049805 ...
   SIGNOFF PASS fcrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run of 1.1 (run 014) gives the sign-off figures that the README
quotes.

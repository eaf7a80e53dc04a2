.. ----------------------------------------------------------------------------
..  006_trunk_closure.rst : trunk rule closure, page wait and crossing bounds
.. ----------------------------------------------------------------------------

===================================================
Run 006: trunk rule closure on the working layout
===================================================

Run 005 left four single-width Metal5 jogs in two gated-clock trunk nets
beside the TopMetal1 strap at x 767.5 um. The changes of the closure were
taken through the flow one at a time in a scratch build, with 4 threads in
every layout step (the release run uses 8, so its layout differs in
detail). Each try below restarted from the stage that changed. The last
try was taken through the sign-off command's layout, timing, logic and
deck checks.

Cause
=====

Every Metal1 rail had a via stack up to TopMetal1 under each TopMetal1
strap, so each strap carried a column of Metal5 pads 3.78 um apart. A trunk
wire can cross such a column between two pads, but a trunk that turns or
changes track inside it has no room for double width and double spacing,
and the router then tapered it. The three earlier attempts of run 004 and
run 005 worked on the router (padding, a Metal4 reroute, the per-net layer
range) and left this column in place.

Tries
=====

========  ==================================================  ===========================================
Try       Change                                              Trunk report and timing
========  ==================================================  ===========================================
A         rails climb to Metal4 straps under the TopMetal1    jogs beside the straps gone; 1 miss:
          straps, which join Metal5 where the Metal5 straps   line_clk, 7.76 um of single-width Metal4
          cross; crossings bounded by 8.368 ns                from its Metal3 pin along the west edge;
                                                              core_clk +0.392 ns, hold +0.033 ns
B         page wait bound (ready queue of four pages);        3 misses along the die edge: core_clk
          clock pins on the trunk layers (line_clk Metal5,    49.64 um and 0.71 um and apb_clk 5.00 um
          core_clk and apb_clk Metal4)                        of single-width Metal5 from the pin to a
                                                              root buffer off to one side; spacing 0
                                                              misses; core_clk +0.365 ns
C         a root buffer for each clock straight in from its   2 misses: core_clk 19.40 um, the legalizer
          pin                                                 having moved its root 19 um from the pin;
                                                              clknet_0__00681_ 1.16 um of Metal3
D         roots made firm on the core area's grid             tree step stopped (DPL-0033): the core
                                                              clock root lay off the row grid, over the
                                                              north strip's halo
E         roots placed on the site grid of the row below      pass: 8,634 segments, 0 misses;
          the pin; core clock pin kept 15 um clear of the     smallest spacing 0.430 um (Metal4) and
          north strip's halo                                  0.420 um (Metal5); core_clk +0.417 ns
========  ==================================================  ===========================================

The router keeps a wire at the pin's own width wherever the wire overlaps
the pin. Where it reached a pin from the layer above and ran along the die
edge to a root buffer off to one side, that whole run stayed single width.
With the root straight in from the pin, the wire leaves the pin on the
pin's layer and only the 1.58 um inside the pin stays single width, which
the report lists as pin access.

Try E
=====

Lines of the trunk and clock reports on the final layout:

.. code-block:: text

   trunk_report: 814 trunk nets of core_clk, line_clk, apb_clk, 8634 segments
     trunk       Metal5    127762.0 um
     trunk       Metal4    117781.6 um
     access      Metal3       633.1 um
     access      Metal2       197.4 um
     access      Metal1       173.0 um
     access      Metal4        20.5 um
     access      Metal5         1.0 um
   spacing: nearest other net within 2.00 um, 2.0 times the minimum spacing of the layer
     spacing     Metal4      0 under 0.420 um        0.0 um, smallest 0.430 um
     spacing     Metal5      0 under 0.420 um        0.0 um, smallest 0.420 um
   pass  every trunk segment on Metal4 or Metal5 at 2.0 times the width or more, pin access and covered tapers aside
   pass  every trunk segment 2.0 times the minimum spacing or more from other nets, pin access aside

   pass  insertion delay 2.296 ns (limit 3.0)
   pass  skew 0.437 ns (limit 0.6)
   lead on capture flops 0.239 to 0.261 ns over 8 macro clock pins

The sign-off command was run on this layout with every group but the
function group, the lock and the project checks (22 checks). All passed.

=========================================  ===============  ===============
Figure                                     Run 005          Run 006, try E
=========================================  ===============  ===============
Setup slack, slow corner, aged             +0.358 ns        +0.402 ns
Hold slack, fast corner                    +0.054 ns        +0.062 ns
Clock skew (sign-off command)              0.238 ns         0.256 ns
Clock-pin slew, typical corner             104 ps           128 ps
Static IR drop                             0.072%           0.110%
Power on the workload, typical             36.98 mW         37.92 mW
Synthesized cells (sign-off size check)    \-               33,026
Trunk segments off the rule                4 (2.9 um)       0
DRC (main rules), LVS                      0, clean         0, clean
=========================================  ===============  ===============

The drop rose with the longer path from the feed points through the
Metal4 straps to the rails, and stays far inside the 2% of the
Specification.

Not checked
===========

Pin access pieces, the wire inside or next to a cell pin or port, are
measured but exempt from the width and spacing rules. On Metal1 to Metal3,
626 of them lie closer than twice the minimum spacing to another net
(smallest 0.180 um on Metal1). The report reads twice the minimum spacing
as 0.42 um on Metal4 and Metal5. The LEF's own spacing for wires of 0.39 um
and wider, 0.24 um, would make it 0.48 um, which some segments do not meet,
since the smallest spacings are 0.430 um on Metal4 and 0.420 um on Metal5. The router's patch rectangles of
trunk nets are counted only as neighbours of other trunks, not checked
themselves.

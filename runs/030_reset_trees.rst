.. ----------------------------------------------------------------------------
..  030_reset_trees.rst : planned buffer trees of the resets
.. ----------------------------------------------------------------------------

=====================================
Run 030: planned reset buffer trees
=====================================

In release 1.3 the resets reached their RESET_B pins through buffers that
timing-driven placement and repair strung up: up to 14 buffers deep after
placement and 19 in the final layout on the core reset. ``flow/reset_tree.tcl``
now builds a tree for every reset net in placement, ahead of repair. It was
tried on the netlist and placement of release 1.3 in a worktree of its own
(build copied from the release run 027, 4 threads), to judge the tree alone,
and then taken into the 1.4 flow (run 029, try D).

1  Tree
=======

Each RESET_B pin is traced back through buffers to its root, the OR gate of
a reset synchronizer with ``scan_mode``. The buffers in between are
removed, the pins are split by recursive bisection of their places into
groups of at most 8, the library's fanout limit, and each group gets a
buffer; the levels repeat until one buffer drives the top, and a
``sg13g2_buf_16`` beside the root gate drives that. Buffers above the leaves
stand halfway between their group's centroid and their driver, and groups
on the two lowest levels span at most 400 um: with centroids alone the core
tree's top net was 1,935 um long with a slew of 0.71 ns, and a wider leaf
level drew a repair warning of neighbours' switching on one leaf net. The
tree's cells and nets are kept from later repair, which otherwise rebuilt
the core tree to depths of 6 to 12. Every pin is at the same depth, and the
script stops on an inverter or an unequal depth; both were tried on a
copy and refused.

The script printed on the release 1.4 netlist (run 029, try D):

.. code-block:: text

   reset_tree: reset_apb  root _24674_ (sg13g2_or2_2), 103 sinks, 3 levels, 16 buffers
   reset_tree: reset_core root _29906_ (sg13g2_or2_2), 1289 sinks, 4 levels, 197 buffers
   reset_tree: reset_line root _37995_ (sg13g2_or2_1), 97 sinks, 3 levels, 17 buffers

The levels count the buffer beside the root. The other 7,757 RESET_B pins
are those of registers without a reset and of the spare flops, tied high,
and are untouched.

2  Results on the 1.3 netlist
=============================

Depth in buffers from the root gate to each RESET_B pin, before and after:

==============  ===================================  ================================
Reset           Release 1.3 (run 027)                Tree (place, clock tree, final)
==============  ===================================  ================================
Core, 1,289     1 to 14 after placement, 1 to 19     4 for every pin, 201 buffers
                final, 261 buffers
Line, 97        1 to 6, 22 buffers                   3, 18 buffers
APB, 103        1 to 4, 18 buffers                   3, 16 buffers
==============  ===================================  ================================

Recovery and removal on the core reset, each corner loaded alone, final
layout with its SPEF:

================  =========  ==========
Slack (ns)        1.3        Tree
================  =========  ==========
Recovery, slow    2.644      5.726
Removal, slow     0.741      1.093
Recovery, fast    5.864      7.119
Removal, fast     0.262      0.409
================  =========  ==========

Removal at the fast corner is 0.399 ns on the line reset (0.345 before)
and 0.405 ns on the APB reset (0.249 before). The worst core removal path
holds 0.437 ns of tree delay, of which the 0.228 ns of clock skew between
the north and middle regions takes most. Final setup +0.420 ns and hold
+0.083 ns, against +0.413 and +0.078 ns without the tree; 0 router and 0
antenna violations; the scan stitching, the spares and the clock tree were
unchanged and the equivalence check of the placed netlist with the RTL
(``make equivalence``) passed.

3  Not checked here
===================

The figures above come from the flow's own timing on the 1.3 netlist; the
sign-off command's recovery and removal on release 1.4 are in its release
run (run 034). The sizes of the tree rest on placement estimates, and
since its cells are kept from repair, no later step would mend a slew on
them; none was over its limit through the final layout. The 400 um span
was set on this one netlist.

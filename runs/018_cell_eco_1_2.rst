.. ----------------------------------------------------------------------------
..  018_cell_eco_1_2.rst : the trigger change as an ECO with added cells
.. ----------------------------------------------------------------------------

=====================================================
Run 018: the trigger change as an ECO with added cells
=====================================================

After the metal-only attempt (run 017) the change was made as an all-layer
ECO on the final database of release 1.1: new cells placed with every cell
of release 1.1 locked, the clock tree kept, and only the touched nets routed
again (``flow/cell_eco.tcl``). The same stage was tried on the header-stall
fix, which is why that fix is not in release 1.2.

1  Trigger change
=================

``scripts/eco_cone.py`` takes the 61 gates of run 017 as the synthesized
netlist of the patched RTL gives them, and picks, of the layout nets equal
to each input, the one nearest the changed register whose driver keeps
within the fanout limit of 8 with its new loads. Its edit list is
``eco/segment_trigger.eco``; ``make trigger-edits`` checks that the list
made from the layout equals the committed one. The first attempt took the
first equal net by name and overloaded two buffers (fanout 9 against 8),
which led to that rule.

The stage places each added cell at the middle of the placed pins of its
nets, repairs only the added cells and the nets of the start that gained
loads (every other cell and net held), legalizes the added cells with the
rest locked, and routes the touched nets. The run of ``make trigger-eco``
on commit d2fcbee took 21 s:

.. code-block:: text

   cell_eco: 61 cells added with repair, 100 nets to route
   cell_eco: router violations 0
   cell_eco: antenna violations 0
   cell_eco: added cells 61, cells of the start moved, resized or removed 0
   eco_timing: u_bufmgr.segment_needed$_DFF_PP0_/D setup slack 1.237 ns (slow), hold slack 0.347 ns
   eco_timing: block worst setup slack 0.429 ns, worst hold slack 0.088 ns
   eco_timing: transition, load and fanout violations 0
   eco_timing: largest transition on the 61 created nets 0.420 ns at eco_trigger_47863/B

The trigger path keeps 1.237 ns of setup slack at the slow aged corner
(2.352 ns before), 0.81 ns more than the block's worst path, which the
change does not touch. The own checks of release 1.1 all pass on the ECO
layout (insertion delay 2.323 ns, skew 0.405 ns, trunk report, spare check
with 315.1 um), and the patched bench with its probes is open only for the
header stall (run 016).

2  Header-stall fix
===================

The fix of finding DR17 (``eco/header_stall.patch``) lets lookups go where
descriptor reads went before, so every lookup grant, FIFO read and context
access follows it. On top of the trigger change, ``eco_cone.py`` found 437
register inputs that differ, among them ``u_seq.d1_valid``, the line FIFO
read pointers and words of port A, and the page counts of all 42 exchange
entries. Their logic was taken from the patched netlist, and the stage was
run three times, each judged by flow timing:

=====================================================  =======  =========  ===========
Form                                                   Cells    Setup      Violations
=====================================================  =======  =========  ===========
722 gates copied, no repair                            722      -7.693 ns  552
Repair of the added cells and their nets only          920      -2.273 ns  104
Repair also of the nets that gained loads              1,523    -0.704 ns  0
=====================================================  =======  =========  ===========

The last form fails on paths from the line FIFO words through the exchange
match into ``u_xchg.g_entry[*].entry_pages``, which had 0.684 ns of slack
before: the copied logic follows the late match signal with about 1.4 ns
of new gates. Two attempts to patch the layout where the change enters
(one gate on each net that the change turns into ``O | E`` or ``O & ~E``,
``E`` being the new lookups) did not converge: random start states show
the change in 2 of 8,192 patterns, and with states drawn to show it, the
patches left 1,340 register inputs different. They are not kept.

The header-stall fix therefore stays out of release 1.2. It is kept as a
patch with its bench result (run 016), for a release with new base masks.

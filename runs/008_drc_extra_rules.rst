.. ----------------------------------------------------------------------------
..  008_drc_extra_rules.rst : the kit's extra DRC rules on the release GDS
.. ----------------------------------------------------------------------------

==============================================
Run 008: the kit's extra DRC rules
==============================================

The sign-off command leaves the kit's extra DRC rules out of a block of
over 10,000 cells, as at a release, so they had never run on FCRX. The drc
check was run once with them, in a scratch copy of the release tree whose
sign-off configuration had ``extra_rules = true`` and nothing else changed:

.. code-block:: text

   signoff run signoff/fcrx.toml --only drc -j 3 --out <scratch folder>

It read the GDS and DEF of the first start of the release run (commit
75e2b88), whose DEF equals that of run 007 and whose GDS differs from it
only in time stamps. The command splits the rules into parts and runs each
in one KLayout process on the whole flat layout.

The run started at 00:06 on the day of the release run. The table gives
each part as the command's logs show it at 03:53, when this record was
written.

=======================================  ==============  =================
Part                                     Time            Markers
=======================================  ==============  =================
Extra rules, part 0 (front end: wells,   10,949 s        0
active, gate, implant rules)
Extra rules, part 1                      1,616 s         0
Extra rules, part 2                      1,873 s         0
Extra rules, part 3                      1,342 s         0
Extra rules, part 4 (latch-up rules      not finished    not known
LU.c and LU.c1)                          after 3 h 39 m
Extra rules, part 5                      722 s           0
Main rules, front end                    753 s           0
Main rules, wells                        833 s           0
Main rules, back end                     702 s           0
=======================================  ==============  =================

The check has no verdict, so the extra rules are not passed: the
latch-up part ran in one process on the flat 4.1 mm2 layout and had not
ended after 3 hours 39 minutes. Every other part gave no marker. The
latch-up rules check the distance from each active area to its well and
substrate ties; the kit's cells carry their own ties, and no cell of the
block is the project's own, but that is an argument, not a result. A
later run with more time, or with the latch-up part on a tiled layout, is
needed to close it.

A first attempt, on the GDS of run 005 while the grid change was being
made, was stopped after 80 minutes, since that layout was to be replaced.
Its extra-rule parts 1, 2, 3 and 5 and the front and well parts of the
main rules had finished with no marker, and parts 0 and 4 had not.

Metal fill and the kit's density rules are not run on the block. The block
is handed off without fill, and fill and density belong to the chip
(Integration notes, section 1).

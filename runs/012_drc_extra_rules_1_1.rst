.. ----------------------------------------------------------------------------
..  012_drc_extra_rules_1_1.rst : the kit's extra DRC rules on the 1.1 GDS
.. ----------------------------------------------------------------------------

==================================================
Run 012: the kit's extra DRC rules on the 1.1 GDS
==================================================

The sign-off command leaves the kit's extra DRC rules out of a block of
over 10,000 cells, as at a release. Run 008 ran them once on the 1.0 GDS,
and the latch-up part had not finished after 3 h 39 min. This run gives
them the 1.1 GDS, started as soon as that GDS existed, with every part
allowed to run at once:

.. code-block:: text

   signoff run signoff/fcrx.toml --only drc -j 9 --out <scratch folder>

It ran in a scratch copy of commit 30b04fd whose sign-off configuration had
``extra_rules = true`` and nothing else changed, on the GDS and DEF of run
011 (DEF sha256 68371fa4...). The DEF of release run 014 is the same file,
and its GDS differs only in its time stamps. The command started at 05:36;
it first held the GDS to the database and then started the rule parts at
05:45, four at a time, each in one KLayout process on the whole flat
layout.

The table gives each part as the command's logs show it at 09:51, when
this record was written. Parts started as others ended, in the order of the
table's first column.

=======================================  =======  =============  =========
Part                                     Start    Time           Markers
=======================================  =======  =============  =========
Extra rules, part 0 (front end)          05:45    12,623 s       0
Extra rules, part 4 (LU.c, LU.c1)        05:45    not finished   not known
                                                  after 4 h 6 m
Extra rules, part 1                      05:45    1,904 s        0
Extra rules, part 2                      05:45    2,192 s        0
Extra rules, part 3                      06:17    1,734 s        0
Extra rules, part 5                      06:22    936 s          0
Main rules, wells                        06:38    1,027 s        0
Main rules, front end                    06:46    819 s          0
Main rules, back end                     06:55    669 s          0
=======================================  =======  =============  =========

The check has no verdict, so the extra rules are not passed. Eight of the
nine parts ended with no marker. The latch-up part had run for 4 hours 6
minutes in one KLayout process (4 h 4 min of processor time) when this
record was written, its memory unchanged at 2.1 GB for over three hours
and its log silent since it read the layout, so it was still in one of its
first steps. It was left running; the session's end stops it, and its
result is not known. A latch-up check on a tiled or cut-down layout, or a
run of far more hours, is needed to close it.

Against run 008 on the 1.0 GDS, the parts that ended took about the same
time (part 0: 10,949 s then, 12,623 s now, with more runs beside it), and
every one of them again gave no marker. The latch-up rules check the
distance from each active area to its well and substrate ties. The kit's
cells carry their own ties and no cell of the block is the project's own,
which includes the spare and tie cells, but that is an argument, not a
result.

Metal fill and the kit's density rules are not run on the block. The block
is handed off without fill, and fill and density belong to the chip
(Integration notes, section 1).


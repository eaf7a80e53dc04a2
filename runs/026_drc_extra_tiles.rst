.. ----------------------------------------------------------------------------
..  026_drc_extra_tiles.rst : the kit's extra DRC rules on layout tiles
.. ----------------------------------------------------------------------------

==================================================
Run 026: the kit's extra DRC rules on layout tiles
==================================================

The kit's extra DRC rules are held in one deck, ``sg13g2_maximal.drc``,
which the kit's runner ``run_drc.py`` runs in one KLayout process unless
``--disable_extra_rules`` is given. The latch-up rules LU.c and LU.c1 are
in that deck only. The front-end table ``latchup`` of the main deck holds
LU.b alone, and ``--table`` selects tables of the main deck and leaves the
extra deck out, so the runner cannot run LU.c and LU.c1 by themselves. In
runs 008 and 012 the latch-up part had not ended after 4 hours in one flat
process over the whole layout, and the other parts took up to 3.5 hours.

1  Method
=========

The layout is cut into tiles with ``klayout.db``, and the kit's runner
runs the extra deck on each tile, flat and on one thread, four tiles at a
time. The kit's files are read where they lie, and none is copied or
changed. The runner also runs the main deck's pin and forbidden tables,
which it cannot leave out, so a tile's report holds 272 rules of the extra
deck and 20 of the main deck.

Each tile holds a core of at most 400 um square and a halo of 40 um around
it, and the cores cover the layout without gaps (7 by 5 tiles of
354 x 331 um). Only a marker that touches a core is counted. A marker in
halos only comes from the cut, where the clipped shapes break width, area,
enclosure and tie distance rules, and is listed apart. The halo exceeds the
longest distance of the extra rules that the block's layers can break:
30 um for the metal slit rule Slt.c (an opening of 15 um), 20 um for LU.a
and 6 um for LU.c and LU.c1. The rules that reach further (pad, pillar and
LBE rules, up to 150 um) check layers that the block does not hold (Passiv,
dfpad, LBE, EdgeSeal and MIM hold no shape in either GDS).

.. code-block:: text

   make drc-extra DRC_GDS=<GDS>
     python3 scripts/drc_tiles.py cut <GDS> fcrx build/drc_extra --tile 400 --halo 40
     run_drc.py --path build/drc_extra/tile_RR_CC.gds --topcell fcrx --run_mode flat --mp 1
                --density_thr 1 --no_feol --no_beol --no_density --no_offgrid --no_angle
     python3 scripts/drc_tiles.py count build/drc_extra LU.a LU.c LU.c1 LU.d LU.d1

The target fails if a tile times out (1 h each), if a deck's log lacks its
closing line, if a report is missing or unreadable, if a tile declares
other rules than the first or lacks a latch-up rule, or if any marker
touches a core. The runner's own exit status is not used, because it counts
the markers of the halo too. ``make drc-extra-bad`` runs the same on a
test layout that ``tests/cases/bad_latchup.py`` writes into the build
folder, whose substrate tie reaches 13 um beyond the 6 um of LU.c1, cut
into four tiles of 50 um. It found LU.c1 once in a core and three times in
halos, and the target failed, as it must.

The block's pins lie on datatype 2 over drawn metal on datatype 0, and no
pin shape lies off its metal, so no pin was copied before the runs.

2  Attempts before the tiles
============================

The table gives each attempt on the release 1.2 GDS (SHA-256 2c210bdc...),
every one with a wall-time limit. Times are wall times on a machine that
other runs shared.

========================================  =====  ======================  ==========
Attempt                                   Limit  Time                    Markers
========================================  =====  ======================  ==========
Runner, deep, whole layout, extra deck    4 h    stopped after 1 h 24 m  not known
Runner, deep, 250 um window               1 h    353 s                   not used
Runner, flat, 250 um window               1 h    144 s                   not used
Runner, flat, 500 um window               1 h    612 s                   not used
========================================  =====  ======================  ==========

The deep run over the whole layout had the main deck's tables done in
288 s and then ran the extra deck for 1 h 24 min, at 3.5 GB, before it was
stopped to free its core for the release 1.3 GDS. The deck writes its rule
lines only at its end, so how far it got is not known. The windows were
cut from the logic area without a halo, and only their times were used. On
a window the deep mode took 2.5 times as long as the flat mode, and the
flat time grew in proportion to the window's area (4.3 times for 4 times
the area). KLayout's profiler on the 250 um window gave 85 s of 226 s to the stepwise
growth of the tie rules (316 steps of sizing and AND, 200 of them for
LU.a). Activ merges into row-long shapes of about 3,000 points on the
500 um window, and on the whole flat layout these steps work on shapes
five times as long.

3  Results
==========

The release 1.3 GDS was streamed from the final DEF of the build of
commit fc66cb3 (sha256 ebc6ec62...), the same DEF as that of release run
027, as soon as it existed. The table gives the tiled runs. Every tile ended, and no marker of any
rule touched a core.

==========================  ======  ==========  =============  ============
GDS                         Tiles   Wall time   Core markers   Halo only
==========================  ======  ==========  =============  ============
Release 1.2 (2c210bdc...)   35      6,279 s     0              82,232
Release 1.3 (2c55d9ba...)   35      5,430 s     0              83,321
==========================  ======  ==========  =============  ============

The release 1.2 run had three tiles at a time for its first 68 minutes and
four after, and the release 1.3 run had one tile for its first 7 minutes
and four after. A tile took 311 to 756 s in the extra deck, with at most
1.4 GB. Summed over the tiles, the extra deck took 19,387 s on release 1.2
and 18,945 s on release 1.3, against 12,623 s for part 0 alone in one flat
process in run 012. Against runs 008 and 012, the rules of the parts that
ended there again gave no marker, now with the latch-up part that never
ended. LU.c and LU.c1 gave no marker even in the halos. The last lines of
the release 1.3 count read:

.. code-block:: text

   rule              core    halo
   LU.a                 0    1099
   NW.c                 0   11260
   drc_tiles: 35 tiles, 292 rules, 0 markers in cores, 83321 in halos only
   drc_tiles: PASS

The markers of the halos are those of rules that a cut shape breaks: width,
area and enclosure rules of Activ, GatPoly, NWell, pSD, contact bars and
metals, and LU.a where a cut removes the ties. None lies more than 1.3 um
from a cut.

The tiles check each rule over a distance of 40 um around every point of
the layout, and no rule of the extra deck that the block's layers can break
reaches further. A rule that would need a larger part of the layout at once
is not checked by this method. Metal fill and the kit's density rules are
not run on the block. The block is handed off without fill, and fill and
density belong to the chip (Integration notes, section 1).

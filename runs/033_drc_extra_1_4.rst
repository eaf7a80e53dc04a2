.. ----------------------------------------------------------------------------
..  033_drc_extra_1_4.rst : the kit's extra DRC rules on the 1.4 GDS
.. ----------------------------------------------------------------------------

==================================================
Run 033: the kit's extra DRC rules on the 1.4 GDS
==================================================

Release 1.4 has new base layers, so the kit's extra DRC rules, which the
sign-off command leaves out of a release of over 10,000 cells, were run
again with ``make drc-extra`` on tiles of its GDS, as in run 026. The GDS
was streamed in the working tree from the final DEF of sha256
05a107ab..., the same file as that of release run 034, and copied aside
before the run (GDS sha256 3f73c30e...; the stream writes its date into
the file, so the release run's copy has another hash and the same size):

.. code-block:: text

   make drc-extra DRC_GDS=<copy of build/gds/fcrx.gds> DRC_EXTRA_DIR=<folder> DRC_JOBS=3

The run took 75 min 24 s of wall time with three tiles at a time, beside
the sign-off runs of release 1.4; each tile took 4 to 9 minutes. Every
tile ended within its hour, every deck log closed, and every report was
read:

.. code-block:: text

   drc_tiles: 35 tiles (7 x 5) of fcrx_1_4.gds, halo 40.0 um
   LU.a                 0    1203
   drc_tiles: 35 tiles, 292 rules, 0 markers in cores, 83365 in halos only
   drc_tiles: PASS

The table gives the run beside those of run 026.

==========================  ======  ==========  =============  ============
GDS                         Tiles   Wall time   Core markers   Halo only
==========================  ======  ==========  =============  ============
Release 1.2 (run 026)       35      6,279 s     0              82,232
Release 1.3 (run 026)       35      5,430 s     0              83,321
Release 1.4                 35      4,524 s     0              83,365
==========================  ======  ==========  =============  ============

LU.a gave markers in halos only, where the cut leaves shapes without their
ties, and LU.c, LU.c1, LU.d and LU.d1 gave none anywhere. As in run 026, a
rule that needs more than the 40 um halo would not be seen, and none of the
block's layers has one; fill and density are left to the chip.

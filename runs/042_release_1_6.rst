.. ----------------------------------------------------------------------------
..  042_release_1_6.rst : release run of release 1.6
.. ----------------------------------------------------------------------------

=========================
Run 042: release 1.6
=========================

Commit c2a2a9f was cloned beside the project checkout with an empty build
folder of its own, so that the lock, which holds the testbench, was
compared, and built as a new user would, on 8 cores:

.. code-block:: text

   git clone <project> <clone>; cd <clone>; ln -s <empty folder> build
   make signoff                                                  (25 min 58 s)
   signoff run signoff/fcrx.toml -j 8 --release --out build/signoff/release   (17 min 44 s)

``make signoff`` built the slot start from commit f65e87e, the block from
synthesis to GDS with its hand-off views, ran every own check and then the
whole sign-off run with ``--record``, which left ``runs/signoff.csv`` as
committed. The final DEF is the same file as that of run 041 (sha256
d7009195...), so the figures of run 041 stand for the release.

.. code-block:: text

   pass  scan-sim
   pass  xcheck
   pass  check-floorplan
   pass  clock-report
   pass  trunk-report
   pass  spare-check
   pass  bench-sim
   pass  proof
   pass  cases
   SIGNOFF PASS fcrx: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off command was then run on the same clone with ``--release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 236 s
   PASS  slack        39 of 39 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 1032 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fcrx: 31 passed; not applicable: rebuilt, levels, faults

Both runs gave setup +0.414 ns, hold +0.057 ns and 28.76 mW, with 0 DRC
markers and LVS clean.

Extra DRC rules
===============

``make drc-extra`` ran the kit's extra rules on 35 tiles of the GDS of run
041, whose DEF the release run repeated (4 processes, 4,525 s while the
release run shared the machine):

.. code-block:: text

   drc_tiles: 35 tiles, 292 rules, 0 markers in cores, 84155 in halos only
   drc_tiles: PASS

=========================  ======  ==========  =============  ============
GDS                        Tiles   Wall time   Core markers   Halo only
=========================  ======  ==========  =============  ============
Release 1.4 (run 033)      35      4,524 s     0              83,365
Release 1.6                35      4,525 s     0              84,155
=========================  ======  ==========  =============  ============

LU.a gave markers in halos only, where the cut leaves shapes without their
ties, and LU.c, LU.c1, LU.d and LU.d1 gave none anywhere. A rule that needs
more than the 40 um halo would not be seen.

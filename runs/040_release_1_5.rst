.. ----------------------------------------------------------------------------
..  040_release_1_5.rst : release run of release 1.5
.. ----------------------------------------------------------------------------

=========================
Run 040: release 1.5
=========================

Commit a90d18d was cloned beside the project checkout with an empty build
folder of its own, so that the lock, which holds the testbench, was
compared, and ``make signoff`` ran on 8 cores in 59 min 41 s. It built
release 1.4 from synthesis to GDS with its hand-off views, the slot start
of release 1.2, the own checks and the whole sign-off run of
``signoff/fcrx.toml``, and then ``cut-release``: the start check, the
mapping made again and compared with the committed edit list, the ECO
stage, its GDS, views and own checks, and the whole sign-off run of
``signoff/fcrx_cut.toml``. Both sign-off runs used ``--record`` and left
``runs/signoff.csv`` as committed.

.. code-block:: text

   SIGNOFF PASS fcrx: 30 passed; not applicable: rebuilt, levels, faults, record
   cut-start-check: build/finish/6_final.def is the final DEF of release 1.4
   eco_cone: 8508 of 21901 sinks reach the change and were proved, 0 told apart and given logic of their own
   eco/cut_rule.eco equals the list made from the layout
   cell_eco: added cells 436, cells of the start moved, resized or removed 0
   eco_timing: block worst setup slack 0.064 ns, worst hold slack 0.073 ns
   cut-gds: 371585 router vias, 366686 in build/gds/fcrx.gds
   pass  cut-masks
   SIGNOFF PASS fcrx_cut: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of both layouts passed, ``cut-masks`` among them. The
mapping took the same three runs as in run 039, and the ECO DEF is the
same file as that of run 039, so the figures of run 039 stand for the
release: sign-off setup slack +0.239 ns, hold +0.038 ns at the fast
corner, 29.02 mW on the workload, 0 DRC markers, LVS clean.

The sign-off command was then run on the same clone with ``--release``
(``signoff run signoff/fcrx_cut.toml -j 8 --release``, 10 min 13 s):

.. code-block:: text

   SIGNOFF PASS fcrx_cut: 31 passed; not applicable: rebuilt, levels, faults

Not run on this clone: ``make drc-extra`` on the ECO GDS, which run 039
ran on the GDS of the same DEF (0 markers in 35 tiles, latch-up
included), and ``make cut-masks-bad``, also run in run 039.

.. ----------------------------------------------------------------------------
..  runs.rst : table of the fcrx implementation runs
.. ----------------------------------------------------------------------------

=========
FCRX runs
=========

Each run that reached a stage of the flow is listed below, with the commit
it was made on. WNS and TNS are setup at the slow corner with the
long-life derates, for core_clk unless the record says otherwise; hold is
the worst hold slack over the corners that the stage analyses. A dash
marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 9 9 10 9 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001
     - de509bf
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 35,281 logic cells (EXCHANGES 32)
   * - 002
     - c94f87b
     - placement
     - +0.419
     - 0.000
     - -0.253
     - \-
     - \-
     - 2,170,529 um2 of cells and macros, 54%
   * - 003
     - c7aa1a1
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - line rate 87% to 100% (record 003)
   * - 004
     - e840108
     - routing and ECO
     - +0.367
     - 0.000
     - +0.086
     - 0
     - 0 (router)
     - 3,324 hold cells
   * - 005
     - 8325329
     - GDS, whole sign-off
     - +0.358
     - 0.000
     - +0.054
     - 0
     - 0
     - 49,196 cells, 57%, die 4.098 mm2
   * - 006
     - bd3b77d
     - GDS, 22 sign-off checks
     - +0.402
     - 0.000
     - +0.062
     - 0
     - 0
     - trunk rule met, 8,634 segments; IR drop 0.110%
   * - 007
     - a772c93
     - GDS, whole sign-off (release 1.0)
     - +0.402
     - 0.000
     - +0.062
     - 0
     - 0
     - 47,795 cells, 56%, die 4.098 mm2; SIGNOFF PASS
   * - 008
     - a772c93
     - DRC with the kit's extra rules
     - \-
     - \-
     - \-
     - \-
     - 0 in 8 of 9 parts; latch-up part not finished
     - latch-up part still running after 3 h 39 min
   * - 009
     - 169f5ef
     - line-rate cycle model
     - \-
     - \-
     - \-
     - \-
     - \-
     - line rate 89% to 100% by sequence length (record 009)
   * - 010
     - 169f5ef, 33fb761
     - testbench on the RTL of c8a47ca
     - \-
     - \-
     - \-
     - \-
     - \-
     - page-wait case fails on the RTL of c8a47ca (2 cycles) and passes on the present RTL (1)
   * - 011
     - 3c1bb75
     - GDS, whole sign-off (working tree)
     - +0.412
     - 0.000
     - +0.050
     - 0
     - 0
     - 49,046 cells with 702 spares, 57%; trunk spacing met at 0.48 um; SIGNOFF PASS
   * - 012
     - 30b04fd
     - DRC with the kit's extra rules on the 1.1 GDS
     - \-
     - \-
     - \-
     - \-
     - 0 in 8 of 9 parts; latch-up part not finished
     - latch-up part still running after 4 h 6 min
   * - 013
     - 251ed90
     - metal-only ECO trial on the 1.1 layout
     - +0.412
     - 0.000
     - +0.050
     - \-
     - 0
     - one spare buffer, 3 nets routed again; frozen, equiv, rtl, drc, lvs and timing pass
   * - 014
     - 7381d3a
     - GDS, whole sign-off (release 1.1)
     - +0.412
     - 0.000
     - +0.050
     - 0
     - 0
     - 49,046 cells with 702 spares, 56.7%, die 4.098 mm2; SIGNOFF PASS
   * - 015
     - a18f380
     - line-rate and message models, both triggers
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1.2 trigger 100% for every sequence length with the bench's host; message model 2,169,610 states at 8 pages, pass
   * - 016
     - d2fcbee
     - testbench on the 1.1 and 1.2 RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - long_sequence 89% (1.1) and 100% (1.2); header stall 6 cycles on both, 4 with the fix
   * - 017
     - d2fcbee
     - metal-only attempt on the 1.1 layout
     - -9.630
     - -9.630
     - +0.088
     - \-
     - 0
     - 68 spares in 13 clusters; 133 transition, load and fanout violations; ruled out
   * - 018
     - d2fcbee
     - ECO with added cells on the 1.1 layout
     - +0.429
     - 0.000
     - +0.088
     - \-
     - 0
     - 61 cells added, none moved; trigger path +1.237 ns; header-stall fix as ECO -0.704 ns with 1,523 cells
   * - 019
     - d2fcbee
     - whole sign-off of the ECO configuration
     - +0.412
     - 0.000
     - +0.050
     - 0
     - 0
     - 29 checks pass; frozen (except) and record fail, both mended in the configuration
   * - 020
     - f65e87e
     - release run of 1.2: ``make signoff`` and ``--release`` on a clean clone
     - +0.412
     - 0.000
     - +0.050
     - 0
     - 0
     - 1.1 rebuilt with run 014's DEF, SIGNOFF PASS; ECO 61 cells, SIGNOFF PASS (30 checks) and with ``--release`` (31)
   * - 021
     - 51b1e8e
     - RTL of 1.3, bench with probes
     - \-
     - \-
     - \-
     - \-
     - \-
     - header stall 4 with the spacing alone, 1 with the open-header rule; workload trace of 1.1, 1.2 and 1.3
   * - 022
     - 45b4795
     - proof of the header-stall bound
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1-cycle bound proven at depth 4; fails on the 1.2 unit and without the open-header rule
   * - 023
     - 4edbcfc
     - bench of 1.3 and its directed cases
     - \-
     - \-
     - \-
     - \-
     - \-
     - DR20: 0 cut-offs, level 8 (1.2 RTL: 2 cut-offs, level 14); DR22 level 10; 17 of 17, 28 of 30 mutants
   * - 024
     - fc66cb3
     - five layouts of 1.3 to the final step, two whole sign-off runs
     - +0.413
     - 0.000
     - +0.078
     - 0
     - 0
     - pins of the 1.2 slot; tapered trunks and port buffers mended; sign-off +0.400 ns, record only failing
   * - 025
     - c96b0db
     - metal-only ECO trial on the 1.3 layout
     - +0.413
     - 0.000
     - \-
     - \-
     - 0
     - one spare buffer, 3 nets rerouted, no fault added to the start's two rings
   * - 026
     - 691e0b4
     - the kit's extra DRC rules on tiles of the 1.2 and 1.3 GDS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 35 tiles each, latch-up rules included, 0 markers in cores; 5,430 s on the 1.3 GDS with 4 tiles at a time
   * - 027
     - 398e3bd
     - release run of 1.3: ``make signoff`` and ``--release`` on a clean clone
     - +0.400
     - 0.000
     - +0.040
     - 0
     - 0
     - SIGNOFF PASS (30 checks), lock compared, frozen slot 0 changes; ``--release`` SIGNOFF PASS (31); 49,169 cells, 57%
   * - 028
     - 904085f
     - line-rate cycle model with the cut rule of release 1.3, ports swept over 0 to 540 line cycles of phase
     - \-
     - \-
     - \-
     - \-
     - \-
     - model: 98% to 100% of line rate with maximum frames and the bench's host (100% with the 1.2 trigger); descriptors up to 165 pages; cut hold 9 cycles (maximum frames), 6 to 24 or no bound (minimum frames)
   * - 029
     - 43cbac1
     - clock gating of release 1.4, first layouts to the final step
     - +0.310
     - 0.000
     - +0.083
     - 0
     - 0
     - 1,628 registers behind 52 new gates; 31,613 logic cells; 29.03 mW on the workload against 37.83 mW; mutants 28 of 30, 20 of 20
   * - 030
     - b7ac497
     - planned reset buffer trees, on the 1.3 netlist to the final step
     - +0.420
     - 0.000
     - +0.083
     - 0
     - 0
     - core reset 4 levels for all 1,289 pins, against chains of up to 19; removal at fast +0.409 ns against +0.262 ns
   * - 031
     - 38dae4f
     - whole sign-off runs of release 1.4 in the working tree (three attempts)
     - +0.392
     - 0.000
     - +0.035
     - 0
     - 0
     - SIGNOFF PASS (30 checks) on the third attempt, after clock slew 150.14 ps on the second; 28.89 mW; 49,210 cells, 57.3%
   * - 032
     - 38dae4f
     - metal-only ECO trial on the 1.4 layout: one spare buffer into a data net
     - +0.392
     - 0.000
     - +0.035
     - 0
     - 0
     - 0 cells changed, 3 nets routed again, 0 wiring faults; 13 sign-off checks pass
   * - 033
     - 38dae4f
     - the kit's extra DRC rules on tiles of the 1.4 GDS
     - \-
     - \-
     - \-
     - \-
     - 0
     - 35 tiles, latch-up rules included, 0 markers in cores; 4,524 s with 3 tiles at a time
   * - 034
     - cf3d16e
     - release run of 1.4: ``make signoff`` and ``--release`` on a clean clone
     - +0.392
     - 0.000
     - +0.035
     - 0
     - 0
     - SIGNOFF PASS (30 checks), lock with the testbench compared, frozen slot 0 changes; ``--release`` SIGNOFF PASS (31); 28.89 mW; 49,210 cells, 57.3%
   * - 035
     - 6eebeef
     - line-rate cycle model with the cut rule of release 1.5, every phase from 0 to 542 line cycles at both sampling phases
     - \-
     - \-
     - \-
     - \-
     - \-
     - 100% and at most 66 pages at every phase with the 1.5 rule; 98% and up to 165 pages with the rule of 1.4
   * - 036
     - 9f3e6da
     - the cut rule of release 1.5 on the patched RTL: locked bench, new cases, header-stall proof
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 locked runs pass; cut_pair 100% and 66 pages (1.4 RTL: 97%, 165 pages); proof passes, fails without the cancellation
   * - 037
     - 6eebeef
     - the cut rule of release 1.5 in metal alone with the mapping of release 1.2
     - \-
     - \-
     - \-
     - \-
     - \-
     - stopped: 1,519 changed register inputs, 1,387 cells on spare types, 5 of each near the unit
   * - 038
     - 76294dd
     - the cut rule of release 1.5 with the outputs of the sequence unit driven at their source; spares; all-layer trial
     - +0.400
     - \-
     - +0.073
     - \-
     - \-
     - 81 gates (203 on spare types, 42 of each on the die): metal-only stops; all-layer trial frozen PASS, equiv and rtl FAIL on false random equalities; proofs added, not converged
   * - 039
     - 43911f0
     - the cut rule of release 1.5 on a proved mapping, as an all-layer ECO on the release 1.4 layout, with its sign-off
     - +0.064
     - \-
     - +0.073
     - \-
     - 0
     - 299 gates, 214 moved loads (3 runs of the mapping); 436 cells added, 0 moved; frozen, equiv and rtl PASS; SIGNOFF PASS of the ECO configuration (30 checks, sign-off setup +0.239 ns, hold +0.038 ns, 29.02 mW); masks: Activ, GatPoly and Cont only on the fill of 1.4; extra DRC 0 markers
   * - 040
     - a90d18d
     - release 1.5: make signoff on a clean clone (release 1.4, then the ECO with its mapping made again), then --release on the ECO
     - +0.239
     - \-
     - +0.038
     - \-
     - 0
     - SIGNOFF PASS for fcrx (30) and fcrx_cut (30), every own check passing; --release on fcrx_cut: SIGNOFF PASS (31); the edit list and ECO DEF the same as run 039
   * - 041
     - 62112e5
     - release 1.6: port fixes with the cut rule in rtl/, laid out from synthesis in the slot of 1.2; make signoff in the working tree
     - +0.414
     - 0.000
     - +0.057
     - 0
     - 0
     - SIGNOFF PASS (30 checks); every case fails on the RTL before its fix; ECO hold repair with 0.10 ns on the macro clock pins (327 buffers, hold +0.006 to +0.057 ns); 28.76 mW; 50,320 cells, 57.5%
   * - 042
     - c2a2a9f
     - release 1.6: make signoff on a clean clone, then --release; make drc-extra on the GDS of run 041
     - +0.414
     - 0.000
     - +0.057
     - 0
     - 0
     - SIGNOFF PASS (30), every own check passing; --release SIGNOFF PASS (31, record compared); final DEF the same as run 041; extra DRC 0 markers in 35 tiles, latch-up included

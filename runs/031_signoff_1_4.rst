.. ----------------------------------------------------------------------------
..  031_signoff_1_4.rst : whole sign-off runs of release 1.4
.. ----------------------------------------------------------------------------

============================================
Run 031: whole sign-off runs of release 1.4
============================================

``make signoff`` was run three times in the build folder of the working
tree, each from the layout that the flow of its commit gave, with the
sign-off command on 8 cores and the lock compared, the testbench included.

1  Attempts
===========

=======  ========  =====================================================  =========
Attempt  Commit    Result                                                 Time
=======  ========  =====================================================  =========
1        41a2a84   Stopped. The handoff step's trunk report failed on     \-
                   two gated trunks lowered to Metal2 and Metal3 (run
                   029, try E); a stage rerun during the run then left
                   its GDS older than its DEF, so nothing it judged
                   counts.
2        e3470a4   SIGNOFF FAIL, 29 of 30 checks: clock slew at the       19 min 8 s
                   typical corner, 2 of 9,042 pins over; every own check
                   passed.
3        38dae4f   SIGNOFF PASS, 30 checks; every own check passed.       16 min 40 s
=======  ========  =====================================================  =========

The second attempt failed as follows:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 791 s
           fail slew/func/typ_1p20V_25C: 150.14 ps (at most 150), u_seq.g_port[1].w2_fill[1]$_DFF_P_/CLK; 2 of 9042 pins over
           fail slew/shift/typ_1p20V_25C: 150.14 ps (at most 150), u_seq.g_port[1].w2_fill[1]$_DFF_P_/CLK; 2 of 9042 pins over

The header-word gate ``u_w2_gate`` of port B clocks three flops
(``w2_end_seq`` and ``w2_fill``), which the clock tree step left on the
gate itself, since it gave a root buffer only to gates of more than five
flops. The gate is an X1 cell, and those flops now lie further apart. Every
gate now drives one buffer that roots its tree (4 more gates than before),
and the third attempt's worst clock-pin slew at the typical corner was
95.3 ps.

2  Figures of attempt 3
=======================

.. code-block:: text

   SIGNOFF PASS fcrx: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=28.887 clock_power_mw=7.484 sequential_power_mw=15.110
            setup_slack_ns=0.392 hold_slack_ns=0.035 ir_drop_pct=0.089
            clock_latency_ns=2.134 clock_skew_ns=0.265 clock_slew_ps=95.3
   recovery/func/slow_1p08V_125C 4.8759 ns, core_rst_n to u_core_reset.stage2/RESET_B
   removal/func/fast_1p32V_m40C 0.39055 ns, u_apb_reset.stage2/Q to u_apb.u_slave.cfg_timeout_tick[20]/RESET_B
   hold/func/fast_1p32V_m40C 0.035132 ns, u_store.store_write_data[50]/Q to u_xchg.g_entry[17].entry_start[23]/SCD

The worst hold at the fast corner is now a scan path; the write port's
worst, as ``make write-port-hold`` gives it on the run's parasitics, is
0.0687 ns at ``A_DIN[2]`` of bank 2, half 1, and 0.1102 ns at ``A_ADDR[4]``
of bank 1, half 0, against 0.0400 ns at ``A_DIN[22]`` in release 1.3 (DR28).

Register and clock network power by unit (``scripts/power_units.py`` on
the run's per-instance power), against release 1.3 and against the
Specification's expected register savings (section 16.3), in mW:

============  ==========  ==========  ==========  ==========  ==========
Unit          Registers   Registers   Expected    Clock       Clock
              1.3 (027)   1.4 (031)   1.4         1.3 (027)   1.4 (031)
============  ==========  ==========  ==========  ==========  ==========
``u_host``    5.227       1.481       1.594       1.829       1.268
``u_xchg``    4.423       2.960       2.976       1.429       1.084
``u_port_a``  2.648       2.640       2.648       0.605       0.524
``u_port_b``  2.628       2.646       2.628       0.558       0.559
``u_seq``     2.439       1.621       1.628       0.526       0.618
``u_store``   1.723       1.695       1.723       0.433       0.549
``u_dstore``  1.204       1.204       1.204       1.480       1.497
``u_bufmgr``  1.069       0.634       0.644       0.285       0.149
``u_apb``     1.036       0.176       0.211       0.343       0.147
Trunk         \-          \-          \-          1.531       1.089
Total         22.450      15.110      15.310      9.019       7.484
============  ==========  ==========  ==========  ==========  ==========

The totals include 0.052 mW of synchronizers and top-level flops. Each
unit's registers come within 0.12 mW of the expected figure. The clock
network of the sequence unit and the store grew, since their gated and
free branches were built again, and the trunk drew less, with 226 gated
trees below it.

3  Not checked here
===================

The metal-only trial, the kit's extra DRC rules and the release run on a
clean clone are runs 032 to 034.

.. ----------------------------------------------------------------------------
..  041_release_1_6_layout.rst : counters, flags and CTRL fixes laid out
.. ----------------------------------------------------------------------------

================================================================
Run 041: release 1.6, the port fixes laid out from synthesis
================================================================

Release 1.5 broke five rules of the Interface at its ports: SEQUENCES and
SEGMENTS counted before the host took a descriptor, TIMEOUTS counted when
the timed-out final was requested (never in HOLD), segment descriptors
carried the sequence error flag, a frame discarded at its header that
ended badly counted in x_ROLLBACK, and a CTRL write during a core reset
completed with OKAY and was dropped. The fixes are small, but every one
changes logic in the flat netlist, so the block was laid out again from
synthesis for the slot of release 1.2, with the cut rule of release 1.5
taken into ``rtl/`` (commit 9080e08) and the fixes on top (2c6e451). The
commands were run on the working tree of commits 9080e08 to 62112e5, with
8 threads for the layout and the sign-off command:

.. code-block:: text

   make bench-sim                    (locked bench on the fixed RTL)
   make cases cases-before           (own cases, and on the RTL before each fix)
   make proof proof-bad function
   make handoff                      (three times, see section 2)
   signoff run signoff/fcrx.toml --only timing     (twice)
   make signoff                      (30 min 30 s)

1  RTL and cases
================

The locked testbench passed its 12 runs on the fixed RTL, 8,664 cycles in
the workload. Its apb run, which the lock now makes check the error answer
of a CTRL write in a core reset, failed on the RTL of 9080e08:

.. code-block:: text

   FAIL     40928.100 ns  CTRL write in core reset completes without PSLVERR
   BENCH FAIL: 1 failures in run apb

The new bench top ``fcrx_count_tb`` was written from the Interface and the
faults' port descriptions, without the RTL. ``make cases-before`` ran its
five cases on the RTL of 9080e08 and the cut cases on that of 8ebf5e0
(release 1.4), and every case failed; ``make cases`` passed all seven on
the fixed RTL. The figures of the count cases were:

.. list-table::
   :header-rows: 1
   :widths: 18 46 18 18

   * - Case
     - Figure
     - 9080e08
     - Fixed
   * - count_accept
     - SEQUENCES, SEGMENTS with no word taken
     - 1, 1
     - 0, 0
   * - count_timeout
     - TIMEOUTS in HOLD for 3 sequences; with the host stalled, for 6
     - 0; 5
     - 3; 6
   * - segment_error
     - segments with bit 50 set, of 5
     - 4
     - 0
   * - discard_end
     - case a discard, rollback (12 header discards and a runt)
     - 2, 11
     - 12, 1
   * - discard_end
     - case b discard, rollback (6 frames with a full table)
     - 0, 6
     - 6, 0
   * - discard_end
     - header discard cut by a line reset: discard, rollback
     - 0, 1
     - 1, 0
   * - ctrl_reset
     - PSLVERR of the CTRL write in a core reset; writes taken and dropped
     - 0; 3
     - 1; 0

The header-stall proof passed on the sequence unit of the tree, and
``proof-bad`` saw it fail with a 2-cycle stall on the release 1.2 unit and
on this unit with its cut cancellation removed. ``make function``: bench 17
of 17 items with both extra benches, coverage 99.9% of lines and 98.1% of
branches, mutants 28 of 30 and 20 of 20 (the two survivors of release
1.3: ``u_core_reset.stage1`` and ``u_xchg.free_entries`` never reset).

2  Layout
=========

The first layout gave flow timing of setup +0.192 ns and hold +0.022 ns.
The new path with the least setup slack is the count of entries closed at
a tick, from ``u_seq.state[0]`` through the lookup's hit vector and the
42-bit sum to ``u_xchg.ev_timeout[4]``. Sign-off timing (``--only timing``)
gave setup +0.414 ns, on the data store read as in release 1.4, and hold
+0.006 ns at the fast corner:

.. code-block:: text

   0.0060 u_store.store_write_data[37]$_DFFE_PP_ u_dstore.g_bank[1].g_half[1].u_sram.u_macro
   0.0062 u_store.store_write_data[37]$_DFFE_PP_ u_dstore.g_bank[0].g_half[1].u_sram.u_macro
   0.0567 u_host.u_sender.count[1]$_DFF_PP0_ u_xchg.g_entry[26].entry_s_id[7]$_DFF_P_

The ECO stage had repaired that path to +0.083 ns on its estimate, with a
hold buffer already on it, and the routed wires took 0.06 ns of it. A
hold margin of 0.06 ns for the whole stage in place of 0.03 ns lifted the
path to +0.06 ns in flow timing, but inserted 1,570 hold buffers against
198, most of them far from any macro. The stage now gives the macro clock
pins 0.10 ns of hold uncertainty for its hold repair alone, 0.05 ns more
than the constraints (commit 62112e5):

=====================================  ===============  ===============  ===============
Figure                                 Margin 0.03 ns   Margin 0.06 ns   Macro pins
=====================================  ===============  ===============  ===============
Hold buffers of the ECO stage          198              1,570            327
Flow hold                              +0.022 ns        +0.059 ns        +0.086 ns
Flow setup                             +0.192 ns        +0.192 ns        +0.192 ns
Sign-off hold, fast corner             +0.006 ns        not run          +0.057 ns
Sign-off setup, slow aged corner       +0.414 ns        not run          +0.414 ns
=====================================  ===============  ===============  ===============

The worst sign-off hold is then a scan path into an exchange entry, and the
write port's worst pin at the fast corner is bank 1 half 0 ``A_DIN[23]``
at +0.117 ns (``make write-port-hold``), against +0.069 ns in release 1.4.

3  Sign-off
===========

``make signoff`` built the slot start, ran every own check and then the
whole sign-off run with ``--record``, which wrote the figures of this run
to ``runs/signoff.csv``:

.. code-block:: text

   pass  scan-sim
   pass  xcheck
   pass  insertion delay 2.368 ns (limit 3.0)
   pass  skew 0.451 ns (limit 0.6)
   pass  748 spares for 31667 logic cells: 2.36% (1.8% to 2.5%)
   pass  largest distance from a register to the nearest complete cluster 312.7 um (bound 320.0 um)
   pass  cases
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  rtl          7 of 7 items passed, 1167 s
           note: not a full proof: 12 of 30148 compare points rest on 20000 random cycles (u_xchg.ev_timeout[0], u_xchg.ev_timeout[1], u_xchg.ev_timeout[2] and 9 more)
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fcrx: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 1.5 (runs 039 and 040) are given below.

=====================================  ===============================  ===============================
Figure                                 Release 1.5 (ECO of 1.4)         Release 1.6
=====================================  ===============================  ===============================
Setup slack, slow aged                 +0.239 ns                        +0.414 ns (data store read)
Hold slack, fast and slow              +0.038 ns, +0.271 ns             +0.057 ns, +0.315 ns
Recovery, removal (fast)               as 1.4                           +5.571 ns (slow), +0.370 ns
Insertion delay, skew (own script)     2.411 ns, 0.463 ns               2.368 ns, 0.451 ns
Clock latency, skew (sign-off)         as 1.4                           2.121 ns, 0.229 ns
Worst slew, slow                       0.685 ns                         0.707 ns
Static IR drop, VDD and VSS            0.089%, 0.076%                   0.094%, 0.095%
Power on the workload, typical         29.02 mW                         28.76 mW
Logic cells; placed cells              31,613 and 436 added             31,667; 50,320 at 57.5%
Spares                                 714 in 42 clusters               748 in 44 clusters, 312.7 um
RTL check points on random cycles      6 of 30,139                      12 of 30,148
DRC, LVS, antenna                      0, clean, 0                      0, clean, 0
=====================================  ===============================  ===============================

The power groups are registers 15.09 mW, clock network 7.31 mW, other
logic 3.70 mW, macros 2.66 mW and leakage 0.02 mW.

4  Not checked here
===================

The RTL check proves 30,136 of 30,148 compare points. The 12 others are
the six bits of the new timeout count and the six of the free-entry count
of release 1.4; both sum 42 entry bits, and rest on 20,000 random cycles
and, for the timeout count, on ``count_timeout``. The locked reference
model still counts a header discard with a bad end in x_ROLLBACK; no locked
run makes such a frame, and ``discard_end`` checks its own counts.
``make drc-extra`` on this GDS is recorded in run 042.

# FCRX: dual-port Fibre Channel receive block

FCRX is the receive block of an aircraft network interface controller. It
takes 4GFC words from the A and B redundant networks through two PCS
neighbours on its west edge, checks and reassembles Class 3 frames into
sequences in a 16 KB paged store while they arrive (cut-through), and hands
completed sequences to the host DMA engine on its east edge as a 64-bit
descriptor stream with a read port and page return. Configuration and
status are on APB3. The block is one flat hard macro, `fcrx`, on IHP SG13G2
at a long-life grade (aging derates on top of 5% OCV, tightened transition
limits, double-width and double-spaced clock trunks), with a 119.5 MHz core
clock, a 106.25 MHz line clock, a 50 MHz APB clock, about 31,000 logic
cells, ten SRAM macros and spare cells for fixes in metal alone.

Release 1.6 is the current release. It is the function of release 1.5
with five rules of the Interface kept at the ports where the RTL of 1.5
broke them: SEQUENCES and SEGMENTS count once the host has taken the last
word of a descriptor, TIMEOUTS counts each entry in the cycle that the idle
timeout closes it (in HOLD too), segment descriptors carry 0 in the
sequence error bit, a frame discarded at its header counts in x_DISCARD
whatever its end, and a CTRL write while the core is in reset completes
with PSLVERR and has no effect (Specification, section 18). The cut rule of
release 1.5 is now part of `rtl/`, and the block is laid out again from
synthesis for the slot of release 1.2, with the same outline, pins and
macro places and new base layers. Release 1.6 is commit c2a2a9f: `make
signoff` on a clean clone gave SIGNOFF PASS with every own check passing,
and `--release` gave SIGNOFF PASS with the record compared (run 042, see
Releases).

Release 1.5 (commit a90d18d) changed when a segment is cut, as an
all-layer ECO of the release 1.4 layout. Its patch, proved edit list,
mapping scripts and sign-off configuration (`eco/cut_rule.patch`,
`eco/cut_rule.eco`, `eco/cut_rule_registers.txt`, `scripts/eco_cone.py`,
`signoff/fcrx_cut.toml`) stay in the tree for that release; the layout of
1.6 does not use them, and they run at commit 8ebf5e0 (`make
cut-release`). Release 1.4 (commit cf3d16e) lowered the register power by
clock gating.

![Routed layout of fcrx, release 1.6](doc/fcrx_layout.png)

The picture shows the routed block of release 1.6 (run 041, `make
picture`): the placed cells coloured by unit (synthesized gates take the
unit of the named cells on their nets; clock, fill and unassigned cells
are grey), the 44 spare-cell clusters in green, the ten SRAM macros in
dark grey in the places of release 1.2, and the clock trunks on Metal4 and
Metal5 in black. Data flows from the port front ends on the west through
the exchange match, sequence context and buffer manager in the core logic
to the store path, the data-store strips and the host interface on the
east.

## Targets and results

The table gives each target of the specification for release 1.4 against
its release run, run 034 (`make signoff` and `--release` on a clean clone
of commit cf3d16e), and for release 1.6 against run 041 (`make signoff`
in the working tree of commit 62112e5, whose final DEF the release run 042
repeats). A figure from another run names it. Runs are described in
[runs/](runs/runs.rst).

| Target | Limit | 1.4 (run 034, cf3d16e) | 1.6 (run 041, 62112e5) |
|---|---|---|---|
| Power on the workload, typical | 33.0 mW (goal of 1.4), on the 8,664-cycle workload | 28.89 mW (75.3 us, 2,175 nJ), `bench_cycles` 8,664 | 28.76 mW (75.3 us, 2,166 nJ), `bench_cycles` 8,664 |
| Logic cells (buffers and ties aside) | about 31,000 | 31,613 | 31,667 |
| Spare cells | about 2% of logic cells, every register within the stated distance | 714 in 42 clusters of 17 (2.26%); farthest register 310.3 um, bound 320 um | 748 in 44 clusters of 17 (2.36%); farthest register 312.7 um |
| Placed cells, utilization | none | 49,210, 57.3% | 50,320, 57.5% |
| Outline, pins | exactly 1.5:1, 52%, die at most 4,098,420 um2; the slot of 1.2 | die 2,479.440 x 1,652.960 um; ports, pin shapes, pin order and outline frozen against the 1.2 floorplan, 0 changes | the same, 0 changes |
| Setup slack, routed, slow aged, both modes | >= 0 | +0.392 ns (data store read) | +0.414 ns (data store read) |
| Hold slack, routed, fast and slow | >= 0 | +0.035 ns (fast, a scan path), +0.271 ns (slow) | +0.057 ns (fast, a scan path), +0.315 ns (slow) |
| Write-port hold at the fast corner, by pin | >= 0 | +0.069 ns at bank 2 half 1 `A_DIN[2]`; `A_ADDR` +0.110 ns | +0.117 ns at bank 1 half 0 `A_DIN[23]`; `A_ADDR` +0.140 ns (`make write-port-hold`) |
| Reset recovery and removal | >= 0 at both corners | recovery +4.876 ns (slow), removal +1.059 ns (slow), +0.391 ns (fast) | recovery +5.571 ns (slow), removal +1.044 ns (slow), +0.370 ns (fast) |
| core_clk insertion delay | 3.0 ns | 2.410 ns | 2.368 ns |
| core_clk skew | 0.6 ns | 0.463 ns (own script), 0.265 ns (sign-off) | 0.451 ns (own script), 0.229 ns (sign-off) |
| Data-store clock lead on capture flops | 0.2 to 0.3 ns | 0.236 to 0.241 ns | 0.242 to 0.265 ns |
| Clock-pin slew, typical | 150 ps | 95 ps | 95 ps |
| Transition, slow corner | 0.8 ns data, 0.4 ns clock | met (electrical 19 of 19), worst 0.685 ns | met (electrical 19 of 19), worst 0.707 ns |
| Static IR drop | 2% per rail | 0.089% (VDD), 0.076% (VSS) | 0.094% (VDD), 0.095% (VSS) |
| Clock trunks on Metal4/Metal5 at double width | every segment | 9,452 segments in 983 nets, met (pin access aside) | 9,193 segments in 963 nets, met (pin access aside) |
| DRC (main rules), LVS, antenna | clean | 0 markers, clean, 0 | 0 markers, clean, 0 |
| DRC, the kit's extra rules | clean | left out by the sign-off command at this size; `make drc-extra` on 35 tiles: 0 markers, latch-up included (run 033) | left out by the sign-off command; `make drc-extra` on 35 tiles: 0 markers, latch-up included (run 042) |
| Header stall for the context SRAM | 1 core cycle, proven | 1, proof unchanged and passing | 1 measured, bound of 1 proven on this unit |
| Line FIFO, worst write-side count at a commit | at least 1 word of margin below 14 | 12 by analysis; 0 front-end cut-offs in every run | 12 over two frames, 13 over three by analysis (DR35); 8 at most in the bench, 0 cut-offs |
| Line rate, workload and long sequences | 100% | 100% in the bench; 98% to 100% in the cycle model (DR29) | 100% in the bench and in the cut cases at 37 phases; 100% at every phase in the cycle model (run 035) |
| Coverage | 90% lines and branches | 99.9% lines, 98.0% branches | 99.9% lines, 98.1% branches |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20, testbench locked | 28 of 30, 20 of 20, testbench locked |
| Own checks (scan shift, four-state, floorplan and abstract, clock, trunks, spares, bench with probes, proof, cases) | pass | pass | pass |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (30 checks); `--release` 31 | SIGNOFF PASS (30 checks, lock with the testbench compared, frozen slot); SIGNOFF PASS with `--release` (31 checks, record compared, run 042) |

## Power

The power of the workload at the typical corner is given by group below,
for release 1.4 (run 034) and release 1.6 (run 041).

| Group (mW) | 1.4 (run 034) | 1.6 (run 041) |
|---|---|---|
| Registers (9,042 and 9,044 scan flip-flops) | 15.11 | 15.09 |
| Clock network | 7.48 | 7.31 |
| Other logic | 3.64 | 3.70 |
| Macros | 2.66 | 2.66 |
| Leakage | 0.02 | 0.02 |
| Total | 28.89 | 28.76 |

Register and clock network power by unit (`scripts/power_units.py` on the
per-instance power of each run), in mW:

| Unit | Registers 1.4 | Registers 1.6 | Clock 1.4 | Clock 1.6 |
|---|---|---|---|---|
| `u_host` | 1.481 | 1.483 | 1.268 | 0.943 |
| `u_xchg` | 2.960 | 2.987 | 1.084 | 1.077 |
| `u_port_a` | 2.640 | 2.642 | 0.524 | 0.573 |
| `u_port_b` | 2.646 | 2.623 | 0.559 | 0.631 |
| `u_seq` | 1.621 | 1.590 | 0.618 | 0.476 |
| `u_store` | 1.695 | 1.708 | 0.549 | 0.493 |
| `u_dstore` | 1.204 | 1.205 | 1.497 | 1.579 |
| `u_bufmgr` | 0.634 | 0.626 | 0.149 | 0.195 |
| `u_apb` | 0.176 | 0.175 | 0.147 | 0.158 |
| Trunk | | | 1.089 | 1.185 |

## Status

Release 1.6 is commit c2a2a9f, signed off in run 042. `rtl/` holds the
cut rule of release 1.5 and the five port fixes, and `make signoff` lays
the block out from synthesis in the slot of release 1.2 and signs it off.
The figures of this README come from run 041 (1.6, the working tree of
commit 62112e5, whose final DEF the release run of c2a2a9f repeated) and
run 034 (1.4), as each table says; the commits after 62112e5 change only
documents and records. The ECO stage repairs hold into the macros with
0.10 ns of hold uncertainty on their clock pins, since the write paths
came out of routing up to 0.06 ns below its estimate (run 041).

Open, unchecked or weak, as the run records show them:
- the sign-off RTL check proves 30,136 of 30,148 compare points; the six
  bits of the new timeout count and the six of the free-entry count each
  sum 42 entry bits and rest on 20,000 random cycles, and the timeout
  count also on the `count_timeout` case (run 041);
- the locked reference model still counts a frame discarded at its header
  that ends badly in x_ROLLBACK; no locked run makes such a frame, and the
  `discard_end` case checks its counts against figures of its own;
- the count of entries closed at a tick is the new path with the least
  setup slack in flow timing, +0.192 ns; sign-off's worst setup path is the
  data store read at +0.414 ns (run 041);
- the line FIFO budget gives 13 words over three frames with the cut rule
  of release 1.5 where release 1.4's spacing gave 12 (DR35); the 48-cycle
  bound on a wanted cut's frame-only hold is an estimate with an
  assertion, not a proof;
- the sign-off command leaves the kit's extra DRC rules out at this size;
  the project's `make drc-extra` stands in, on 35 overlapping tiles of the
  GDS; a rule that needs more than 40 um of the layout at once would not be
  seen, and none of the block's layers has one;
- metal fill and the kit's density rules are left to the chip
  (Integration notes, section 1);
- the line FIFO budget rests on a derivation by hand and a cycle model
  outside the project; the bench reaches 8 in every run;
- the proof covers the sequence unit only (run 022);
- the DR17 and DR22 cases bound the stall but cannot build the sequences
  the review named (run 023);
- the line rate of long sequences rests on the host (run 028; Integration
  notes, section 11);
- the trunk report counts as pin access the wire off the trunk layers that
  joins a piece near a pin within 4 um (run 024), and the ECO stage's
  search for lowered trunks uses the same 4 um; no bad case exercises
  either alone, and the trunk spacing is measured by the project's report
  only;
- power is that of a run without cell delays, so glitch power is left out,
  as the sign-off command notes;
- the reset trees are kept from repair, so no later step would mend a slew
  on them; their sizes rest on placement estimates, and their 400 um span
  was set on one netlist (run 030);
- the two mutants that survive are those of release 1.3
  (`u_core_reset.stage1` and `u_xchg.free_entries`, never reset);
- the flow times with graded copies of the kit's cell library, a later
  revision than the platform's library that the sign-off command reads;
  on the write port the flow read hold 0.016 ns longer than sign-off in
  run 041 (`scripts/write_port_hold.tcl` reads the views that sign-off
  reads);
- the ECO of release 1.5 and its mapping (z3, about 33 minutes, a 480 MB
  file of start states) run only at commit 8ebf5e0; its mapping proved the
  8,508 sinks that the change reached and left the other 13,393 to the
  sign-off equivalence check (run 039).

## Releases

Release 1.6 against release 1.5. The 1.6 figures come from run 041. The
release run, run 042, cloned commit c2a2a9f with an empty build folder and
ran `make signoff` (25 min 58 s on 8 cores), which built the same final
DEF as run 041 and gave SIGNOFF PASS (30 checks), and then `--release`
(SIGNOFF PASS, 31 checks, 17 min 44 s).

| Figure | 1.5 (runs 039, 040, a90d18d) | 1.6 (run 041) |
|---|---|---|
| SEQUENCES, SEGMENTS | counted when the request enters the host sender's queue | counted once the host has taken the last word |
| TIMEOUTS | counted when the timed-out final is requested, never in HOLD | every entry in the cycle its timeout closes it, in HOLD too |
| Sequence error bit of segments | the entry's error flag | 0 |
| Header discard with a bad end, or cut by a line reset | x_ROLLBACK | x_DISCARD |
| CTRL write during a core reset | OKAY, dropped | PSLVERR, no effect |
| Own cases (`make cases-before`, `make cases`) | the 5 count cases fail on 9080e08, the RTL of 1.5 | all 7 cases pass |
| Locked bench | apb run fails (the lock now asks for PSLVERR) | 12 runs pass, 8,664 workload cycles |
| Layout | all-layer ECO on the 1.4 layout, 436 cells added | from synthesis in new base layers for the slot of 1.2 |
| Masks that change against 1.4 | Activ, GatPoly, Cont (on 1.4 fill), Metal1 to Metal5, Via1 to Via4 | all |
| Setup, hold (fast, slow), sign-off | +0.239 ns; +0.038, +0.271 ns | +0.414 ns; +0.057, +0.315 ns |
| Insertion delay, skew (own script) | 2.411 ns, 0.463 ns | 2.368 ns, 0.451 ns |
| Power on the workload, typical | 29.02 mW | 28.76 mW |
| Spares | 714 in 42 clusters, none used | 748 in 44 clusters, 312.7 um |
| Coverage; mutants | 99.9%, 98.0%; 28 of 30, 20 of 20 | 99.9%, 98.1%; 28 of 30, 20 of 20 |
| Sign-off | `signoff/fcrx_cut.toml`: SIGNOFF PASS (30), `--release` 31 | `signoff/fcrx.toml`: SIGNOFF PASS (30), `--release` 31 (run 042) |

Release 1.5 against release 1.4. The 1.5 figures come from runs 035 to 039;
the layout rows come from run 039, on the working tree that became commits
0faef32 to 43911f0 (`make cut-edits cut-eco cut-release`, `make cut-masks`,
`make drc-extra` on the ECO GDS; these targets run at commit 8ebf5e0). The release run, run 040, cloned commit
a90d18d with an empty build folder and ran `make signoff` (59 min 41 s on
8 cores), which made the same edit list and the same ECO DEF again, and
then `--release` on the ECO configuration (10 min 13 s).

| Figure | 1.4 (run 034, cf3d16e) | 1.5 (runs 035 to 039) |
|---|---|---|
| Cut start | no open header, no held end word, 64 cycles since the last cut, guard 4 after a segment, finals first | a lookup cancels a cut in its row stages; guard 2; one final at most ahead; no cut while a port carries the frame after an end word held by a row write |
| Line rate, cycle model, maximum frames, every phase 0 to 542, both sampling phases | 98% (lags 3 to 51 and 492 to 540 miss) | 100% at every lag and phase |
| Largest descriptor, cycle model | 165 pages | 66 pages |
| Cut-pair case, 37 phases (bench) | 97%, 165 pages: fails | 100%, 66 pages: passes |
| Starvation case (bench) | 96%, 132 pages, one chain never cut: fails | 100%, 33 pages: passes |
| Locked bench, workload cycles | 12 runs pass, 8,664 | 12 runs pass, 8,664 |
| Frame-only hold of a wanted cut; finals ahead | unbounded in the model (one-frame sequences) | at most 48 cycles by assertion (model 4, cases 2); at most 1 |
| Header wait for a cut; proof | 1 cycle; proven | 0 cycles; proven on the patched unit, fails without the cancellation |
| Worst line FIFO count by the budget | 12 | 12 over two frames; 13 over three (DR35, open) |
| Layout change | - | all-layer ECO on the 1.4 layout: 299 gates and 214 moved loads, every sink that the change reaches proved (3 runs of the mapping); 436 cells added with repair, 0 cells of 1.4 moved, resized or removed; no flip-flop added |
| Masks changed (`make cut-masks`) | - | Activ, GatPoly, Cont (only where 1.4 has fill), Metal1 to Metal5, Via1 to Via4; pSD, NWell and every other layer unchanged |
| Spares | 714 in 42 clusters | the same 714, none used (metal alone cannot hold the change, run 038) |
| Setup slack, slow aged (sign-off) | +0.392 ns | +0.239 ns (`u_seq.dsc_req_offset[1]` to an exchange entry); flow +0.064 ns on a moved load |
| Hold slack, fast and slow (sign-off) | +0.035 ns, +0.271 ns | +0.038 ns (data store `B_ADDR[6]`), +0.271 ns |
| Transition, slow; IR drop | worst 0.685 ns; 0.089%, 0.076% | worst 0.685 ns; 0.089%, 0.076% |
| Insertion delay, skew (own script) | 2.410 ns, 0.463 ns | 2.411 ns, 0.463 ns (clock tree frozen) |
| Power on the workload, typical | 28.89 mW | 29.02 mW |
| Coverage; mutants | 99.9% lines, 98.0% branches; 28 of 30, 20 of 20 | 99.9%, 98.0%; 28 of 30, 20 of 20 |
| Equivalence; RTL check; frozen | pass; pass; pass | pass (9,038 registers); pass (6 of 30,139 points on random cycles, as 1.4); pass (6 of 6) |
| DRC, LVS, antenna | 0, clean, 0 | 0, clean, 0 |
| DRC, extra rules on tiles | 0 markers (run 033) | 0 markers in 35 tiles, latch-up included (run 039) |
| Sign-off | SIGNOFF PASS (30), `--release` 31 | `signoff/fcrx_cut.toml`: SIGNOFF PASS (30 checks) in `make signoff` after 1.4, own checks pass; `--release` SIGNOFF PASS (31), run 040 on a clean clone of a90d18d |

Release 1.5 is commit a90d18d (run 040), release 1.4 commit cf3d16e (run
034), release 1.3 commit 398e3bd (run 027), release 1.2 commit f65e87e
(run 020), release 1.1 commit 7381d3a (run 014) and release 1.0 commit
a772c93 (run 007); each stays buildable from its commit. `make handoff`
writes into `build/handoff/` the GDS, the LEF abstract, the Liberty views
at the slow (derated), typical and fast corners, the netlist, SPEF, the
SDC of both modes, the grade file and script, the trunk report and the
list of spare cells. The [integration notes](doc/integration.rst) say how
to use them, and section 16 what release 1.6 changes for the chip.

## Building and checking

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs
are listed in [tools/README.rst](tools/README.rst). The kit is read from
`$PDK_ROOT/ihp-sg13g2` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (`.ci/run` calls it) |
| `make function` | testbench runs, coverage and mutants through the sign-off command |
| `make place` | the slot start, synthesis, floorplan, scan swap and stitching, placement |
| `make ci-flow` | placement with its constraint, floorplan, scan, spare, equivalence and four-state checks, the simulator bench runs with the probes, and the refusals of the own checks' bad inputs |
| `make proof`, `make proof-bad` | the header-stall bound of the sequence unit by k-induction, and the same proof failing on the 1.2 unit and on this one without its cut cancellation |
| `make proof-cone` | the registers in the cone of the header-stall proof, which no clock gate may take |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make slot-start` | the floorplan of release 1.2, built from its commit in a worktree |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of both modes, the grade file and script, the trunk report and the spare list in `build/handoff/` |
| `make signoff` | the block to GDS with its hand-off views, the slot start, the own checks and the whole sign-off run; fails on a miss that `signoff/pending` does not list |
| `make picture` | the layout picture of this page |
| `make drc-extra`, `drc-extra-bad` | the kit's extra DRC rules on tiles of the GDS (about 1.5 h on 4 cores, not in CI), and the same refusing a latch-up fault |
| `make model` | the protocol models (not in CI) |
| `make line-rate`, `make line-rate-sweep` | the line-rate cycle model with the rules of releases 1.1 to 1.5 and the host patterns, and the sweep of every phase with the rules of 1.4 and 1.5 (about 15 min on 7 processes; not in CI) |
| `make cases`, `make cases-before` | the cut cases and the counter, descriptor flag and CTRL cases on their own bench tops, and each on the RTL of the commit before its fix, where it must fail (both in CI) |
| (at commit 8ebf5e0) `make cut-release`, `cut-edits`, `cut-masks` and the other `cut-` targets | the all-layer ECO of release 1.5 on the release 1.4 layout, its proved mapping and mask comparison; the tree of release 1.6 no longer builds the 1.4 layout that they start from |
| `make gds-compare`, `gds-compare-bad` | the masks that change between `GDS_BEFORE` and `GDS_AFTER`, and the same refusing a copy with an added Activ shape |
| `make gate-rates` | each clock gate's share of enabled cycles in the workload run, with its registers |
| `make write-port-hold` | the data-store write port's fast-corner hold, pin by pin, on the last sign-off run's parasitics |
| `make spare-eco`, `spare-eco-gds`, `spare-eco-signoff` | a metal-only change with spare cells on the final layout, its GDS and its sign-off run |

Results go to `build/`, which may be a link to a scratch folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench, reference model, probes, the bench tops of the cut cases and the counter, flag and CTRL cases, scan and four-state benches |
| `formal/` | the header-stall proof of the sequence unit and the read-side proof of the line FIFO |
| `model/` | protocol models and the line-rate cycle model |
| `constraints/` | SDC of the `func` and `shift` modes and the grade file |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock, route, ECO, metal-only ECO, finish and picture scripts |
| `scripts/` | the project's own checks (floorplan and abstract, clock, trunks, spares, cell count, IR feed points, pin table, view arcs) and reports (gate rates, power by unit, write-port hold) |
| `tools/` | tool commands, synthesis script, equivalence job, router hook |
| `signoff/` | the sign-off configuration, the specification's limits, the pending list, and the configuration of the release 1.5 ECO (`fcrx_cut.toml`, run at commit 8ebf5e0) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | the edit list of the metal-only trial, and the ECO of release 1.5, which runs at commit 8ebf5e0: its patch, the map of its state bits onto flip-flops of the 1.4 layout, and its proved edit list (`cut_rule.eco`, generated by `scripts/eco_cone.py`) |
| `tests/cases/` | bad inputs that the project's checks must refuse, and the old-design probe of run 010 |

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

Release 1.4 is the function of release 1.3 drawing less power: 1,628 idle
registers run on 52 new gated clocks, and the resets reach their registers
through planned buffer trees, laid out again from synthesis for the same
slot on the chip (Specification, section 16). On the workload the block
draws 28.89 mW against 37.83 mW for release 1.3, 23.6% less.

Release 1.5 changes when a segment is cut so that both ports keep line
rate with maximum frames at every phase and no descriptor passes 66 pages
(Specification, sections 5.4 and 17). It is an ECO of the 1.4 layout:
`rtl/`, `tb/` and the flow stay at release 1.4, the change is the patch
`eco/cut_rule.patch`, and its logic goes into the 1.4 layout as a proved
edit list (`eco/cut_rule.eco`, 299 gates and 214 moved loads). Metal alone
cannot hold it, so it is an all-layer ECO: 436 cells are added where 1.4
has fill, and every cell and clock buffer of 1.4 keeps its place. Release
1.5 is commit a90d18d: `make signoff` on a clean clone gave SIGNOFF PASS
for release 1.4 and for the ECO's own configuration, every own check
passed, and `--release` on the ECO gave SIGNOFF PASS (run 040, see
Releases). The ECO changes the masks of Activ, GatPoly and Cont (only
where release 1.4 has fill) besides Metal1 to Metal5 and Via1 to Via4.

![Routed layout of fcrx, release 1.5](doc/fcrx_layout_1_5.png)

The picture shows the routed block of release 1.5 (the ECO DEF of run
039, drawn by `make cut-picture`), which is the layout of release 1.4
(`doc/fcrx_layout.png`, `make picture`) with the cells of the cut rule
ECO added: the placed cells coloured by unit (synthesized gates take the
unit of the named cells on their nets; clock, fill and unassigned cells
are grey), the 278 added gates of the change in magenta, drawn larger
than they are (its 158 repair cells are grey), the
42 spare-cell clusters in green, the ten SRAM macros in dark grey in the
places of release 1.2, and the clock trunks on Metal4 and Metal5 in black.
Data flows from the port front ends on the west through the exchange
match, sequence context and buffer manager in the core logic to the store
path, the data-store strips and the host interface on the east.

## Targets and results

The table gives each target of the specification for release 1.3 against
its release run, run 027 (`make signoff` and `--release` on a clean clone
of commit 398e3bd), and for release 1.4 against its release run, run 034
(`make signoff` and `--release` on a clean clone of commit cf3d16e, laid
beside the project checkout with a build folder of its own, so that the
lock, which holds the testbench, was compared). A figure from another run
names it. Runs are described in [runs/](runs/runs.rst).

| Target | Limit | 1.3 (run 027, 398e3bd) | 1.4 (run 034, cf3d16e) |
|---|---|---|---|
| Power on the workload, typical | 33.0 mW (goal of 1.4), on the 8,664-cycle workload | 37.83 mW (workload 75.3 us, 2,849 nJ) | 28.89 mW (75.3 us, 2,175 nJ), `bench_cycles` 8,664 |
| Logic cells (buffers and ties aside) | about 31,000 | 31,506 | 31,613 |
| Spare cells | about 2% of logic cells, every register within the stated distance | 714 in 42 clusters of 17 (2.27%); farthest register 295.8 um, bound 320 um | 714 in 42 clusters of 17 (2.26%); farthest register 310.3 um |
| Placed cells, utilization | none | 49,169, 57% | 49,210, 57.3% |
| Outline, pins | exactly 1.5:1, 52%, die at most 4,098,420 um2; the slot of 1.2 | die 2,479.440 x 1,652.960 um; ports, pin shapes, pin order and outline frozen against the 1.2 floorplan, 0 changes | the same, 0 changes |
| Setup slack, routed, slow aged, both modes | >= 0 | +0.400 ns | +0.392 ns (data store read) |
| Hold slack, routed, fast and slow | >= 0 | +0.040 ns (fast), +0.214 ns (slow) | +0.035 ns (fast, a scan path), +0.271 ns (slow) |
| Write-port hold at the fast corner, by pin | >= 0 | +0.040 ns at bank 2 `A_DIN[22]` | +0.069 ns at bank 2 half 1 `A_DIN[2]`; `A_ADDR` +0.110 ns at bank 1 half 0 `A_ADDR[4]` (`make write-port-hold`) |
| Reset recovery and removal | >= 0 at both corners | recovery +2.62 ns, removal +0.26 ns | recovery +4.876 ns (slow), removal +1.059 ns (slow), +0.391 ns (fast); core reset 4 buffers deep to all 1,289 pins |
| core_clk insertion delay | 3.0 ns | 2.326 ns | 2.410 ns |
| core_clk skew | 0.6 ns | 0.418 ns (own script), 0.243 ns (sign-off) | 0.463 ns (own script), 0.265 ns (sign-off) |
| Data-store clock lead on capture flops | 0.2 to 0.3 ns | 0.240 to 0.248 ns | 0.236 to 0.241 ns |
| Clock-pin slew, typical | 150 ps | 124 ps | 95 ps |
| Transition, slow corner | 0.8 ns data, 0.4 ns clock | met (electrical 19 of 19), worst 0.671 ns | met (electrical 19 of 19), worst 0.685 ns |
| Static IR drop | 2% per rail | 0.082% (VDD), 0.080% (VSS) | 0.089% (VDD), 0.076% (VSS) |
| Clock trunks on Metal4/Metal5 at double width | every segment | 8,121 segments in 807 nets, met | 9,452 segments in 983 nets, met (pin access aside) |
| DRC (main rules), LVS, antenna | clean | 0 markers, clean, 0 | 0 markers, clean, 0 |
| DRC, the kit's extra rules | clean | 0 markers in 35 tiles, latch-up included (run 026) | left out by the sign-off command at this size; `make drc-extra` on 35 tiles: 0 markers, latch-up included (run 033) |
| Header stall for the context SRAM | 1 core cycle, proven | 1 measured, bound of 1 proven (run 022) | 1, proof unchanged and passing |
| Line FIFO, worst write-side count at a commit | at least 1 word of margin below 14 | 12 by analysis; 10 at most in any run | the same; 0 front-end cut-offs in every run |
| Line rate, workload and long sequences | 100% | 100% (6, 8 and 16 frames) | 100% in the bench; the cycle model gives 98% to 100% with maximum frames at some port phases (DR29) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 99.9% lines, 98.0% branches |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20, testbench locked |
| Own checks (scan shift, four-state, floorplan and abstract, clock, trunks, spares, bench with probes, proof) | pass | pass | pass |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (30 checks); `--release` 31 | SIGNOFF PASS (30 checks, lock with the testbench compared, frozen slot); SIGNOFF PASS with `--release` (31 checks, record compared) |

## Power

The power of the workload at the typical corner is given by group below,
with the figures that the Specification, section 16.5, expected.

| Group (mW) | 1.3 (run 027) | Expected | 1.4 (run 034) |
|---|---|---|---|
| Registers (9,042 scan flip-flops) | 22.45 | 15.31 | 15.11 |
| Clock network | 9.02 | about 7.3 | 7.48 |
| Other logic | 3.71 | 3.71 | 3.64 |
| Macros | 2.66 | 2.66 | 2.66 |
| Leakage | 0.02 | 0.02 | 0.02 |
| Total | 37.83 | about 29.0 | 28.89 |

Register and clock network power by unit (`scripts/power_units.py` on the
per-instance power of each release run), in mW:

| Unit | Registers 1.3 | Registers 1.4 | Expected 1.4 | Clock 1.3 | Clock 1.4 |
|---|---|---|---|---|---|
| `u_host` | 5.227 | 1.481 | 1.594 | 1.829 | 1.268 |
| `u_xchg` | 4.423 | 2.960 | 2.976 | 1.429 | 1.084 |
| `u_port_a` | 2.648 | 2.640 | 2.648 | 0.605 | 0.524 |
| `u_port_b` | 2.628 | 2.646 | 2.628 | 0.558 | 0.559 |
| `u_seq` | 2.439 | 1.621 | 1.628 | 0.526 | 0.618 |
| `u_store` | 1.723 | 1.695 | 1.723 | 0.433 | 0.549 |
| `u_dstore` | 1.204 | 1.204 | 1.204 | 1.480 | 1.497 |
| `u_bufmgr` | 1.069 | 0.634 | 0.644 | 0.285 | 0.149 |
| `u_apb` | 1.036 | 0.176 | 0.211 | 0.343 | 0.147 |
| Trunk | | | | 1.531 | 1.089 |

## Status

Release 1.5 is commit a90d18d, signed off in run 040. It is release 1.4
with the cut rule of `eco/cut_rule.patch` as an all-layer ECO: `rtl/`,
`tb/` and the flow are those of 1.4, make applies the patch to a copy,
makes the proved edit list again and checks it against
`eco/cut_rule.eco`, and the ECO stage adds its cells to the rebuilt 1.4
layout, which it first checks against the hash of the 1.4 final DEF. The
figures of this README come from runs 034 (1.4), 039 and 040 (1.5), as
each table says; the commits after a90d18d change only the records.

Release 1.4 is commit cf3d16e. Its RTL gates ten groups of registers that
share a load condition and are idle most of the time, with the
test-enabled clock gate of release 1.3: the host's page-ownership bits in
groups of eight pages by their claim and return decode, the descriptor
queue and stream data register, the event counters and core-side read
data, the exchange entry state, the descriptor request fields, the context
write data and the buffer manager's page and splice registers. Each
register keeps its load condition in its own code, and no register that the
header-stall proof reads is gated (DR25). Placement builds a tree of equal
depth for each reset, every clock gate drives a buffer that roots its tree,
and the ECO stage sizes two delay stages for the macro clock lead and routes
again trunks that the router took below Metal4. The testbench is that of
release 1.3, held by the lock. Release 1.3 stays buildable from its commit.

Open, unchecked or weak, as the run records show them:
- release 1.4 keeps the cut rule of release 1.3, which the cycle model
  (runs 028 and 035) and the new cut cases on its RTL (run 036) show losing
  up to 3% of line rate with descriptors of up to 165 pages when the frame
  ends of the two ports fall 3 to 51 line cycles apart (DR29); release 1.5
  fixes it as an all-layer ECO of the 1.4 layout (run 039), so the chip
  that takes 1.5 needs new masks for Activ, GatPoly and Cont as well as the
  metal layers, not a metal-only change as the plan first aimed at;
- the release 1.5 ECO's flow setup slack is +0.064 ns on a moved load and
  its sign-off setup slack +0.239 ns, against +0.392 ns for release 1.4;
  the block's minimum period at the slow corner rises from 7.968 to 8.304
  ns, inside the 8.368 ns period;
- the mapping of release 1.5 proves the 8,508 sinks that read the sequence
  unit or a moved load; the other 13,393 are built from RTL that the patch
  leaves as it is and rest on the sign-off equivalence check, which passed
  on all 9,038 registers (run 039); it takes about 33 minutes and keeps a
  480 MB file of start states in the build folder; the SAT solver (z3) is
  needed by the mapping, and CI neither runs the mapping nor installs it;
- `make cut-masks` allows front-end changes only inside the fill cells of
  release 1.4, each 0.1 um taller at both ends since the rail contacts of
  a cell reach 0.08 um into the next row; a change of a kept cell within
  0.1 um of its row edge would not be seen by it;
- the line FIFO budget of release 1.5 gives 13 words over three frames
  where release 1.4's spacing gave 12 (DR35); the 48-cycle bound on a
  wanted cut's frame-only hold is an estimate with an assertion, not a
  proof;
- the sign-off command leaves the kit's extra DRC rules out at this size;
  the project's `make drc-extra` stands in, on 35 overlapping tiles of the
  GDS, and gave 0 markers on the 1.4 GDS, latch-up included (run 033); a
  rule that needs more than 40 um of the layout at once would not be seen,
  and none of the block's layers has one;
- metal fill and the kit's density rules are left to the chip
  (Integration notes, section 1);
- the line FIFO budget of 12 words rests on a derivation by hand and a
  cycle model outside the project; the bench reaches 10 (Specification,
  section 11.1);
- the proof covers the sequence unit only, and does not depend on the
  end-word term of the cut rule, the 64-cycle spacing or the descriptor
  rule (run 022);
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
  as the sign-off command notes; the clock network fell by 1.54 mW against
  about 1.7 mW expected (run 031);
- the reset trees are kept from repair, so no later step would mend a slew
  on them; their sizes rest on placement estimates, and their 400 um span
  was set on one netlist (run 030);
- coverage fell to 99.9% of lines and 98.0% of branches with the new
  gated code, above the bars; the two mutants that survive are those of
  release 1.3 (run 031);
- 6 of 30,148 compare points of the sign-off command's RTL check (the
  free-entry count of the exchange table) rest on 20,000 random cycles
  rather than a proof (run 034);
- the flow times with graded copies of the kit's cell library, a later
  revision than the platform's library that the sign-off command reads;
  the flow read the write port's fast hold about 0.03 ns shorter
  (`scripts/write_port_hold.tcl` reads the views that sign-off reads).

## Releases

Release 1.5 against release 1.4. The 1.5 figures come from runs 035 to 039;
the layout rows come from run 039, on the working tree that became commits
0faef32 to 43911f0 (`make cut-edits cut-eco cut-release`, `make cut-masks`,
`make drc-extra` on the ECO GDS). The release run, run 040, cloned commit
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

| Figure | 1.3 | 1.4 |
|---|---|---|
| Commit, release run | 398e3bd, run 027 | cf3d16e, run 034 |
| Change | header-stall fix and cut rule in new base layers, the same slot | clock gating of idle registers and planned reset trees in new base layers, the same slot, the testbench locked |
| Power, typical (registers, clock) | 37.83 mW (22.45, 9.02 mW) | 28.89 mW (15.11, 7.48 mW) |
| Header stall | 1 measured, 1 proven | the same, proof unchanged |
| Worst line FIFO count, margin | 12 by analysis, 2 words | the same |
| Line rate, workload and long sequences | 100%, 100% | 100%, 100% in the bench; 98% to 100% in the cycle model (DR29) |
| Setup, hold (fast, slow) | +0.400 ns; +0.040, +0.214 ns | +0.392 ns; +0.035, +0.271 ns |
| Insertion delay, skew (own script, sign-off) | 2.326 ns; 0.418, 0.243 ns | 2.410 ns; 0.463, 0.265 ns |
| Spares | 714 in 42 clusters, 295.8 um | 714 in 42 clusters, 310.3 um |
| DRC, extra rules and latch-up | 0 markers in tiles (run 026) | 0 markers in tiles (run 033) |
| Sign-off | SIGNOFF PASS, 30 checks; `--release` 31 | SIGNOFF PASS, 30 checks; `--release` 31 |
| Open | see the README of 398e3bd | see Status |

Release 1.4 is commit cf3d16e. Its release run, run 034, cloned the commit
beside the project checkout with an empty build folder and ran `make
signoff` on 8 cores in 17 min 27 s: the slot start from commit f65e87e, the
block from synthesis to GDS, its hand-off views, the own checks and the
whole sign-off run, which renewed `runs/signoff.csv` (SIGNOFF PASS, 30
checks). The sign-off command was then run with `--release` (SIGNOFF PASS,
31 checks with the record compared, 15 min 11 s). A first release run on
commit b791c4f had given the same verdicts on the same final DEF; CI then
found the reset trees' supply pins open in the placed design, which
cf3d16e connects there, with no change of the final layout. The final DEF
is the same file as that of the working tree's run 031. `make handoff` writes into `build/handoff/` the
GDS, the LEF abstract, the Liberty views at the slow (derated), typical and
fast corners, the netlist, SPEF, the SDC of both modes, the grade file and
script, the trunk report and the list of spare cells. The [integration
notes](doc/integration.rst) say how to use them, and section 14 what
release 1.4 changes for the chip.

Release 1.3 is commit 398e3bd (run 027), release 1.2 commit f65e87e (run
020), release 1.1 commit 7381d3a (run 014) and release 1.0 commit a772c93
(run 007); each stays buildable from its commit.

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
| `make proof`, `make proof-bad` | the header-stall bound of the sequence unit by k-induction, and the same proof failing on the 1.2 unit and on this one without its cut rule |
| `make proof-cone` | the registers in the cone of the header-stall proof, which no clock gate may take |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make slot-start` | the floorplan of release 1.2, built from its commit in a worktree |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of both modes, the grade file and script, the trunk report and the spare list in `build/handoff/` |
| `make signoff` | the block to GDS with its hand-off views, the slot start, the own checks and the whole sign-off run; fails on a miss that `signoff/pending` does not list |
| `make picture` | the layout picture of this page |
| `make drc-extra`, `drc-extra-bad` | the kit's extra DRC rules on tiles of the GDS (about 1.5 h on 4 cores, not in CI), and the same refusing a latch-up fault |
| `make model` | the protocol models (not in CI) |
| `make line-rate`, `make line-rate-sweep` | the line-rate cycle model with the rules of releases 1.1 to 1.5 and the host patterns, and the sweep of every phase with the rules of 1.4 and 1.5 (about 15 min on 7 processes; not in CI) |
| `make cut-src`, `cut-bench-sim`, `cut-cases`, `cut-cases-old`, `cut-proof`, `cut-proof-bad` | release 1.5: the patched copy of `eco/cut_rule.patch`, the locked bench and the cut cases on it, the cut cases on the RTL of release 1.4 (which must fail), and the stall proof on the patched unit and without its cancellation (all in CI as `make cut-ci`) |
| `make cut-start-check`, `cut-synth`, `cut-boundary`, `cut-edits`, `cut-spares`, `cut-eco`, `cut-masks`, `cut-masks-bad`, `cut-signoff`, `cut-picture`, `cut-release` | release 1.5: the start check against the release 1.4 DEF, the patched netlist, both RTLs with the sequence unit kept as a module, the proved mapping compared with `eco/cut_rule.eco` (about 33 min), the same on spares (stops on the spare count, run 038), the all-layer ECO stage with every cell locked, the masks against release 1.4 with front-end changes allowed only on its fill, the same refusing an Activ rectangle elsewhere, frozen, equivalence and RTL checks of `signoff/fcrx_cut.toml`, the picture, and the whole ECO release (`make signoff` runs it after release 1.4) |
| `make gds-compare`, `gds-compare-bad` | the masks that change between `GDS_BEFORE` and `GDS_AFTER`, and the same refusing a copy with an added Activ shape |
| `make gate-rates` | each clock gate's share of enabled cycles in the workload run, with its registers |
| `make write-port-hold` | the data-store write port's fast-corner hold, pin by pin, on the last sign-off run's parasitics |
| `make spare-eco`, `spare-eco-gds`, `spare-eco-signoff` | a metal-only change with spare cells on the final layout, its GDS and its sign-off run |

Results go to `build/`, which may be a link to a scratch folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench, reference model, probes, scan and four-state benches |
| `formal/` | the header-stall proof of the sequence unit and the read-side proof of the line FIFO |
| `model/` | protocol models and the line-rate cycle model |
| `constraints/` | SDC of the `func` and `shift` modes and the grade file |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock, route, ECO, metal-only ECO, finish and picture scripts |
| `scripts/` | the project's own checks (floorplan and abstract, clock, trunks, spares, cell count, IR feed points, pin table, view arcs) and reports (gate rates, power by unit, write-port hold) |
| `tools/` | tool commands, synthesis script, equivalence job, router hook |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | the edit list of the metal-only trial, the patch of release 1.5, the map of its state bits onto flip-flops of the 1.4 layout, and its proved edit list (`cut_rule.eco`, generated by `scripts/eco_cone.py`) |
| `tests/cases/` | bad inputs that the project's checks must refuse, and the old-design probe of run 010 |

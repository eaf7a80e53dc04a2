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

Release 1.2 is release 1.1 with one change of function, made as an ECO on
the 1.1 layout: the segment trigger is counted against the backing of all
six credits, so that long sequences of maximum frames on both ports keep
line rate (Specification, sections 5.4 and 14).

![Routed layout of fcrx, release 1.2](doc/fcrx_layout_1_2.png)

The picture shows the routed block of release 1.2 (the ECO layout of
release run 020), drawn by `make trigger-picture`: the placed cells
coloured by unit (synthesized gates take the unit of the named cells on
their nets; clock, fill and unassigned cells are grey), the 39 spare-cell
clusters in green, the 61 cells that the ECO added in magenta (each
drawn 8 um larger than it is, beside the buffer manager's trigger), the ten
SRAM macros in dark grey, and the clock trunks on Metal4 and Metal5 in
black. Every other cell is where release 1.1 put it
([picture of release 1.1](doc/fcrx_layout.png), `make picture`). Data flows
from the port front ends on the west through the exchange match, sequence
context and buffer manager in the core logic to the store path, the
data-store strips and the host interface on the east.

## Targets and results

The table gives each target of the specification for release 1.1 against
its release run, run 014 (`make signoff` on a clean clone of commit
7381d3a laid beside the project checkout, so that the lock was compared),
and for release 1.2 against its release run, run 020 (`make signoff` and
the ECO configuration with `--release` on a clean clone of commit
f65e87e). A figure from another run names it. Release 1.0 (run 007,
commit a772c93) is compared with 1.1 in the record of run 014. Runs are
described in [runs/](runs/runs.rst).

| Target | Limit | 1.1 (run 014, 7381d3a) | 1.2 (run 020, f65e87e) |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 31,510 | 31,427 in the patched netlist; the layout is 1.1's with 61 cells added |
| Spare cells | about 2% of logic cells, every register within the stated distance | 702 in 39 clusters (2.23%), 273 tie cells; farthest register 315.1 um, bound 320 um | 0 used, 702 left; farthest register 315.1 um |
| Placed cells, utilization | none | 49,046, 56.7% | 49,107, 56.7% |
| Outline | exactly 1.5:1, 52%, die at most 4,098,420 um2 | die 2,479.440 x 1,652.960 um (4,098,415 um2) | the same (frozen) |
| Setup slack, routed, slow aged, both modes | >= 0 | +0.412 ns | +0.412 ns |
| Setup slack of the changed trigger path, slow aged | >= 0 | +2.669 ns (sign-off, the 1.1 part of run 020), +2.352 ns (flow timing, run 017) | +1.474 ns (sign-off), 1.062 ns above the block's worst path; +1.237 ns (flow timing, runs 018 and 020); hold +0.324 ns (fast) |
| Hold slack, routed, fast and slow | >= 0 | +0.050 ns (fast), +0.239 ns (slow) | +0.050 ns (fast), +0.239 ns (slow) |
| core_clk insertion delay | 3.0 ns | 2.323 ns | 2.323 ns |
| core_clk skew | 0.6 ns | 0.405 ns (own script), 0.222 ns (sign-off) | 0.405 ns (own script), 0.222 ns (sign-off) |
| Data-store clock lead on capture flops | 0.2 to 0.3 ns | 0.252 to 0.265 ns | 0.252 to 0.265 ns |
| Clock-pin slew, typical | 150 ps | 144 ps | 144 ps |
| Transition, slow corner | 0.8 ns data, 0.4 ns clock | met (electrical 19 of 19) | met (electrical 19 of 19) |
| Static IR drop | 2% per rail | 0.091% | 0.092% |
| Clock trunks on Metal4/Metal5 at double width | every segment | 8,821 of 8,821 | 8,821 of 8,821 |
| Trunk spacing to other nets | 0.48 um over runs over 1 um, 0.42 um below | met; smallest over long runs 0.560 um (Metal4), 0.540 um (Metal5) | met; the same smallest spacings |
| DRC (main rules), LVS, antenna | clean | 0 markers, clean, 0 | 0 markers, clean, 0 |
| DRC, the kit's extra rules | clean | 0 markers in 8 of 9 parts; latch-up part unfinished after 4 h 6 min (run 012): not passed | not run on the 1.2 GDS: not passed |
| Frozen layout of release 1.1 | only the listed new cells | none | 0 changes of placement, clock tree, ports, pins and outline; 61 cells added, 0 removed, resized or moved |
| Line rate, workload run | 100% | 100% | 100% |
| Line rate, sequences of 8 maximum frames on both ports | 100% (goal of release 1.2) | 89% (run 016, the case on the 1.1 RTL) | 100% |
| Line FIFO level, write side | at most 15 words | 11 words (run 010); 12 in the DR17 case (run 016) | 12 words in the DR17 case, 11 elsewhere (runs 016 and 020) |
| Header stall | 5 core cycles for the FIFO budget's margin | 6 (run 016) | 6 (runs 016 and 020): open; 4 with the fix that is not in the layout (run 016) |
| Wait for a free page | at most 1 core cycle | 1 cycle; the case fails on the old design with 2 (run 010) | 1 cycle (runs 016 and 020) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 100% lines, 99.6% branches |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Power on the workload, typical | none | 37.25 mW, clock 9.15 mW | 38.44 mW, clock 9.18 mW (a shorter workload run: 2,790 nJ against 2,927 nJ) |
| Own checks (scan shift, four-state, floorplan and abstract, clock, trunks, spares) | pass | pass | pass; the bench with the project's probes on the patched RTL fails on the header stall, listed in `signoff/pending` |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock compared); SIGNOFF PASS with `--release` (30 checks) | SIGNOFF PASS (30 checks, lock compared, frozen and the long-sequence goal included); SIGNOFF PASS with `--release` (31 checks) |

## Status

Release 1.2 is commit f65e87e. It is the layout of release 1.1 with the
segment trigger of Specification, section 5.4 changed by an all-layer ECO:
61 cells added beside the trigger's inputs, every cell of release 1.1
in its place with its master, and the clock tree, ports, pin shapes and
outline kept. The RTL and testbench change is a patch, `eco/segment_trigger.patch`,
that make applies to a copy; the RTL, testbench and flow of release 1.1 are
unchanged, and make rebuilds release 1.1 exactly (final DEF byte-identical
to run 014's in run 020).

The change was first tried in metal alone on the spare cells (run 017): its
61 gates became 68 spares in 13 clusters, up to 594 um from their inputs,
and flow timing gave -9.630 ns of setup slack on the trigger register and
133 transition, load and fanout violations. It was therefore made with added
cells (run 018). No spare was used, so all 702 stay free; the clusters
within 310 um of the trigger register are c05, c06 and c08 (run 017).

Release 1.1 (commit 7381d3a) is the function of release 1.0 with spare
cells in the layout, a metal-only ECO stage that has been tried once (run
013), and the trunk spacing held to the wide-wire rule. The RTL was frozen
at commit c8a47ca, and the outline was fixed from its netlist
(Specification, section 9.1). One RTL change came after the freeze, for a
reason from a review: the ready queue of the page link table holds four
pages so that a port waits at most one cycle for a page (review table,
CR3).

Open, unchecked or weak, as the run records show them:
- the header stall (review table, DR17): the directed case of the segment
  run measures 6 core cycles on the 1.1 and 1.2 RTL, against the 5 that the
  line FIFO budget needs for its margin, and the RTL allows 7 by analysis,
  one word over the FIFO's depth in the worst case of the budget
  (Specification, section 11.1); the level reached 12 of 15 words. The fix,
  `eco/header_stall.patch`, gives 4 cycles in simulation (`make
  header-stall-sim`), but changes the next state of 437 registers, and as an
  all-layer ECO it missed flow setup by 0.704 ns (run 018), so it is not in
  the 1.2 layout. `signoff/pending` lists the miss as `trigger-bench-sim`,
  the bench with the project's probes on the patched RTL; the case's worst
  FIFO case (a 2-cycle read pause after a line reset together with the
  stall) was not reached;
- the kit's extra DRC rules are left out of the sign-off run at this size,
  as the sign-off command does at a release; run 012 ran them on the 1.1
  GDS, and every part gave no marker but the latch-up rules (LU.c, LU.c1),
  which had not finished after 4 hours 6 minutes, so the extra rules are
  not passed, on 1.1 or on 1.2;
- metal fill and the kit's density rules are left to the chip
  (Integration notes, section 1);
- the line rate of long sequences rests on the host: with a host that reads
  every page of a descriptor before it takes the next, the cycle model gives
  86% to 87% for both ports of maximum frames with the 1.2 trigger (83% to
  87% with that of 1.1), and 77% to 79% if that host also returns the pages
  only after the whole descriptor (run 015; Integration notes, section 11);
- the trunk spacing is measured by the project's trunk report only, since
  the sign-off command holds nets with a non-default rule to the LEF's
  spacing; pin access pieces on Metal1 to Metal3 are listed but exempt;
  the router takes 0.42 um on Metal4, where 0.48 um left trunks at single
  width at their pins, and Metal4 meets the rule through its track pitch;
- the page-wait case fails on the design before the ready queue (a port
  held 2 cycles, bound 1) and passes on this one (run 010), but only
  through 3 of its 18 line resets, and it never reaches the 6-cycle wait
  that the Specification derives; after a line reset with backing short a
  port can pause its FIFO reads for 2 cycles (1 cycle of wait, then a
  cut-off), which with the header stall goes past the FIFO's depth by
  analysis (Specification, section 11.1; review table, CR10);
- a port that finds the ready queue empty is cut off; the Specification
  argues that this happens only when backing runs short after a line
  reset, which is argued, not proven;
- two mutants survive within the bars (the first stage of the core reset
  synchronizer and the free-entry count without reset); neither changes
  what the ports show within the Interface's rules (review table, CR6);
- the message model checks the new trigger at 8 pages, the smallest pool
  at which a cut is possible while no segment is wanted; at 5 and 7 pages
  the trigger is always on when a cut is possible (run 015);
- the `[frozen]` sections of the ECO configuration and of the metal-only
  trial name the added cells and the used spare in their reason, not under
  `except`, since the sign-off command refuses an `except` name that
  matches no change (run 019);
- 6 of 30,124 compare points of the sign-off command's RTL check (the
  free-entry count) rest on random cycles rather than a proof.

## Releases

| Figure | 1.1 | 1.2 |
|---|---|---|
| Commit, release run | 7381d3a, run 014 | f65e87e, run 020 |
| Change | spares, trunk spacing, metal-only ECO stage | segment trigger against all six credits, all-layer ECO on the 1.1 layout |
| Line rate, 8 / 6 / 16 maximum frames on both ports | 90 / 89 / 89% in the bench case, figure 89% (run 016, 1.1 RTL); 89 / 92 / 89% in the cycle model (run 015) | 100 / 100 / 100% in the bench case, figure 100% (run 020); 100% for each in the cycle model (run 015) |
| Line rate, workload run | 100% | 100% |
| Setup slack of the trigger path, slow aged | +2.669 ns sign-off (run 020), +2.352 ns flow (run 017) | +1.474 ns sign-off, +1.237 ns flow (run 020) |
| Setup, hold (fast, slow) | +0.412 ns; +0.050, +0.239 ns | +0.412 ns; +0.050 ns (fast), +0.239 ns (slow) |
| Spares used, left | 0, 702 | 0, 702 |
| Cells added, moved, removed against 1.1 | \- | 61, 0, 0 |
| Power, typical (clock) | 37.25 mW (9.15 mW) | 38.44 mW, clock 9.18 mW (a shorter workload run: 2,790 nJ against 2,927 nJ) |
| Sign-off | SIGNOFF PASS, 29 checks; `--release` 30 | SIGNOFF PASS, 30 checks; `--release` 31 |
| Open | extra DRC (latch-up), header stall 6 cycles | extra DRC (latch-up), header stall 6 cycles (fix not in the layout) |

Release 1.2 is commit f65e87e. Its release run, run 020, cloned the
commit beside the project checkout with an empty build folder and ran `make
signoff` on 8 cores in 45 min 13 s: release 1.1 from synthesis to GDS, its
hand-off views, own checks and sign-off run, then the ECO with its views,
own checks and its own sign-off configuration, `signoff/fcrx_trigger.toml`.
The sign-off command was then run on the ECO configuration with `--release`
(SIGNOFF PASS, 31 checks with the record compared, 19 min 20 s). `make handoff` writes the views of release 1.1 into
`build/handoff/`, and `make trigger-handoff` those of release 1.2 into
`build/trigger/handoff/`: the GDS, the LEF abstract, the Liberty views at
the slow (derated), typical and fast corners, the netlist, SPEF, the SDC of
both modes, the grade file and script, the trunk report and the list of
spare cells. The [integration notes](doc/integration.rst) say how to use
them, and section 12 what release 1.2 changes for the chip.

Release 1.1 is commit 7381d3a (run 014), and release 1.0 is commit a772c93
(run 007); both stay buildable from their commits.

## Building and checking

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs
are listed in [tools/README.rst](tools/README.rst). The kit is read from
`$PDK_ROOT/ihp-sg13g2` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs (`.ci/run` calls it), the patched bench of release 1.2 included |
| `make function` | testbench runs, coverage and mutants through the sign-off command |
| `make place` | synthesis, floorplan, scan swap and stitching, placement |
| `make ci-flow` | placement with its constraint, floorplan, scan, spare, equivalence and four-state checks, the simulator bench runs with the FIFO and page-wait probes, and the refusals of the own checks' bad inputs |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of both modes, the grade file and script, the trunk report and the spare list in `build/handoff/` |
| `make signoff` | release 1.1 to GDS with its hand-off views, own checks and whole sign-off run, then the ECO of release 1.2 with its views, own checks and sign-off run; fails on a miss that `signoff/pending` does not list |
| `make picture` | the layout picture of this page |
| `make model` | the protocol models (not in CI) |
| `make line-rate` | the line-rate cycle model with both triggers and both host patterns (not in CI) |
| `make spare-eco`, `spare-eco-gds`, `spare-eco-signoff` | a metal-only change with spare cells on the final layout, its GDS and its sign-off run |
| `make trigger-eco` | the segment trigger ECO of release 1.2 on the final layout of release 1.1, with flow timing of the changed paths |
| `make trigger-handoff`, `trigger-own-checks` | the hand-off views of the ECO layout in `build/trigger/handoff/`, and the own checks on it |
| `make trigger-bench`, `trigger-bench-sim` | the patched testbench through the sign-off command, and in the simulator with the probes |
| `make trigger-spare-trial` | the metal-only attempt of the change on the spares (run 017) |
| `make header-stall-sim` | the header-stall fix on top of the change, in the simulator with the probes |
| `make trigger-picture` | the layout picture of release 1.2 on this page |

Results go to `build/`, which may be a link to a scratch folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench, reference model, probes, scan and four-state benches |
| `model/` | protocol models and the line-rate cycle model |
| `constraints/` | SDC of the `func` and `shift` modes and the grade file |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock, route, ECO, metal-only ECO, ECO with added cells, finish and picture scripts |
| `scripts/` | the project's own checks (floorplan and abstract, clock, trunks, spares, cell count, IR feed points, pin table, view arcs) and the ECO scripts (changed logic, spare mapping) |
| `tools/` | tool commands, synthesis script, equivalence job, router hook |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO of release 1.2, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | the patch of release 1.2 and its edit lists (added cells, and the metal-only attempt on spares), the header-stall fix patch, and the edit list of the metal-only trial of run 013 |
| `tests/cases/` | bad inputs that the project's checks must refuse, and the old-design probe of run 010 |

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

Release 1.3 is the function of release 1.2 laid out again from synthesis
for the same slot on the chip: the header-stall fix and a new rule for
segment cuts are in the RTL, so that a header waits at most one core cycle
for the context SRAM and the line FIFO keeps two words of margin under
every traffic pattern that the Interface allows (Specification, sections
3, 5.4, 11.1 and 15).

![Routed layout of fcrx, release 1.3](doc/fcrx_layout.png)

The picture shows the routed block of release 1.3 (the final DEF of
release run 027, drawn by `make picture`): the placed cells coloured by
unit (synthesized gates take the unit of the named cells on their nets;
clock, fill and unassigned cells are grey), the 42 spare-cell clusters in
green, the ten SRAM macros in dark grey in the places of release 1.2, and
the clock trunks on Metal4 and Metal5 in black. Data flows from the port
front ends on the west through the exchange match, sequence context and
buffer manager in the core logic to the store path, the data-store strips
and the host interface on the east.

## Targets and results

The table gives each target of the specification for release 1.2 against
its release run, run 020 (`make signoff` and `--release` on a clean clone
of commit f65e87e), and for release 1.3 against its release run, run 027
(`make signoff` and `--release` on a clean clone of commit 398e3bd, laid
beside the project checkout with a build folder of its own, so that the
lock was compared). A figure from another run names it. Runs are described
in [runs/](runs/runs.rst).

| Target | Limit | 1.2 (run 020, f65e87e) | 1.3 (run 027, 398e3bd) |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 31,427 in the patched netlist; the layout is 1.1's with 61 cells added | 31,506 |
| Spare cells | about 2% of logic cells, every register within the stated distance | 702 in 39 clusters of 18 (2.23%), 0 used; farthest register 315.1 um, bound 320 um | 714 in 42 clusters of 17 (2.27%), 5 flops and 6 XOR or XNOR a cluster, 4 clusters at the buffer manager and sequence unit; farthest register 295.8 um |
| Placed cells, utilization | none | 49,107, 56.7% | 49,169, 57% |
| Outline, pins | exactly 1.5:1, 52%, die at most 4,098,420 um2; the slot of 1.2 | die 2,479.440 x 1,652.960 um (4,098,415 um2) | the same; ports, pin shapes, pin order and outline frozen against the 1.2 floorplan, 0 changes |
| Setup slack, routed, slow aged, both modes | >= 0 | +0.412 ns | +0.400 ns |
| Setup slack of the arbitration and the trigger, slow aged | >= 0 | trigger +1.474 ns (sign-off) | trigger +2.131 ns, slot address +1.976 ns, cut rule +2.959 ns and more (flow timing, run 024); block's worst path +0.413 ns (data store read) |
| Hold slack, routed, fast and slow | >= 0 | +0.050 ns (fast), +0.239 ns (slow) | +0.040 ns (fast), +0.214 ns (slow) |
| core_clk insertion delay | 3.0 ns | 2.323 ns | 2.326 ns |
| core_clk skew | 0.6 ns | 0.405 ns (own script), 0.222 ns (sign-off) | 0.418 ns (own script), 0.243 ns (sign-off) |
| Data-store clock lead on capture flops | 0.2 to 0.3 ns | 0.252 to 0.265 ns | 0.240 to 0.248 ns |
| Clock-pin slew, typical | 150 ps | 144 ps | 124 ps |
| Transition, slow corner | 0.8 ns data, 0.4 ns clock | met (electrical 19 of 19) | met (electrical 19 of 19), worst 0.671 ns |
| Static IR drop | 2% per rail | 0.092% | 0.082% (VDD), 0.080% (VSS) |
| Clock trunks on Metal4/Metal5 at double width | every segment | 8,821 segments, met | 8,121 segments in 807 nets, met (pin access aside) |
| Trunk spacing to other nets | 0.48 um over runs over 1 um, 0.42 um below | met; smallest over long runs 0.560 um (Metal4), 0.540 um (Metal5) | met; the same smallest spacings |
| DRC (main rules), LVS, antenna | clean | 0 markers, clean, 0 | 0 markers, clean, 0 |
| DRC, the kit's extra rules | clean | not passed in the sign-off command's run (latch-up unfinished, run 012); 0 markers in tiles, latch-up included (run 026) | left out by the sign-off command at this size; `make drc-extra` on 35 tiles: 0 markers, latch-up included (run 026) |
| Header stall for the context SRAM | 4 core cycles, proven | 6 measured, 7 by analysis (runs 016, 020) | 1 measured (run 023), bound of 1 proven by k-induction (run 022) |
| Line FIFO, worst write-side count at a commit | at least 1 word of margin below 14 | 14 in the DR20 case on the 1.2 RTL, with 2 cut-offs (run 023) | 12 by analysis (Specification, section 11.1); 10 at most in any run, 8 in the DR20 case (run 023) |
| Front-end cut-offs under compliant traffic | none | 2 in the DR20 case (run 023) | 0 in every run (run 023, run 027) |
| Wait for a free page | at most 1 core cycle | 1 cycle | 1 cycle |
| Line rate, workload run | 100% | 100% | 100% |
| Line rate, sequences of 8 maximum frames on both ports | 100% (goal) | 100% | 100% (6, 8 and 16 frames) |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 100% lines, 99.6% branches |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Power on the workload, typical | none | 38.44 mW, clock 9.18 mW (workload 72.6 us, 2,790 nJ) | 37.83 mW, clock 9.02 mW (workload 75.3 us, 2,849 nJ) |
| Own checks (scan shift, four-state, floorplan and abstract, clock, trunks, spares, bench with probes, proof) | pass | pass but the bench with probes (header stall), listed | pass |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (30 checks); `--release` 31 | SIGNOFF PASS (30 checks, lock compared, frozen slot); SIGNOFF PASS with `--release` (31 checks, record compared) |

## Status

Release 1.3 is commit 398e3bd. Its RTL holds the segment trigger of release
1.2, the header-stall fix (a descriptor read starts only in a cycle in
which no header waits, behind the header reads), and a rule for cuts: a
cut starts only while no header is open and no end word is held on either
port, and at least 64 core cycles after the previous cut (review table,
DR20). With the fix alone a header could wait 4 cycles behind a cut, and
the line FIFO then kept no word of margin (run 021). The block was laid out
again from synthesis with the flow of release 1.1, its pins taken from the
1.2 floorplan, which `make slot-start` builds from commit f65e87e, and with
a revised spare mix (DR24). Release 1.2 stays buildable from its commit;
its patches and ECO targets are not in this tree.

Open, unchecked or weak, as the run records show them:
- the sign-off command leaves the kit's extra DRC rules out of a release
  of over 10,000 cells, and its flat run never finished the latch-up rules
  (runs 008 and 012); the project's `make drc-extra` stands in: it runs the
  kit's own runner on 35 overlapping tiles of the GDS and gave 0 markers,
  LU.c and LU.c1 included (run 026); a rule that needs more than 40 um of
  the layout at once would not be seen, and none of the block's layers has
  one;
- metal fill and the kit's density rules are left to the chip
  (Integration notes, section 1);
- the line FIFO budget of 12 words rests on a derivation by hand and a
  cycle model outside the project; the bench reaches 10; later losses of
  the write port within a long frame are bounded only by the arbiter's
  turns (Specification, section 11.1);
- the proof covers the sequence unit only; the FIFO-head assumptions are
  assertions, three proven on the FIFO and two run in every bench run; the
  proof does not depend on the end-word term of the cut rule, the 64-cycle
  spacing or the descriptor rule, which only the bench and the derivation
  check (run 022);
- on release 1.3 the DR17 and DR22 cases cannot build the sequences the
  review named, by design, so they bound the stall but do not show that
  those sequences can occur (run 023);
- how long open headers and end words can hold a wanted cut with short
  frames on both ports is not analysed; the line-rate figures of the
  Interface come from the release 1.2 cycle model, which has neither the
  spacing nor the hold;
- the line rate of long sequences rests on the host (run 015; Integration
  notes, section 11);
- the trunk report counts as pin access the wire off the trunk layers that
  joins a piece near a pin within 4 um, since two small leaf buffers took
  their via stack 1.9 um from the pin (run 024); no bad case exercises that
  chain alone; the trunk spacing is measured by the project's report only;
- the final layout has two rings of Metal1 wire that the router keeps
  closed by touching metal; the sign-off routing check passes them, and the
  metal-only stage holds a change to adding none (run 025);
- two mutants survive within the bars, as in releases 1.1 and 1.2
  (run 023);
- 6 of 30,148 compare points of the sign-off command's RTL check (the
  free-entry count of the exchange table) rest on 20,000 random cycles
  rather than a proof (run 027).

## Releases

| Figure | 1.2 | 1.3 |
|---|---|---|
| Commit, release run | f65e87e, run 020 | 398e3bd, run 027 |
| Change | segment trigger against all six credits, all-layer ECO on the 1.1 layout | header-stall fix and cut rule in new base layers, the same slot |
| Header stall | 6 measured, 7 by analysis | 1 measured, 1 proven |
| Worst line FIFO count, margin | 14 by analysis, no margin | 12 by analysis, 2 words |
| Front-end cut-offs (DR20 case) | 2 | 0 |
| Line rate, workload and long sequences | 100%, 100% | 100%, 100% |
| Setup, hold (fast, slow) | +0.412 ns; +0.050, +0.239 ns | +0.400 ns; +0.040, +0.214 ns |
| Insertion delay, skew (own script, sign-off) | 2.323 ns; 0.405, 0.222 ns | 2.326 ns; 0.418, 0.243 ns |
| Power, typical (clock) | 38.44 mW (9.18 mW) | 37.83 mW (9.02 mW) |
| Spares | 702 in 39 clusters, 315.1 um | 714 in 42 clusters, 295.8 um |
| DRC, extra rules and latch-up | not run on the 1.2 GDS by the sign-off command; 0 markers in tiles (run 026) | 0 markers in tiles (run 026) |
| Sign-off | SIGNOFF PASS, 30 checks; `--release` 31 | SIGNOFF PASS, 30 checks; `--release` 31 |
| Open | header stall 6 cycles; extra DRC closed later in tiles (run 026) | see Status |

Release 1.3 is commit 398e3bd. Its release run, run 027, cloned the commit
beside the project checkout with an empty build folder and ran `make
signoff` on 8 cores in 28 min 44 s: the slot start from commit f65e87e, the
block from synthesis to GDS, its hand-off views, the own checks and the
whole sign-off run, which renewed `runs/signoff.csv` (SIGNOFF PASS, 30
checks). The sign-off command was then run with `--release` (SIGNOFF PASS,
31 checks with the record compared, 20 min 11 s). `make handoff` writes
into `build/handoff/` the GDS, the LEF abstract, the Liberty views at the
slow (derated), typical and fast corners, the netlist, SPEF, the SDC of
both modes, the grade file and script, the trunk report and the list of
spare cells. The [integration notes](doc/integration.rst) say how to use
them, and section 13 what release 1.3 changes for the chip.

Release 1.2 is commit f65e87e (run 020), release 1.1 commit 7381d3a (run
014) and release 1.0 commit a772c93 (run 007); each stays buildable from
its commit.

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
| `make early` | the sign-off command's early checks on the placed DEF |
| `make slot-start` | the floorplan of release 1.2, built from its commit in a worktree |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of both modes, the grade file and script, the trunk report and the spare list in `build/handoff/` |
| `make signoff` | the block to GDS with its hand-off views, the slot start, the own checks and the whole sign-off run; fails on a miss that `signoff/pending` does not list |
| `make picture` | the layout picture of this page |
| `make drc-extra`, `drc-extra-bad` | the kit's extra DRC rules on tiles of the GDS (about 1.5 h on 4 cores, not in CI), and the same refusing a latch-up fault |
| `make model` | the protocol models (not in CI) |
| `make line-rate` | the line-rate cycle model with both triggers and both host patterns (not in CI) |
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
| `scripts/` | the project's own checks (floorplan and abstract, clock, trunks, spares, cell count, IR feed points, pin table, view arcs) |
| `tools/` | tool commands, synthesis script, equivalence job, router hook |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | the edit list of the metal-only trial |
| `tests/cases/` | bad inputs that the project's checks must refuse, and the old-design probe of run 010 |

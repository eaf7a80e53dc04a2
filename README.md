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

![Routed layout of fcrx](doc/fcrx_layout.png)

The picture shows the routed block of release 1.1 (the layout of run 011,
which release run 014 rebuilt unchanged), drawn by `make picture`: the
placed cells coloured by unit (synthesized gates take the unit of the named
cells on their nets; clock, fill and unassigned cells are grey), the 39
spare-cell clusters in green, the ten SRAM macros in dark grey, and the
clock trunks on Metal4 and Metal5 in black. Data flows from the port front
ends on the west through the exchange match, sequence context and buffer
manager in the core logic to the store path, the data-store strips and the
host interface on the east.

## Targets and results

The table gives each target of the specification for release 1.1 against
its release run, run 014: `make signoff` on a clean clone of commit
7381d3a laid beside the project checkout, so that the lock was compared.
Release 1.0 (run 007, commit a772c93) stands beside it. Runs are described
in [runs/](runs/runs.rst).

| Target | Limit | 1.0 (run 007, a772c93) | 1.1 (run 014, 7381d3a) |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 31,510 (EXCHANGES 42) | 31,510, the same netlist |
| Spare cells | about 2% of logic cells, every register within the stated distance | none | 702 in 39 clusters (2.23%), 273 tie cells; farthest register 315.1 um, bound 320 um |
| Placed cells, utilization | none | 47,795, 56.3% | 49,046, 56.7% |
| Outline | exactly 1.5:1, 52%, die at most 4,098,420 um2 | die 2,479.440 x 1,652.960 um (4,098,415 um2) | the same |
| Setup slack, routed, slow aged, both modes | >= 0 | +0.402 ns | +0.412 ns |
| Hold slack, routed, fast and slow | >= 0 | +0.062 ns (fast), +0.268 ns (slow) | +0.050 ns (fast), +0.239 ns (slow) |
| core_clk insertion delay | 3.0 ns | 2.296 ns | 2.323 ns |
| core_clk skew | 0.6 ns | 0.437 ns (own script), 0.256 ns (sign-off) | 0.405 ns (own script), 0.222 ns (sign-off) |
| Data-store clock lead on capture flops | 0.2 to 0.3 ns | 0.239 to 0.261 ns | 0.252 to 0.265 ns |
| Clock-pin slew, typical | 150 ps | 128 ps | 144 ps |
| Transition, slow corner | 0.8 ns data, 0.4 ns clock | met | met (electrical 19 of 19) |
| Static IR drop | 2% per rail | 0.110% | 0.091% |
| Clock trunks on Metal4/Metal5 at double width | every segment | 8,634 of 8,634 | 8,821 of 8,821 |
| Trunk spacing to other nets | 0.48 um over runs over 1 um, 0.42 um below | 14 Metal5 segments at 0.440 um over runs of 1.36 to 5.68 um (trunk report of 1.1, run 011) | met; smallest over long runs 0.560 um (Metal4), 0.540 um (Metal5) |
| DRC (main rules), LVS, antenna | clean | 0 markers, clean, 0 | 0 markers, clean, 0 |
| DRC, the kit's extra rules | clean | 0 markers in 8 of 9 parts; latch-up part unfinished after 3 h 39 min (run 008) | 0 markers in 8 of 9 parts; latch-up part unfinished after 4 h 6 min (run 012): not passed |
| Line FIFO level, write side | at most 15 words | 11 words (table run) | 11 words (run 010) |
| Wait for a free page | at most 1 core cycle | 1 cycle | 1 cycle; the case fails on the old design with 2 (run 010) |
| Line rate, workload run | 100% | 100% | 100% |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 100% lines, 99.6% branches |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Power on the workload, typical | none | 37.92 mW, clock 9.78 mW | 37.25 mW, clock 9.15 mW |
| Own checks (scan shift, four-state, floorplan and abstract, clock, trunks, spares) | pass | pass | pass |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock compared) | SIGNOFF PASS (29 checks, lock compared); SIGNOFF PASS with `--release` (30 checks) |

## Status

Release 1.1 is commit 7381d3a. It is the function of release 1.0 (the RTL
is unchanged) with spare cells in the layout, a metal-only ECO stage that
has been tried once, and the trunk spacing held to the wide-wire rule.

The RTL was frozen at commit c8a47ca, and the outline was fixed from its
netlist (Specification, section 9.1). One RTL change came after the freeze,
for a reason from a review: the ready queue of the page link table holds
four pages so that a port waits at most one cycle for a page (review table,
CR3).

A metal-only change is made with the spares: an edit list, `make
spare-eco`, `make spare-eco-gds` and `make spare-eco-signoff`, whose
`[frozen]` section keeps the base layers, ports, pins and outline
(Integration notes, section 10). Run 013 tried it once with one spare
buffer put into a data net: frozen, equivalence, DRC, LVS and timing
passed with no cell added, moved or removed.

Open, unchecked or weak, as the run records show them:
- the kit's extra DRC rules are left out of the sign-off run at this size,
  as the sign-off command does at a release; run 012 ran them on the 1.1
  GDS, and every part gave no marker but the latch-up rules (LU.c, LU.c1),
  which had not finished after 4 hours 6 minutes, so the extra rules are
  not passed;
- metal fill and the kit's density rules are left to the chip
  (Integration notes, section 1);
- the trunk spacing is measured by the project's trunk report only, since
  the sign-off command holds nets with a non-default rule to the LEF's
  spacing; pin access pieces on Metal1 to Metal3 are listed but exempt;
  the router takes 0.42 um on Metal4, where 0.48 um left trunks at single
  width at their pins, and Metal4 meets the rule through its track pitch;
- the page-wait case now fails on the design before the ready queue (a
  port held 2 cycles, bound 1) and passes on this one (run 010), but only
  through 3 of its 18 line resets, and it never reaches the 6-cycle wait
  that the Specification derives; the line FIFO probe has not been seen to
  fail on that design; after a line reset with backing short a port can
  pause its FIFO reads for 2 cycles (1 cycle of wait, then a cut-off),
  which takes the FIFO to its whole depth with no margin (Specification,
  section 11.1; review table, CR10);
- a port that finds the ready queue empty is cut off; the Specification
  argues that this happens only when backing runs short after a line
  reset, which is argued, not proven;
- two mutants survive within the bars (the first stage of the core reset
  synchronizer and the free-entry count without reset); neither changes
  what the ports show within the Interface's rules (review table, CR6);
- the segment trigger holds line rate for the workload's four-frame
  sequences, but the cycle model gives 92% for six-frame and 89% for
  eight- and sixteen-frame sequences of maximum frames on both ports with
  the current trigger, and 100% with a trigger counted against all six
  credits (run 009); a listed weakness, not a target; the 94% that run 003
  quoted from an uncommitted model is not reproduced;
- the ECO trial's configuration names the used spare in the reason of its
  `[frozen]` section, not under `except`, since the sign-off command
  refuses an `except` name that matches no change;
- 6 of 30,124 compare points of the sign-off command's RTL check (the
  free-entry count) rest on random cycles rather than a proof.

## Releases

Release 1.1 is commit 7381d3a. Its release run, run 014, rebuilt the block
from a clean clone and ran the own checks and the whole sign-off run in
35 minutes on 8 cores (SIGNOFF PASS, 29 checks), and the sign-off command
was then run with `--release` (SIGNOFF PASS, 30 checks, 29 minutes). A
first start on 64daf3b, before the last testbench change, gave the same
layout and verdicts. `make handoff` gives
the GDS, the LEF abstract, the Liberty views at the slow (derated), typical
and fast corners, the netlist, SPEF, the SDC of both modes, the grade file
and script, the trunk report and the list of spare cells; the
[integration notes](doc/integration.rst) say how to use them.

Release 1.0 is commit a772c93 (run 007) and stays buildable from it.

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
| `make place` | synthesis, floorplan, scan swap and stitching, placement |
| `make ci-flow` | placement with its constraint, floorplan, scan, spare, equivalence and four-state checks, the simulator bench runs with the FIFO and page-wait probes, and the refusals of the own checks' bad inputs |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of both modes, the grade file and script, the trunk report and the spare list in `build/handoff/` |
| `make signoff` | the block to GDS, the hand-off views, the own checks and the whole sign-off run; fails on a miss that `signoff/pending` does not list |
| `make picture` | the layout picture of this page |
| `make model` | the protocol models (not in CI) |
| `make line-rate` | the line-rate cycle model (not in CI) |
| `make spare-eco`, `spare-eco-gds`, `spare-eco-signoff` | a metal-only change with spare cells on the final layout, its GDS and its sign-off run |

Results go to `build/`, which may be a link to a scratch folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench, reference model, probes, scan and four-state benches |
| `model/` | protocol models and the line-rate cycle model |
| `constraints/` | SDC of the `func` and `shift` modes and the grade file |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock, route, ECO, metal-only ECO, finish and picture scripts |
| `scripts/` | the project's own checks (floorplan and abstract, clock, trunks, spares, cell count, IR feed points, pin table, view arcs) |
| `tools/` | tool commands, synthesis script, equivalence job, router hook |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `eco/` | edit lists of metal-only changes (the trial of run 013) |
| `tests/cases/` | bad inputs that the project's checks must refuse, and the old-design probe of run 010 |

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
cells and ten SRAM macros.

![Routed layout of fcrx](doc/fcrx_layout.png)

The picture shows the routed block of release run 007 (commit a772c93),
drawn by `make picture`: the placed cells coloured by unit (synthesized
gates take the unit of the named cells on their nets; clock, fill and
unassigned cells are grey), the ten SRAM macros in dark grey, and the clock
trunks on Metal4 and Metal5 in black. Data flows from the port front ends
on the west through the exchange match, sequence context and buffer
manager in the core logic to the store path, the data-store strips and the
host interface on the east.

## Targets and results

The table gives each target of the specification against the release run,
run 007: `make signoff` on a clean clone of commit a772c93 laid beside the
project checkout, so that the lock was compared. Runs are described in
[runs/](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 31,000 | 31,510 (EXCHANGES 42) | 007, a772c93 |
| Outline | exactly 1.5:1, 52%, die at most 4,098,420 um2 | die 2,479.440 x 1,652.960 um (4,098,415 um2), 52.12% | 007, a772c93 |
| Setup slack, routed, slow aged, both modes | >= 0 | +0.402 ns | 007, a772c93 |
| Hold slack, routed, fast and slow | >= 0 | +0.062 ns (fast), +0.268 ns (slow) | 007, a772c93 |
| core_clk insertion delay | 3.0 ns | 2.296 ns | 007, a772c93 |
| core_clk skew | 0.6 ns | 0.437 ns (own script), 0.256 ns (sign-off) | 007, a772c93 |
| Data-store clock lead on capture flops | 0.2 to 0.3 ns | 0.239 to 0.261 ns | 007, a772c93 |
| Clock-pin slew, typical | 150 ps | 128 ps | 007, a772c93 |
| Transition, slow corner | 0.8 ns data, 0.4 ns clock | met (electrical 19 of 19) | 007, a772c93 |
| Static IR drop | 2% per rail | 0.110% | 007, a772c93 |
| Clock trunks on Metal4/Metal5, double width and spacing | every segment | 8,634 of 8,634; smallest spacing 0.430 um (Metal4), 0.420 um (Metal5) | 007, a772c93 |
| Line FIFO level, write side | at most 15 words | 11 words (table run) | 006 tree, bench-sim |
| Wait for a free page | at most 1 core cycle | 1 cycle (segment run's page-wait case) | 006 tree, bench-sim |
| DRC (main rules), LVS, antenna | clean | 0 markers, clean, 0 | 007, a772c93 |
| DRC, the kit's extra rules | clean | 0 markers in every part but the latch-up rules, which had not finished after 3 h 39 min: not passed | 008, a772c93 |
| Line rate, workload run | 100% | 100% (minimum and maximum frames) | 007, a772c93 |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 007, a772c93 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 007, a772c93 |
| Power on the workload, typical | none | 37.92 mW | 007, a772c93 |
| Own checks (scan shift, four-state, floorplan and abstract, clock, trunks) | pass | pass | 007, a772c93 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock compared) | 007, a772c93 |

## Status

The block is **signed off** at commit a772c93: run 007, `make signoff` on a
clean clone, gave SIGNOFF PASS from the sign-off command and every own check
passed. `signoff/pending` is empty.

The RTL was frozen at commit c8a47ca, and the outline was fixed from its
netlist (Specification, section 9.1). One RTL change came after the freeze,
for a reason from a review: the wait of a port for a free page was not
bounded in the line FIFO budget, and the ready queue of the page link table
now holds four pages so that a port waits at most one cycle (review table,
CR3).

Open, unchecked or weak, as the run records show them:
- the kit's extra DRC rules are left out of the sign-off run at this size,
  as the sign-off command does at a release; run 008 ran them on the
  release GDS, and every part gave no marker but the latch-up rules (LU.c,
  LU.c1), which had not finished after 3 hours 39 minutes, so the extra
  rules are not passed;
- metal fill and the kit's density rules are left to the chip
  (Integration notes, section 1);
- the double spacing of the trunks is measured by the project's trunk
  report only, since the sign-off command holds nets with a non-default rule
  to the LEF's spacing; pin access pieces (the wire inside or next to a pin,
  on Metal1 to Metal3) are listed but exempt, and 626 of them lie closer
  than twice the minimum spacing to another net; the report takes double
  spacing as 0.42 um, where the LEF's 0.24 um for wires of 0.39 um and
  wider would make 0.48 um, which some trunk segments miss (the smallest
  spacing is 0.430 um on Metal4 and 0.420 um on Metal5);
- the line FIFO level and the page wait are measured in the project's
  simulator runs (`make bench-sim`, in CI) and by an RTL assertion on the
  page wait, but not in the sign-off command's bench, which may not reach
  inside the design; the page-wait case does not reach the six-cycle wait
  of the old design, so it would not have caught it;
- a port that finds the ready queue of four pages empty is cut off; the
  Specification argues that this happens only when backing runs short after
  a line reset, which is argued, not proven;
- two mutants survive within the bars (the first stage of the core reset
  synchronizer and the free-entry count without reset); neither changes
  what the ports show within the Interface's rules (review table, CR6);
- the segment trigger holds line rate for the workload's four-frame
  sequences, but a cycle model gives about 94% for eight-frame sequences of
  maximum frames on both ports (run 003), a listed weakness and not a
  target;
- 6 of 30,124 compare points of the sign-off command's RTL check (the
  free-entry count) rest on random cycles rather than a proof.

## Release 1.0

Release 1.0 is commit a772c93. Its release run, run 007, rebuilt the
block from a clean clone to GDS and the hand-off views in about 5 minutes
and took 42 minutes 20 seconds with the own checks and the whole sign-off
run on 8 cores. The verdict was SIGNOFF PASS on 29 checks with the lock
compared, and every own check passed. `make handoff` gives the GDS, the LEF
abstract, the Liberty views at the slow (derated), typical and fast
corners, the netlist, SPEF, the SDC of both modes, the grade file and
script and the trunk report; the [integration notes](doc/integration.rst)
say how to use them. Every open item of that release is in the list
above; none stands in `signoff/pending`.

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
| `make ci-flow` | placement with its constraint, floorplan, scan, equivalence and four-state checks, the simulator bench runs with the FIFO and page-wait probes, and the refusals of the own checks' bad inputs |
| `make early` | the sign-off command's early checks on the placed DEF |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, the SDC of both modes, the grade file and script and the trunk report in `build/handoff/` |
| `make signoff` | the block to GDS, the hand-off views, the own checks and the whole sign-off run; fails on a miss that `signoff/pending` does not list |
| `make picture` | the layout picture of this page |
| `make model` | the protocol models (not in CI) |

Results go to `build/`, which may be a link to a scratch folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench, reference model, probes, scan and four-state benches |
| `model/` | protocol models |
| `constraints/` | SDC of the `func` and `shift` modes and the grade file |
| `flow/` | floorplan, power grid, scan, placement, clock, route, ECO, finish and picture scripts |
| `scripts/` | the project's own checks (floorplan and abstract, clock, trunks, cell count, IR feed points, pin table, view arcs) |
| `tools/` | tool commands, synthesis script, equivalence job, router hook |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's checks must refuse |

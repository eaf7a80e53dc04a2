.. ----------------------------------------------------------------------------
..  design_review.rst : FCRX plan review findings and their tests
.. ----------------------------------------------------------------------------

==================
FCRX design review
==================

1  Scope
========

The plan was reviewed before any design work, against the requirements and
the plan alone. Each finding was shown with a failing case worked through
the plan, and the plan was changed as the table states. A second review of
the amended plan gave six more cases, SR1 to SR6. Each held for the plan,
and the plan was changed as the second table states. Where a later case
replaced the fix of an earlier finding, the earlier row says so. The
routed design was later read against the requirements, and its findings,
CR1 to CR7, are in section 4.

Severity is high where data, credits or pages are lost or the block stops,
medium where a budget or rule fails without that, and low where only a
record is wrong.


2  Findings
===========

The findings of the first review are listed below. The results are those
of the testbench runs on commit 8e0b7e7 unless the row names another run.
Rows whose test is a layout or sign-off run are filled in as those runs are
made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR1
     - An EOFn corrupted to an invalid word leaves the frame open, so it
       merges with the next frame and two SOFs earn one R_RDY. Three such
       errors stop the port.
     - high
     - An SOF, idle, primitive or invalid word inside a frame cuts it off
       with a rollback, and exactly one R_RDY is owed per SOF.
     - Error run with one EOF replaced by an invalid word and ten frames
       after it. R_RDYs equal SOFs and the sender is back at 3 credits.
     - pass: errors run (commit 8e0b7e7)
   * - DR2
     - Segment delivery fired every cycle while a credit waited, and cut an
       exchange with a frame in flight. The host returned a tail page still
       being written, and the page was allocated twice.
     - high
     - A segment is cut only while the pages are short of one credit's
       backing, only from an entry with no frame in flight, and at its last
       full page. The trigger was amended by SR2.
     - Message model with a frame in flight during a cut. Segment run with
       the other port mid-frame. Page-ownership scoreboard.
     - pass: segment run and message model (specification, section 12.2)
   * - DR3
     - After a line reset with six credits withheld and 231 pages committed,
       the senders again hold 3 credits each against 25 free pages, and the
       26th page request would overwrite a committed page.
     - high
     - A frame that finds no free page is cut off and rolled back, and
       backing may run as a deficit after a reset.
     - Reset run with the host stalled, six credits withheld, then a line
       reset and full traffic. The scoreboard checks page ownership.
     - pass: reset_line run
   * - DR4
     - A core reset alone with two frames in flight: the core restarts
       assuming 3 credits at the sender, those frames never get R_RDYs, and
       the FIFO read side restarts mid-frame.
     - high
     - The line domain owns the owed count. While the core is in reset the
       front ends drop whole frames, send their R_RDYs and hold the FIFO
       write side empty.
     - Reset run with a core reset and two frames in flight. The sender is
       back at 3 credits and the first frame after release is taken whole.
     - pass: reset_core run
   * - DR5
     - Two credit releases one core cycle apart (8.37 ns, less than a line
       period) merge in a pulse or toggle synchronizer, and a credit is lost.
     - medium
     - A cumulative Gray-coded release count crosses to the line clock, and
       one R_RDY pulse goes out each line cycle while it is ahead.
     - Directed run with releases in adjacent core cycles, R_RDYs counted
       against frame ends. Clock-domain crossing check.
     - pass: credits run; crossing check passes in run 005
   * - DR6
     - Port A's long sequence is cut while A2 has 48 bytes in its tail page.
       The host returns the page, port B reuses it, and A2's commit rejoins
       returned pages to A's chain.
     - high
     - Same fix as DR2.
     - Same runs as DR2, with this traffic pattern.
     - pass: segment run
   * - DR7
     - The context needs SEQ_CNT, offset, chain length, tail and head page
       (78 bits) in one 64-bit row, and a second row pushes the first write
       to cycle 8.
     - medium
     - The row holds SEQ_CNT, offset, head and tail page. The rest is in
       flops per entry. Placement at the offset modulo 64 was amended by
       SR6.
     - Row-packing assertion at field maxima. Latency assertion in the
       workload run.
     - pass: latency assertion in every run, and the DR7 case of the segment run with SEQ_CNT through 0xFFFF and offsets up to 0xFFFF_FCA8
   * - DR8
     - A 3 us descriptor stall under minimum frames fills all 32 entries
       while no credit is withheld, so good frames are discarded.
     - high
     - Held credits are also backed by free entries. Amended by SR5 to
       apply while a final descriptor waits, which covers this case.
     - Workload run with a 5 us descriptor stall. No discards, and
       ``line_rate_pct`` back to 100 after it.
     - pass: dsc_stall run, line rate 100% after the stall
   * - DR9
     - The same sequence on both redundant ports was dropped, flagged as a
       SEQ_CNT error, or delivered twice, depending only on the skew
       between the networks.
     - medium
     - An entry is owned by its arrival port. Replaced by SR1: each port
       matches only its own entries and both copies are delivered with
       their port.
     - The same traffic on both ports at skews of 0, 5, 50 and 1,000 line
       cycles. Each copy delivered once, with good status.
     - pass: skew run at 0, 5, 50 and 1,000 line cycles
   * - DR10
     - Data store read: 7.43 ns aged clock-to-DOUT, with the allowed skew
       and derate on an unshared macro clock branch, leaves -0.10 to
       -0.18 ns on all 256 capture flops.
     - high
     - Macro clocks hang on the channel's register branch and arrive 0.2 to
       0.3 ns early, with skew and derate to the capture flops of at most
       0.35 ns.
     - Slow-corner setup on the DOUT paths after the clock tree, and a
       report of each macro's clock arrival against its capture flops.
     - pass: run 005, setup +0.358 ns at slow on B_DOUT, macro clock lead 0.212 to 0.263 ns
   * - DR11
     - The plan allowed 0.4 ns of clock slew, but sign-off holds clock pins
       to 150 ps at typical, and a clock gate or X1 buffer driving 8 flops
       gives 165 ps.
     - medium
     - 150 ps at typical, a leaf clock gate drives at most 5 flops or one
       buffer, and no X1 buffer is used in a clock tree.
     - Sign-off clock slew after the clock tree.
     - pass: run 005, clock-pin slew 104 ps at typical
   * - DR12
     - The 784 um exchange-context macro overhung the line band by 240 um,
       so a third of its pins faced line-clock logic.
     - medium
     - The line band stops at y 1,400 um, and core logic runs under the
       macro's whole length.
     - CI floorplan check that each macro's pin edge faces its own domain,
       with the placement and global-route reports.
     - pass: CI floorplan check and run 005 placement
   * - DR13
     - The write crossbar was budgeted on setup, but DIN and ADDR hold is
       1.03 to 1.06 ns at the slow corner, and a register beside the pins is
       0.67 to 1.27 ns short on about 330 pins.
     - medium
     - Write register in the middle band, early macro clock, and hold cells
       counted in the area.
     - Hold at the slow and fast corners on the DIN and ADDR paths, and the
       cell count after repair.
     - pass: run 005, hold +0.054 ns at fast and +0.308 ns at slow; 246 hold cells on the write pins, 3,324 in all
   * - DR14
     - A die of 2,340 x 1,566 um with a 10 um margin is 1.494:1, not 1.5:1.
     - medium
     - The die is exactly 1.5:1 and the core is the die less 10 um on each
       side.
     - CI floorplan check against the locked outline, and the sign-off die
       width and height.
     - pass: run 005, die 2,479.440 x 1,652.960 um, exactly 1.5:1


3  Second review
================

The cases of the second review are listed below with the decision taken for
each. No test or run has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - SR1
     - A single-frame sequence is sent on both networks, B 50 line cycles
       behind A. A's copy allocates an entry owned by A and fails its CRC,
       but the entry stays, so B's good copy hits it and is dropped as
       redundant. Nothing is delivered. The same happens at zero skew and
       when network A fails in mid-sequence.
     - high
     - The key includes the port, so each port matches only its own
       entries and both copies are assembled and delivered with their port.
       The host drops the duplicate. An entry whose first frame rolls back
       is freed.
     - Both ports send the same sequences at skews of 0 and 50 line cycles,
       with a CRC error on A's copy, and with A failing mid-sequence. B's
       copy is delivered with good status, and A's entry is freed.
     - pass: skew run, including A failing mid-sequence
   * - SR2
     - Port A is idle with 3 credits backed by 99 free pages, and port B
       sends five 2,112-byte frames in one sequence. After four commits 124
       pages are free, only 25 unreserved, so B's credits are withheld. The
       segment trigger counts the 124 as free and never fires, and B stops
       until the idle timeout.
     - high
     - The segment trigger counts only the free pages beyond the reserve,
       and fires when (F - R) + D is below 33.
     - Port A idle, port B sends one sequence of five maximum frames. A
       segment is delivered by the end of the fourth frame and the fifth is
       taken without a timeout.
     - pass: segment run
   * - SR3
     - In a four-frame sequence, frame 1 fails its CRC, so frames 2 and 3
       are discarded as out of order. Frame 3 carries End_Sequence but
       never commits, so no final descriptor and no error status are ever
       issued, and the entry and pages stay until the idle timeout, for
       which no descriptor was defined.
     - medium
     - A discarded frame with End_Sequence and a good end closes its
       sequence with a final descriptor that has the error flag. The idle
       timeout issues a final descriptor with the timeout flag. The host
       returns every page of every descriptor.
     - Four-frame sequence with a CRC error on frame 1. A final descriptor
       with the error flag covers frame 0, and every page comes back. A
       second case lets an open sequence time out.
     - pass: errors run (CRC error) and table run (idle timeout)
   * - SR4
     - The host holds a descriptor with page 5 when the core alone is reset.
       A new frame takes page 5 again from the fill counter, the host then
       returns its old page 5, and the page is later allocated to two
       sequences. Checking that the page is delivered does not help, since
       the new sequence may be delivered by then.
     - high
     - After a core reset the core is in HOLD. It sends no descriptor,
       ignores page returns and raises ``host_irq`` until software writes
       ``CTRL.RESUME``, once the host has dropped its old descriptors.
     - Core reset while the host holds a descriptor. Its page returns during
       HOLD are ignored, new frames are held until ``RESUME``, and the
       scoreboard checks page ownership.
     - pass: reset_core run
   * - SR5
     - Port A idles with 3 credits reserving 3 entries. Port B interleaves
       multi-frame sequences from 29 sources, and once their first frames
       commit the last 3 entries are reserved for A. B's credits are
       withheld, no sequence can end, and all 29 are lost at the idle
       timeout although they fit in the table.
     - medium
     - Entries hold back credits only while a final descriptor waits for
       the host. Otherwise credits are released, and a first frame that
       finds the table full is discarded and counted.
     - Port A idle, port B interleaves 29 multi-frame sequences. Every
       sequence completes with good status and no timeout.
     - pass: table run, 39 interleaved three-frame sequences
   * - SR6
     - The host holds 58 pages and both senders hold 3 credits backed by
       the other 198. Each sends three maximum frames that start sequences
       at relative offset 32. Placed at the offset modulo 64, each frame
       takes 34 pages, and the last frame finds no page although its credit
       was valid.
     - high
     - Payload is placed at its relative offset less the sequence's start
       offset, so every sequence starts at byte 0 of its first page and a
       maximum frame takes at most 33 new pages.
     - The host holds 58 pages, and both ports send three maximum first
       frames at offset 32. No frame is cut off.
     - pass: table run


4  Findings on the routed design
================================

The routed and signed-off design of run 005 was read against the
requirements, and the findings below were made. Each was fixed at its cause
or is listed with its reason. Results are those of run 006 (the working
layout of the closure changes) unless the row names another run. The
release run 007 gave the same layout and figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - CR1
     - Four single-width Metal5 jogs (2.9 um) in two gated-clock trunk nets
       lay beside the TopMetal1 strap at x 767.5 um. Every rail had a via
       stack up to TopMetal1, which left a Metal5 pad every 3.78 um along
       each strap, and a trunk that turned between two pads could not keep
       its double width and spacing.
     - medium
     - The rails climb only to Metal4 straps under the TopMetal1 straps,
       which join the Metal5 straps where they cross (Specification,
       section 10). The clock pins are on the trunk layers, and each clock's
       root buffer stands straight in from its pin, since the router kept a
       wire that overlapped a pin at single width (up to 50 um along the
       die edge in the first run with the new grid).
     - Trunk report on the final layout.
     - pass: run 006, 8,634 segments, none off Metal4 and Metal5 or under
       double width
   * - CR2
     - The double spacing of the trunks was measured by nothing. The trunk
       report checked layer and width only, and the sign-off command holds
       nets with a non-default rule to the LEF's spacing.
     - medium
     - The trunk report measures, for every segment, the distance to the
       nearest shape of another net on the same layer (wires, vias, supply
       straps and stacks, pins and obstructions) against twice the layer's
       minimum spacing. Pin access pieces are measured and listed apart.
     - Trunk report on the final layout, and a bad layout in tests/cases
       with a trunk 0.30 um from another net, which it refuses.
     - pass: run 006, smallest spacing 0.430 um on Metal4 and 0.420 um on
       Metal5
   * - CR3
     - The wait for a free page was not bounded in the line FIFO budget.
       Both ports ask for a page on the first payload word after a header
       that stalled 5 cycles, with the ready queue empty. The losing port
       waits for the next pop of the free list, 4 cycles later and behind
       the other port's rollback splice, 6 core cycles in all, while the
       2 words of margin cover at most 2.
     - high
     - The ready queue holds four pages. A port waits only while the other
       port takes the page bus, 1 cycle, and a port that finds the queue
       empty is cut off instead of waiting for the free list. The budget
       counts the 1 cycle (specification, section 11.1).
     - RTL assertion that no wait lasts more than 1 cycle, the testbench's
       line FIFO level assertion, and the segment run's page-wait case.
     - pass: RTL assertion in all 11 runs, and the sign-off bench on
       48284af with this change gives a longest page wait of 1 cycle; the
       page-wait case is open (row CR10)
   * - CR4
     - The Gray-coded read pointers and released-credit counts launch on
       core_clk (8.368 ns) but were bounded by 9.411 ns, the line period. A
       bus that settles later than one period of its launching clock can
       be sampled with two of its changes.
     - medium
     - Every crossing is bounded by the shorter of its two periods,
       8.368 ns, in both directions between each pair of clocks.
     - Sign-off slack of the crossing paths (the path delay group).
     - pass: run 006, path delay slack +4.751 ns at the final step
   * - CR5
     - The pending list held the locked cell figure (62,000) as a miss. It
       is the size check's ceiling, set at twice the estimate because
       synthesis settings alone move the count by half.
     - low
     - The row was removed. The README's size row holds the project's own
       count against the estimate of about 31,000.
     - Size check of the sign-off command, and the cell count of the
       synthesis stage.
     - pass: run 007, 31,510 logic cells against the estimate of about
       31,000; size check passed
   * - CR6
     - Two mutants survived: the first stage of the core reset synchronizer
       without reset, and the free-entry count of the exchange table without
       reset.
     - medium
     - No fix of the design. Core resets in mid-traffic now check that both
       host ready outputs rise within the 4 core cycles of the Interface,
       section 9.5, with a read and a page return offered in the first
       cycle after the release. Neither mutant changes what the ports show
       within the Interface's rules. Without the first stage's reset the
       core leaves reset one cycle sooner, and the ready outputs rise after
       2 core cycles instead of 3, which the Interface allows. The
       free-entry count reloads from the entry flags on every core clock
       edge, so it is right from the first edge of a reset, while every
       reader of it is still held in reset.
     - Mutant check of the sign-off command; both mutated copies run
       through the reset_core, apb, segment, reset_apb and workload runs.
     - open: both mutants survive (28 of 30 and 20 of 20 caught); counted
       as survivors
   * - CR7
     - The kit's extra DRC rules had never run on the block.
     - medium
     - The DRC was run once with the extra rules (run 008). Metal fill and
       the density rules belong to the chip (Integration notes, section 1).
     - DRC with the extra rules on the release GDS.
     - open: run 008, no marker in any part but the latch-up rules, which
       had not finished after 3 h 39 min; on the 1.1 GDS (run 012) the
       same eight parts again gave no marker, and the latch-up part had
       not finished after 4 h 6 min


5  Findings for release 1.1
===========================

Release 1.0 was read once more against the 20 years of service that the
block must give, and against the figures that its documents quote. The
findings below were made. Results are those of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - CR8
     - The trunk report held every trunk to twice the first spacing of its
       layer, 0.42 um. The technology's spacing table holds wires of
       0.39 um and wider to 0.24 um over parallel runs of 1 um or more, so
       a 0.40 um trunk needs 0.48 um there. In the release 1.0 layout 14
       Metal5 segments lie 0.440 um from another trunk over runs of 1.36
       to 5.68 um.
     - medium
     - The trunk rule of the grade script takes the table row of the
       trunk's width (0.48 um), and the trunk report measures each
       segment's parallel run against every other net's shape: 0.42 um up
       to 1 um, 0.48 um beyond. The router takes 0.48 um on Metal5 and
       0.42 um on Metal4, since 0.48 um there left five trunks at single
       width for up to 30 um from their pins, and Metal4's 0.48 um track
       pitch keeps on-track wires 0.66 um from a trunk.
     - Trunk report on the final layout, and a bad layout in tests/cases
       with a trunk 0.45 um from a wire over 5 um (refused) and one beside
       a wire end over 0.5 um (accepted).
     - pass: run 011, smallest spacing over runs over 1 um 0.560 um
       (Metal4) and 0.540 um (Metal5)
   * - CR9
     - Release 1.0 has no spare cells, so any fix after the base masks
       would need new base masks, in a block that serves 20 years.
     - medium
     - 39 clusters of 18 spare cells, inputs on tie cells of their own
       cluster, placed after global placement and fixed (Specification,
       section 13), and a metal-only ECO stage in the flow library.
     - Spare check in make signoff and on the placed design in CI, with two
       bad edits in tests/cases; the metal-only ECO trial (run 013).
     - pass: run 011, 702 spares (2.23%), every register within 315.1 um
       of a cluster (bound 320 um)
   * - CR10
     - The page-wait case and the line FIFO probe had never run on the
       design before the ready queue of four pages, so they were never seen
       to fail on the 6-cycle wait they were written for. Run on that RTL
       they pass, since the two-page queue always had a page while backing
       held. After a line reset with backing short, both designs leave a
       port 2 cycles without a page. In the present design that is a wait
       of 1 cycle behind the other port and then a cut-off, which the RTL
       assertion does not count. With the worst header stall the FIFO then
       fills to its whole depth of 16 words, with no margin.
     - medium
     - No change of the RTL in this release. The Specification, section
       11.1, now states the 2-cycle pause and the lost margin after a line
       reset. The page probe counts a cycle as a wait only while the port
       is held, as the Specification and the RTL assertion define it, and
       counts cut-offs apart. The page-wait case ends with 18 line resets
       with the host holding pages, then returning them at paced gaps.
     - Run 010: the bench and probes on the RTL of c8a47ca (make
       bench-old-arbiter) and on the present RTL.
     - pass: run 010, the case fails on the RTL of c8a47ca (a port held
       2 cycles, bound 1) and passes on the present RTL (1 cycle); the
       6-cycle wait is not reached, the FIFO probe has not failed on the
       old RTL (9 words), and the 2-cycle pause after a line reset stays;
       for release 1.3 the pause was read again from the RTL and is 1
       cycle, since the cut-off pops its word (DR22)
   * - CR11
     - The README's line rate of about 94% for eight-frame sequences of
       maximum frames, and the 100% of a trigger counted against all six
       credits, came from a cycle model that was not in the repository.
     - low
     - The model is committed under model/ with make line-rate.
     - Run 009: line rate by sequence length, frame size and ports for
       both triggers.
     - pass: run 009 gives 89% (eight frames, both ports, maximum frames)
       for the current trigger and 100% for the all-credits trigger; the
       94% is not reproduced


6  Findings on the segment trigger change (release 1.2)
=======================================================

The change of the segment trigger was read once against the requirements,
the Specification, the RTL, the cycle model and the release 1.1 netlist,
before any simulation. The trigger rule itself holds: it equals the rule of
release 1.1 while no credit is withheld, and a cut moves pages from open
chains to the host's count without raising their sum, so credit releases
can only come sooner. The findings below were made. Results are those of
the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR15
     - Written as ``release_need`` with ``held_after`` fixed at 7, the
       change also moves ``page_ok``: every credit release then needs the
       open chains and host pages to hold at most 25 pages. In the
       interleaved-sequence case of the segment run, 26 part-filled tail
       pages that no cut can take stop port B within three frames, until
       idle timeouts free pages. An eight-frame case alone passes with
       this fault.
     - high
     - The trigger has its own threshold, 231 less the pages of the frames
       in flight. ``release_need``, ``page_ok`` and the entry condition do
       not change (Specification, section 5.4).
     - The whole bench, the interleaved-sequence case included, on the
       patched RTL, on the ECO's synthesized netlist and on its final
       netlist; equivalence of the final netlist with the resynthesized
       patched RTL.
     - pass: runs 016, 019 and 020, 12 of 12 runs on the RTL and on both
       netlists, equivalence proved
   * - DR16
     - The trigger flop's cone is 236 cells over 27 levels. A metal-only
       patch needs about 13 XOR functions and 8 carry gates; the three
       clusters within 300 um of the compare hold 6 XOR or XNOR cells, and
       the next lie 406 to 473 um away. A hand estimate puts the patched
       arc at 7.9 ns with aging and OCV against 8.1 ns.
     - medium
     - The metal-only patch is judged by flow timing and slew of the edited
       layout before any sign-off run. If it misses, the change is an
       all-layer ECO that keeps every untouched cell's place and the clock
       tree.
     - Metal-only attempt with flow timing at the slow aged corner
       (``make trigger-spare-trial``); the all-layer ECO stage and the
       sign-off run of its configuration with its ``[frozen]`` section.
     - metal-only: fail, run 017, -9.630 ns and 133 limit violations with
       68 spares in 13 clusters; all-layer: pass, run 018, +1.237 ns on
       the trigger path, 61 cells added, none moved; run 020, +1.474 ns on
       the trigger path in sign-off, SIGNOFF PASS with the frozen check
   * - DR17
     - The worst header stall is 6 core cycles, not the 5 of the line FIFO
       budget: a segment cut, the other port's frame end in the cut's fifth
       cycle, then a final-descriptor read that outranks header reads.
       After a line reset with backing short, 13 words can arrive against
       the depth. The new trigger cuts about twice as often.
     - high
     - A directed bench case builds the sequence and measures the stall
       and the FIFO level. The RTL serves the ports' header reads in turn
       and lets a descriptor start outrank them, so the stall reaches 7 by
       analysis. The fix, a descriptor read only in a cycle in which no
       header waits, gives 4 (``eco/header_stall.patch``). It changes the
       next state of 437 registers and as an all-layer ECO missed setup by
       0.704 ns, so it is not in release 1.2. Section 11.1 is computed for
       7, 6 and 4 cycles.
     - Directed case at the end of the segment run, with the probes of
       ``make bench-sim``, on the 1.1 RTL, the 1.2 RTL and the 1.2 RTL with
       the fix; an RTL assertion on the FIFO level.
     - open in release 1.2: run 016, stall 6 on both RTLs (bound 5), FIFO
       level 12 of 15; 4 with the fix; run 020 measured stall 6 and level
       12 again on the 1.2 RTL. Closed in release 1.3: run 022 proves a
       bound of 1 cycle, and run 023 measures 1 (the same case gives 6 on
       the 1.2 RTL)
   * - DR18
     - The 100% line rate rests on the host as the bench models it:
       descriptors taken at once, one read every cycle, each page returned
       once read. Both ports of maximum frames need 86% of the read port;
       a host that reads all pages of a descriptor before it takes the next
       falls to about 80%.
     - medium
     - The Interface and the Integration notes state the host service that
       line rate needs, with the figure for the slower host.
     - Line-rate cycle model with both host patterns and both triggers
       (``make line-rate``).
     - pass: run 015, 100% with the bench's host and the 1.2 trigger; 86
       to 87% for the slower host (83 to 87% with the 1.1 trigger), 77 to
       79% if it also returns pages only after the whole descriptor
   * - DR19
     - The message model's pool of 5 pages lies below the new trigger's
       threshold at its size (3 x 2), so the trigger is always on there,
       and a rerun cannot test the threshold. 7 pages is named as the
       smallest pool that separates the triggers.
     - low
     - The message model runs with the new trigger at the smallest pool
       that separates the triggers, with a cover point for a state in
       which a cut is possible and no segment is wanted.
     - ``make model`` with the 1.2 trigger at 5, 7, 8, 9 and 10 pages.
     - pass: run 015, 8 pages (at 7 a cuttable chain always holds 2 pages,
       so the trigger is on whenever a cut is possible); 2,169,610 states
       in 102 s


7  Findings on the header-stall change (release 1.3)
=====================================================

The plan of release 1.3, with the header-stall fix of DR17 in new base
layers, was read once against the Specification, the RTL of the sequence
unit, the front ends and the buffer manager, the patches of release 1.2 and
the run records, before any simulation. The 4-cycle bound of the fix was
found to hold, and the new order starves neither descriptor reads nor cuts.
The findings below were made. Results are those of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR20
     - The line FIFO budget starts each window empty and counts the end
       word as one read. A frame of one payload word with two cuts close
       together (a 4-cycle header stall, a page wait, the packer's pair
       losing the write port, a second cut's row write and the other
       port's end ahead of this port's end) leaves its next W5 6 cycles in
       the FIFO; the next, long frame meets a third cut, and at its commit
       the write side counts 15 words against ``DATA_LEVEL_LIMIT`` 14, so
       the front end cuts off a compliant frame.
     - high
     - Cuts start at least 64 core cycles apart, and only while no header
       is open and no end word is held on either port; a header then waits
       at most 1 cycle. Section 11.1 is balanced over a short frame and a
       long one with the end-word and packer terms: 12 words at worst, two
       below the limit. The spacing alone was not enough: a cut just
       before a long frame's W5 still gave 14 (run 021).
     - Directed case of a one-word frame and a 2,112-byte frame on both
       ports under back-to-back cuts, counting cut-offs; the front end's
       assertion of one word of margin at every commit, in every run; the
       bench's cut-off probe.
     - pass: run 023, 0 cut-offs and level 8 on release 1.3; 2 cut-offs
       and level 14 on the 1.2 RTL; run 027, sign-off bench 17 of 17
   * - DR21
     - k-induction on the sequence unit alone with free FIFO-head inputs
       gives a false counterexample: after a cut, a runt port ends and a
       free input puts its W5 at the head at once, which a real port
       cannot, since it must pop W0 to W4 first.
     - medium
     - The proof assumes only what the front end and FIFO guarantee, and
       each assumption is an assertion of the FIFO's read side or of the
       front end, three of them proven on the FIFO; a cover shows that the
       wait the bound allows is reached.
     - ``make proof`` and ``make proof-bad`` (CI and the own checks).
     - pass: run 022, 1-cycle bound proven at depth 4, one-wait cover in 9
       cycles; FAIL as it must on the 1.2 unit and on the unit without the
       open-header rule (2-cycle stalls)
   * - DR22
     - The planned directed case cannot combine the longest stall with a
       page wait as the 1.2 case built it, and the DR17 case needs a
       final-descriptor read while a header waits, which the fix forbids.
       The cut-off on an empty ready queue pops its word, so the extra word
       that section 11.1 counted after a line reset does not follow from
       the RTL.
     - medium
     - A case in which both headers wait through one cut, the other port's
       lookup wins and its tail at byte 60 takes the page; the DR17 case
       measures the bound; section 11.1 drops the line-reset word.
     - Directed case on the 1.3 RTL and on commit 240e1ab (without the
       open-header rule), with the stall, page wait and FIFO level as
       figures.
     - pass: run 023, stall 1, page wait 1, level 10 on release 1.3;
       stall 4, level 13 and the margin assertion fired on 240e1ab; by
       design no trial on release 1.3 holds a header in a cut
   * - DR23
     - The frozen start of release 1.2 cannot be built at the 1.3 commit:
       the 1.2 build applies a patch that no longer applies once both
       changes are in ``rtl/``.
     - low
     - ``make slot-start`` builds the 1.2 floorplan from commit f65e87e in
       a worktree; the floorplan takes its pins from there, and the
       sign-off configuration keeps ports, pins, pin order and outline
       against it.
     - The frozen check of the 1.3 sign-off on a clean clone.
     - pass: runs 024 and 027, frozen 4 of 4
   * - DR24
     - Spares under the 1.1 rule failed their one use: the 61-gate trigger
       change needed 68 spares from 13 clusters up to 594 um away and
       missed setup by 9.630 ns (run 017); 6 XOR or XNOR cells lay within
       300 um of the compare against about 13 needed.
     - medium
     - A mix of 17 with 5 flops and 6 XOR or XNOR cells a cluster, two
       clusters each at the registers of the buffer manager and the
       sequence unit, about 2% of the logic cells; the Integration notes
       give the largest change that the clusters near each unit can take.
     - The spare check; the metal-only ECO stage of run 013 on the 1.3
       layout; Integration notes, section 13.
     - pass: runs 024 and 027, 42 clusters, 714 spares (2.27%), farthest
       register 295.8 um; run 025, the trial change on the 1.3 layout with
       0 cells changed and the frozen, equivalence, DRC, LVS and timing
       checks passing


8  Findings on the register power change (release 1.4)
=======================================================

The plan of release 1.4 gates idle register groups with the test-enabled
clock gate already in use, plans the core reset tree, takes new base layers
in the same slot, and keeps the testbench and the function. It was read once
against the requirements, the RTL, the proof scripts, the clock tree script
and the per-instance power, timing and clock reports of the release run of
release 1.3 (run 027), before any run. Its basis was found sound in four
points. Gated and ungated core registers already balance, with clock
arrivals of 1.965 to 2.173 ns against 1.995 to 2.209 ns at the slow corner.
The candidate enable paths keep at least 0.76 ns of slack against a gate
clock that arrives about 0.52 ns ahead of its registers. The core reset has
2.62 ns of recovery slack and 0.26 ns of removal slack. The goal of 33.0 mW
can be reached from the idle candidates and their share of the clock
network. The findings below were made. Results are those of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR25
     - The proofs take the clock gate as a stand-in that passes its clock,
       and their scripts cut the registers behind the gates free. Gated on
       ``read_load``, the line FIFO output register (38 a port) breaks the
       read-side proof either way. If its code leaves the load to the gate,
       it loads on every edge under the stand-in, and the check that the
       head word changes only on a load fails at depth 1. Cut free, it
       leaves that check unprovable, and with it the W1-to-W5 order that
       the stall proof assumes of the FIFO head. Gating the sequence unit's
       per-port position, page and word count does the same to the stall
       proof.
     - high
     - Every register that the stall proof or its FIFO-head assumptions
       read stays on the free clock. The set is the cone of influence of
       the proof's assertions and assumptions, taken with yosys on the
       proof's own model with its cut list applied, and the Specification,
       section 16.4, lists it with the reason. The proof scripts and cut
       lists are not changed.
     - ``make proof`` and ``make proof-bad``, unchanged, on the 1.4 RTL.
       The list of the Specification, section 16.4.
     - pass: run 029, stall_prove, stall_cover, fifo_prove and fifo_cover
       pass with the bound of 1 cycle
   * - DR26
     - A target of 7.0 mW for the clock network would need the whole leaf
       share of the gating in theory, and the other clock tree levers
       return about 0.3 mW. Larger leaves gain nothing, since 255 of the
       266 buf_2 and 86 of the 90 buf_4 core leaves already drive 8 sinks,
       the fanout limit. Of the 1,259 buf_16, 1,171 sit below gates and
       draw 0.29 mW in all. The 34 delay stages (0.48 mW) carry 1.034 ns on
       the south macro branch, which route balancing cannot give in wire
       under the clock transition limit of 0.4 ns.
     - high
     - No larger leaves and no route balancing. The clock network has no
       target of its own. Its recoverable part is derived group by group
       from the load rates (Specification, section 16.5), and the target
       stays at 33.0 mW for the whole block.
     - Sign-off power by group, with the register and clock power of each
       unit against release 1.3, in the record of the release run.
     - pass: run 031, clock network 9.02 to 7.48 mW, registers 22.45 to
       15.11 mW, total 37.83 to 28.89 mW; by unit in the record of run
       031
   * - DR27
     - The register basis of the plan counted groups that release 1.3
       already gates (line FIFO rows, 1,216 registers; header words and
       context row, 262; APB configuration, 84 at 0.002 mW) and groups
       with no shared enable. The 512 page-ownership bits (2.51 mW) are set
       and cleared one page at a time, and the read-port registers load in
       every cycle. An enable on the read-data register would hold it
       outside its valid cycles. A mutant with that enable stuck at 1 then
       changes the port only there, which the locked bench does not check,
       and the mutant bar leaves a margin of 2 mutants.
     - medium
     - The basis is rebuilt from groups that release 1.3 leaves ungated and
       that share a load condition, about 1,600 registers and 8.1 mW. The
       groups that load at line rate, about 600 registers, stay out of it.
       The page-ownership bits are gated in groups of eight pages by their
       write decode. Read-port and other output registers that load every
       cycle are not changed.
     - The Specification's list of gated groups with load rates and
       expected savings. The mutant check of the 1.4 RTL against the locked
       bench.
     - pass: Specification, sections 16.3 and 16.4 (rates of run 029);
       run 031, 28 of 30 and 20 of 20 mutants against the locked bench,
       the two survivors those of release 1.3
   * - DR28
     - Hold of the write port at the fast corner had 0.0400 ns of slack in
       release 1.3 (``store_write_data[22]`` to ``A_DIN[22]`` of bank 2,
       and 0.0401 ns on bank 3). The write register hangs on the middle
       tap (0.891 ns, slow) and the macro clock on the south macro branch
       (1.021 ns). Moving x ns of that branch from buffer stages into route
       or tap position keeps the lead at the slow corner but makes the
       macro clock about 0.34 x later at fast, because wire is 1.3 times
       and a buf_16 2.4 times faster there. One stage's worth, 0.12 ns,
       uses up the slack.
     - medium
     - The macro branches keep their delay in cells. The hold slack of the
       write port's ``A_DIN`` and ``A_ADDR`` at the fast corner is reported
       by name in the record of the release run.
     - Flow timing and sign-off hold at the fast corner on the write port,
       by name.
     - pass: run 031, worst ``A_DIN`` 0.0687 ns (bank 2, half 1,
       ``A_DIN[2]``), worst ``A_ADDR`` 0.1102 ns (bank 1, half 0,
       ``A_ADDR[4]``), against 0.0400 ns on ``A_DIN[22]`` in release 1.3
       (``make write-port-hold`` on the sign-off parasitics)
   * - DR29
     - Found by the cycle model after the plan (run 028), on the cut rule
       of release 1.3 that release 1.4 keeps. With maximum frames on both
       ports and port B 5 to 50 line cycles behind port A, or 13 to 43
       ahead, the trigger wants both chains cut within a few cycles. The
       spacing holds the second cut, its entry's next frame is in flight
       when the spacing runs out, and the chain is cut only after that
       frame ends. The model gives 98% of line rate with the testbench's
       host and descriptors of up to 165 pages. One-frame sequences of
       minimum frames can hold a wanted cut for as long as they arrive,
       without loss of line rate.
     - medium
     - None in release 1.4, which changes no function. The Specification,
       section 5.4, and the Interface, sections 3.5 and 3.7, give the
       model's figures. A fix changes when cuts start and needs a bench
       case at those phases, which the locked testbench does not have.
     - Cycle model, ``make line-rate`` with ``--lag`` over 0 to 540 line
       cycles (run 028).
     - open in release 1.4: 98% to 100% in the model; the bench's cases
       give 100% (run 023, and the release run of 1.4). Fixed by the cut rule
       of release 1.5 (section 9)

9  Findings on the cut rule change (release 1.5)
=================================================

The plan of release 1.5 fixes DR29 in the sequence unit's cut start, as a
metal-only change of the release 1.4 layout. It was read once against the
requirements, the Specification (sections 3, 5.4, 11.1, 11.6 and 13), the
sequence unit's RTL, the locked testbench, the proof scripts and the
records of runs 017, 018, 028 and 032, before any run. Its basis was found
sound in five points. The line FIFO count of 12 holds while a cut cannot
hold a header and one descriptor runs at a time. The end word waits about
17 line cycles against the bound of 32. A frame rolled back while a cut is
wanted is checked again by the entry condition at the start. About 25 spare
flip-flops, 30 XOR or XNOR cells and 20 two-input gates lie near the
sequence unit. Power has about 4 mW of room. The findings below were made,
the last one after the plan. Results are those of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Test or run
     - Result
   * - DR30
     - Port B 5 line cycles behind port A, maximum frames. Cut 1 (port A's
       chain) starts at a+4, and its acceptance loads the guard of 4
       cycles, so nothing starts before a+13. Port B's chain is a
       candidate at about a+9, port A's header is open from a+10 to a+15
       and port B's from a+16 to its lookup at about a+21. The second chain
       cannot be cut before its next frame is in flight even with no
       spacing, and at equal phases both headers are open from a+10 to
       a+16. Run 028 stepped the phase by 5, so lags 1 to 4 were never run.
     - high
     - The spacing, the open-header condition, the guard after an accepted
       segment and a frame end that cuts its own chain are named as what
       may give way. The cycle model shows the second cut's start cycle at
       every phase from 0 to 540 in steps of one, at both sampling phases
       of the pointers, before any RTL.
     - ``make line-rate`` at step 1 with the new rule and with the rule of
       release 1.4; the directed cut-pair case at the low end and at equal
       phases.
     - pass: the open-header condition, the held-end-word condition and the
       spacing gave way, the guard after an accepted segment went from 4
       to 2 cycles, and at close frame ends a frame end no longer cuts its
       own chain (Specification, section 5.4). 100% and at most 66 pages
       at every lag and both phases (run 035); the cut-pair case at 37
       offsets, 0 and 1 to 5 included (run 036)
   * - DR31
     - A bound on a wanted cut's wait "in every pattern" fires in the
       locked header-stall trials, which stall the host with final
       descriptors queued: ``desc_start`` needs no request pending, the
       host sender takes at most two, and final descriptors go first, so a
       wanted cut waits about a frame time there.
     - medium
     - The bound is counted over the cycles in which only frames hold the
       cut (no descriptor pending, under way or refused), with a separate
       bound on the final descriptors that may go ahead of a waiting cut.
       Both are RTL assertions, checked in every bench run.
     - The assertions in every locked bench run and in the new cases; the
       starvation case with one-frame minimum sequences.
     - pass: 48 cycles and one final descriptor (Specification, section
       5.4); quiet in the 12 locked runs and both new cases on the RTL of
       release 1.5, and seen to fire with the bounds set to 0 (run 036)
   * - DR32
     - A spare ``dfrbpq_1`` has its clock tied low, its reset tied inactive
       and no scan input. Clocking it needs a leaf that already drives 8
       sinks or a new leaf fed by a trunk net off Metal4 and Metal5, its
       reset must join a kept reset tree leaf, and it would sit outside the
       scan chains. The mapping scripts of release 1.2 stop on a register
       the layout lacks, and were removed from the flow after release 1.2.
     - high
     - The rule keeps its state in registers that the layout of release
       1.4 has and changes only their next-state logic. The mapping scripts
       come back from the commit of release 1.2. A rule that needs new
       state goes in as an all-layer ECO, with its registers scanned,
       clocked and reset like the others.
     - The ECO's equivalence and RTL checks; the scan shift through every
       chain of the ECO netlist.
     - pass: the rule's three new state bits (``cut_turn``, ``end_held``,
       ``end_guard``) take the flops of ``cut_spacing[2]``,
       ``header_open`` and ``cut_spacing[1:0]`` (Specification, section
       17.2), and no flop is added. The spares cannot hold the logic (run
       038), so it is an all-layer ECO; its equivalence and RTL checks pass
       and the scan shift runs through every chain of its netlist (run 039)
   * - DR33
     - The locked bench already has the twelve runs that the sign-off
       command allows, dispatched by the locked top, so the new cases can
       only be an extra bench, which counts for coverage and mutants but
       not at a release, and a goal on their figure would be missing there.
     - medium
     - The new cases run as a check of the project's own in ``make
       signoff``, failing below 100% or above the stated bounds, and also as
       an extra bench for coverage and mutants.
     - The own check seen to fail on the RTL of release 1.4; the release
       run.
     - pass on the RTL: both cases fail on release 1.4 and pass on 1.5 (run
       036)
   * - DR34
     - The frozen start and the mask comparison use a rebuild of release
       1.4, which repeats the release layout only at its pinned thread
       counts. A different rebuild passes the frozen check against itself
       while the edit lands on base layers that differ from the masks. The
       plan also moved ``rtl/`` to release 1.5, where the requirements keep
       an ECO's frozen RTL and scripts as they are.
     - high
     - ``rtl/``, ``tb/`` and the flow stay at release 1.4, the change is a
       patch in ``eco/`` applied to a copy, and the ECO stage stops unless
       the rebuilt final DEF is the file of release 1.4 (sha256
       05a107ab...) at the pinned thread count.
     - The hash check in the ECO stage, seen to stop on a changed start;
       the frozen check of the release run.
     - pass: ``rtl/``, ``tb/`` and the flow are those of release 1.4; the
       hash check passes on the release DEF and stops on a copy with one
       component moved (run 037); the frozen check of the all-layer ECO
       passes on placement, clock tree, ports, pins, pin order and outline
       (run 039)
   * - DR35
     - Found after the plan, in the budget of the Specification, section
       11.1, taken over three frames. Release 1.5 has no spacing, and its
       end guard keeps row writes only off the end words of two frames in
       a row of one port. Row writes on the end words of frames k and k+2
       of port A, all three frames of two payload words and port B winning
       every meeting in all three, leave the W5 of frame k+3 4.65 core
       cycles in the FIFO, and a long frame k+3 commits at a count of 13,
       against 12 with the spacing of release 1.4.
     - medium
     - None yet. A count of 13 still meets the RTL assertion (below 14) and
       ``DATA_LEVEL_LIMIT``, with no word to spare. An end guard over two
       frames gave 10 failing runs (line rate or descriptor length) in a
       sweep of the cycle model outside the project.
     - Section 11.1; the level probes of the bench.
     - open: the bench measures at most 10 (runs 023 and 036)


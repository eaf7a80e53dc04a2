.. ----------------------------------------------------------------------------
..  specification.rst : FCRX design, floorplan and clocking
.. ----------------------------------------------------------------------------

==================
FCRX specification
==================

1  Design
=========

FCRX is the receive block of the aircraft network interface controller. It
takes 4GFC words from the A and B PCS neighbours on the west, reassembles
Class 3 frames into sequences in a 16 KB paged store while the frames are
still arriving, and hands completed sequences to the host DMA engine on the
east. It is one flat level, named ``fcrx``, on IHP SG13G2 at the long-life
grade. There are no hardened partitions.

Both ports run at the full 4GFC word rate (106.25 MHz, 32 bits) with
back-to-back minimum frames. The core clock is 119.5 MHz, just under 9/8 of
the word rate, so the core drains both line FIFOs. The store takes one
64-bit write per core cycle. What is seen at the ports and registers is
given in the Interface. This document gives the structure behind it, the
rules it keeps, and the derivation of its main sizes.

The sizing parameter is ``EXCHANGES``, the number of exchange-match entries.
It may lie between 24 and 48. It was set once, after the first synthesis, to
bring the logic cell count nearest 31,000, and is not changed by the
testbench. At 32 entries the netlist held 27,432 logic cells, at 40 it held
30,497 and at 42 it held 31,254 (buffers and ties aside), so this build has
42 entries.


2  Units and data flow
======================

Each frame passes through the units below in this order. One module is one
file, and every SRAM, clock gate, synchronizer and reset synchronizer sits
behind its own wrapper module. The cell counts are the first estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 10 56 12

   * - Unit (instance)
     - Clock
     - Function
     - Cells
   * - Port front end (``u_port_a``, ``u_port_b``)
     - line_clk
     - Input register, SOF and EOF decode, CRC-32 check, header tagging,
       R_RDY count, line FIFO write side
     - 2 x 3,400
   * - Line FIFO read side (in the port unit)
     - core_clk
     - Gray pointer synchronizer, read multiplexer, output register
     - in above
   * - Exchange match (``u_xchg``)
     - core_clk
     - ``EXCHANGES`` keys of port, S_ID, OX_ID and SEQ_ID, hit and miss,
       allocate, close, free, idle timeout
     - 5,600
   * - Sequence context (``u_seq``)
     - core_clk
     - Header pipeline, per-port working copy of the context row, sequence
       checks, commit and rollback
     - 3,400
   * - Buffer manager (``u_bufmgr``)
     - core_clk
     - Page link table, fill counter and free list, page reserve, credit
       release, segment trigger
     - 2,200
   * - Store path (``u_store``)
     - core_clk
     - Two 32-to-64-bit packers, write arbiter, write register, write
       crossbar into 4 banks
     - 2,600
   * - Data store (``u_dstore``)
     - core_clk
     - 4 banks of 2 x RM_IHPSG13_2P_512x32, read capture flops, bank
       multiplexer
     - 1,800
   * - Host interface (``u_host``)
     - core_clk
     - Descriptor queue, chain walk and stream, page ownership, read port,
       page return, interrupt
     - 3,600
   * - APB registers (``u_apb``)
     - apb_clk
     - APB3 slave, configuration, status and counter reads through a
       crossing to the core
     - 4,200
   * - Clocking and reset
     - all
     - Clock gates, reset synchronizers, scan multiplexers
     - 800

A front end registers each word at the west edge, decodes it, and holds one
data word back so that the word before the EOF is taken as the CRC. It
writes header words, payload words and one end word per frame into its line
FIFO. The end word carries the outcome (good EOFn, good EOFt, EOFa, EOFni,
CRC bad, runt, cut-off, too long or sync loss), so the core sees an end for
every frame whose header it saw.

In the core, the last header word starts the header pipeline (section 3).
The pipeline matches the key, reads the entry's context row, checks the
sequence and picks the page. Payload words then go through the port's
packer and the write arbiter into the store. At the end word the frame
commits or rolls back, the credit is released when the backing allows it
(section 5.2), and a final descriptor is queued if the sequence ended. The
host interface walks each queued chain through the page link table, sends
the descriptor, and marks its pages host-owned when the last word is taken.


3  Header pipeline
==================

The header pipeline is shared by both ports. It takes at most 7 core cycles
from the last header word leaving the line FIFO to the first payload word
written to the store, without contention. The cycles are given below. An RTL
assertion checks the bound.

=====  ==========================================================================
Cycle  Action
=====  ==========================================================================
0      The last header word (W5) leaves the FIFO. The key, complete since W4, is
       matched against every entry in one cycle (hit index, or a free entry).
1      The context SRAM reads the entry's row (no read on a miss).
2      The row is registered from the SRAM output.
3      SEQ_CNT and offset are checked, the position in the tail page is computed
       from the offset, and the page is picked (the tail page, or a new one).
4      The first payload word leaves the FIFO and is packed.
5      The packed word wins the store write port and loads the write register.
6      The write register writes the SRAM.
=====  ==========================================================================

The context SRAM is single-port. It serves the header reads, the commit
writes of frame ends, and the descriptor reads (the read of every final
descriptor and the read and write of a segment cut). The access of a cycle is
chosen in that cycle and made in the next, in this order:

1. the row write of a segment cut,
2. the frame ends, the two ports in turn,
3. the header reads, the two ports in turn,
4. the start of a descriptor, the read of a final descriptor or of a cut.

A descriptor starts only in a cycle in which no header waits, no frame end is
granted and no other descriptor is under way. A cut holds off header reads
from its row read to its row write, so no frame can start on a chain while it
is cut. An idle timeout makes no access of its own. It closes the entry,
whose final descriptor then reads the row like any other.

A cut also starts only while no header is open on either port and neither
port holds its end word. A header is open from the cycle after its first
word (W0) leaves the FIFO until its row read is granted (``header_open``). A
port holds its end word while the word is at the head of its FIFO in the
body of the frame, or while the port waits in its end state (``ending``).
Section 5.4 gives the whole cut rule. The cycles of a cut are given below,
from the cycle ``c`` in which it starts. In the three cycles in which
``segment_busy`` is high no header read is given the slot, and in the last
of them no frame end either.

=====  ===============================================  ====================
Cycle  Cut                                              Slot
=====  ===============================================  ====================
c      Start (``desc_start``), with no header open or   row read of the cut
       waiting and no end word held
c+1    Row read in the SRAM                             no header read
c+2    Row out of the SRAM                              no header read
c+3    Row registered with the new head page            row write of the cut
=====  ===============================================  ====================

A header waits at most 1 core cycle for its row read. Let W5 of port A reach
the head of its FIFO in cycle ``r``. The header words leave the FIFO one a
cycle, so W0 left it in cycle ``r - 5`` at the latest, and the header is
open from ``r - 4``. The next table gives the longest wait, and the reasons
follow it.

==========  ================================================================
Cycle       Slot
==========  ================================================================
r-5         Last cycle in which a cut can start, as W0 leaves the FIFO
r-4, r-3    No header read (``segment_busy``), no header waits yet
r-2         Row write of the cut, no header waits yet
r           Frame end of port B, or the header read of port B in its turn
r+1         Header read of port A (cycle 0 of the pipeline)
==========  ================================================================

* A cut cannot hold the header. It starts in ``r - 5`` at the latest, so its
  row write falls in ``r - 2`` at the latest.
* A descriptor read never adds to the wait. None can start while the header
  waits, and a final descriptor that started earlier takes the SRAM in the
  cycle after its start and holds off nothing.
* Port A's own frame end cannot be pending, because the port is in its
  header.
* Port B can take only one slot. After its frame end it needs six header
  words, one a cycle, before its header read, and after its header read its
  frame end comes 5 cycles later at the earliest.

An RTL assertion checks the bound of 1 cycle, and ``make proof`` proves it
by k-induction (run 022). In release 1.2 a descriptor start outranked the
header reads, and a header could wait 7 cycles by analysis (6 measured).
The header-stall fix alone, with descriptor starts placed behind the header
reads, still let a cut that started just before W5 arrived hold the header
for its 3 busy cycles, a wait of 4 cycles. That bound left the line FIFO no
word of margin (section 11.1), which is why a cut now waits for open
headers and held end words.

The pipeline reads the protocol state in cycles 0 to 3 and writes it later,
so it keeps these rules.

* An entry is in flight from the cycle in which a header matches it. A
  segment cut or an idle timeout never picks an entry that is in flight.
* A cut that has read a row before a header of the same entry matched it
  completes its write first, and the header then reads the shortened chain.
* A header match in the same cycle as a timeout of that entry cancels the
  timeout.
* Frames of one port are processed in order, and two ports never share an
  entry, so a commit write is never overtaken by a read of the same row.
* A cut whose entry comes in flight before the cut's row read is dropped and
  selected again later. A cut that has read its row completes its write
  before any other access of the same entry. Both rules follow from the
  protocol models (section 12.2). The RTL keeps them by holding off header
  reads during a cut, checking at the cut's start that its entry is not in
  flight, and serving one descriptor at a time.


4  Memories
===========

4.1  Macros
-----------

The memories are fixed by the requirements and are listed below. The
clock-to-output times are from the kit's SRAM Liberty views with the late
aging derate applied. The SRAM views are compiler models, not silicon
characterisation, so every SRAM figure in this document is an estimate.

=================  ====================================  =====  ========================================  ======================
Memory             Macro                                 Count  Use                                       Clock to Q, slow, aged
=================  ====================================  =====  ========================================  ======================
Data store         ``RM_IHPSG13_2P_512x32_c2_bm_bist``   8      Payload, port A writes and port B reads   6.56 x 1.113 = 7.30 ns
Exchange context   ``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      One row per exchange entry                5.15 x 1.113 = 5.73 ns
Page links         ``RM_IHPSG13_1P_256x16_c2_bm_bist``   1      Next page of each page, free list         5.00 x 1.113 = 5.56 ns
=================  ====================================  =====  ========================================  ======================

The BIST pins are tied inactive, the bit masks are tied high and A_DLY and
B_DLY are tied to 1, as the macro datasheet asks.

4.2  Data store mapping
-----------------------

The store holds payload only, in 256 pages of 64 bytes (8 words of 64 bits).
Bank ``b`` is macro ``2b`` (bits 31:0) and macro ``2b + 1`` (bits 63:32). A
page lives in one bank. The mapping is given below.

=================  ====================================
Item               Mapping
=================  ====================================
Bank               ``page[1:0]``
Row in the bank    ``{page[7:2], word[2:0]}``, 0 to 511
Macro ``2b``       line word ``j`` with ``j`` even
Macro ``2b + 1``   line word ``j`` with ``j`` odd
=================  ====================================

Consecutive pages of a chain usually fall in different banks, which spreads
the writes. A frame whose payload is not a multiple of 8 bytes leaves a
half-word, and the next frame of the same sequence continues in the other
macro of the bank. Each macro has its own 32-bit write enable for this.

4.3  Context row
----------------

One 64-bit row of the context SRAM holds the part of an entry's state that
the header pipeline needs in cycle 3, so that one row read serves a header.
The row is given below.

===========  ==================================================================
Bits         Field
===========  ==================================================================
``[63:48]``  SEQ_CNT of the last committed frame
``[47:16]``  Expected relative offset, the last committed offset plus its bytes
``[15:8]``   Head page of the chain
``[7:0]``    Tail page of the chain
===========  ==================================================================

The position in the tail page is not stored. It is the expected offset less
the start offset, modulo 64. The remaining state of an entry is kept in
flops: the key (49 bits), the state (free, open or closed), the in-flight
flag, the error flag, the chain page count (9 bits), the part-filled tail
flag, the start offset (32 bits) and the idle count (2 bits). The part-filled
tail flag keeps a chain of one part-filled page from being cut. The
testbench checks the row packing with SEQ_CNT through 0xFFFF and relative
offsets up to 0xFFFF_FCA8.

4.4  Page link table
--------------------

The page link table holds, for each page, the next page of its chain or of
the free list in bits 7:0. Bits 15:8 are written as 0 and not used. The
table is single-port and serves the chain link writes, the rollback splices,
the pops of the free list, the page returns and the descriptor chain walks,
in that order of priority. Each link that a chain walk reads is the address
of its next read, and that read is requested in the cycle the link arrives,
so a walk reads one page every 3 core cycles while no other access waits.

The ports take their pages from a ready queue of four pages, one page a
cycle between them. The fill counter adds a page to the queue every cycle.
A pop of the free list adds its head page at once, but the next head is the
link of that page, read in the following 3 cycles, so the free list adds at
most one page every 4 cycles. The queue is deep enough that a port never
has to wait for the free list (section 11.1).


5  Protocol rules
=================

These rules are architectural. The Interface gives every outcome at the
ports. The credit, page, segment and rollback rules are model-checked
(section 12).

5.1  Credits
------------

Each port's sender holds 3 credits after a line reset. The line domain owns
the count of R_RDYs owed per port (SOFs received less R_RDYs sent, 0 to 3).
The core releases credits as a cumulative 4-bit count per port, which
crosses to ``line_clk`` in Gray code. The line side sends one
``pcs_x_r_rdy`` pulse per line cycle while the released count it has seen is
ahead of the count it has sent, so no two releases can merge. A frame that
the front end drops (sender overrun excepted) is owed an R_RDY that the
front end sends itself, kept in a separate count so that it is never lost
when the link opens.

5.2  Backing
------------

Every credit that a sender holds is backed by 33 free pages, one maximum
frame (section 11.3). The core keeps the reserve

``R = 33 x H + sum over frames in flight of (33 - pages taken by the frame)``

where ``H`` is the number of credits held by the senders as the core counts
them (3 per port less the frames of that port that the core has seen and not
yet released). A frame is in flight from the cycle its first word leaves
the line FIFO until its end word is processed. With ``W`` credits withheld,
``H`` plus the frames in flight is ``6 - W``, which is how the buffer manager
counts it. The credit of an ended frame is released when ``F - R >= 33``,
``F`` being the free pages, and, while a final descriptor waits for the host,
when also ``E >= 7 - W``, ``E`` being the free entries. When both ports wait and only one release is possible,
the ports are served in turn.

Backing may run short after a line reset, because the senders hold 3
credits each whatever the store holds. The core then still never hands out
a page that it does not have. A frame that needs a page when none is free is
cut off and rolled back.

Entries back credits only while a final descriptor waits. While none waits,
credits are released without regard to entries, and a first frame that
finds the table full is discarded and counted. Open sequences can then never
hold back the credits that their own later frames need.

5.3  Frame end, commit and rollback
-----------------------------------

A good end (EOFn or EOFt, CRC good, 6 header words) commits the working
context. The port's working copy of the row is written to the context SRAM,
and the entry's flops take the new page count. Every other end rolls back.
The row is not written, so the committed tail is kept, and the frame's new
pages, already linked to each other as they were taken, are spliced onto the
tail of the free list in one link write. Either way exactly one R_RDY is
owed for the SOF. A rolled-back first frame leaves its entry without a
committed frame, and the entry is freed.

5.4  Sequence delivery and segments
-----------------------------------

A sequence is delivered when a frame with End_Sequence commits. Its entry is
closed and a final descriptor is queued. A segment is wanted while

``F + D < 231 - P``

where ``F`` is the free pages, ``D`` the pages in queued or host-owned
descriptors not yet returned, and ``P`` the pages that the frames in flight
hold. The threshold of 231 = 7 x 33 pages is the backing of all six credits
and one more, withheld credits included. This trigger came with release 1.2
as an ECO of the layout of release 1.1 (section 14), and from release 1.3 it
is part of the RTL. Release 1.1 wanted a segment while

``(F - R) + D < 33``

A segment is cut only while the trigger wants one, and only from an open
entry with no frame in flight and at least one full page. Of those entries,
the one with the longest committed chain is cut at its last full page. The
choice is made from the state two cycles after the last frame end, so that
two ports ending their frames together are both weighed. Because every chain
is placed from byte 0 of its first page, only the tail page can be part
filled. The cut therefore takes every page but a part filled tail, the new
head is the old tail (or the chain is empty), and the start offset moves on
by 64 bytes per page cut. The cut is one row read and one row write.

Counting ``D`` as well as the free pages stops repeated cuts while returned
pages are on their way. Neither trigger counts the backing of held credits
as room, so a segment is wanted when the free pages all back held credits,
as they do when one port is idle and the other sends a long sequence.

With ``W`` credits withheld, ``R = 33 x (6 - W) - P`` (section 5.2), so the
rule of release 1.1 is ``F + D < 231 - 33 x W - P``. The two rules are equal
while no credit is withheld, and with each withheld credit the rule of
release 1.1 waits for 33 pages more. With the rule of release 1.1 the
line-rate cycle model gives 92% of line rate for six-frame sequences and 89%
for eight- and sixteen-frame sequences of maximum frames on both ports, and
100% with the rule of release 1.2 (runs 009 and 015). The later cuts of the
old rule leave longer chains, so the host reads and returns their pages
later, and the releases fall behind (section 11.6).

Only the trigger changed in release 1.2. The entry condition and the backing
of a credit release (section 5.2, ``release_need`` and ``page_ok`` in the
RTL) stay as they were, and the trigger has its own threshold. A cut only
moves pages from an open chain to ``D`` and changes neither ``F`` nor ``R``,
so the added cuts can only bring credit releases sooner. Writing the new
trigger as the old one with all seven credits counted (``held_after`` fixed
at 7) would also move the backing of a release, and in the
interleaved-sequence case of the segment run it would stop port B within
three frames (Design review, finding DR15).

A cut starts in a cycle in which the trigger wants one, the chosen chain is
still eligible, the descriptor path is idle (no descriptor in its three row
stages and none waiting for the host queue), the guard has run out, and no
frame end is granted and no header waits for its lookup. This is the rule
of release 1.5. The cut then holds the context SRAM from its row read to
its row write, and three rules keep it off the line FIFO's read side:

* A header's lookup request cancels a cut in any of its three row stages.
  The cut writes nothing and makes no descriptor, the lookup goes ahead,
  and the cut is tried again once the conditions hold. No frame can
  therefore start on a chain that is being cut, and no header waits for a
  cut.
* The row write of a cut goes ahead of a frame end in its cycle, which then
  waits 1 cycle, as in every release. No end word waits for more than one
  row write, since the next cut starts 7 cycles later at the earliest.
* When a row write has held a port's end word, no cut starts while that
  port carries its next frame, from the frame's first payload cycle to its
  frame end (``end_held`` and ``end_guard`` in the RTL). No row write then
  falls on the end words of two frames in a row of one port.

The guard (``segment_guard``) is loaded with 2 at every frame end and at
every segment descriptor that the host queue accepts, and counts down to 0.
After a frame end the longest-chain choice needs two cycles to weigh the
chain that ended, and ``host_pages`` counts an accepted segment one cycle
after its acceptance, so ``segment_needed`` is up to date two cycles after
it.

Final descriptors go first, but once a final descriptor has started while
a cut is wanted, the cut goes before any further final until it writes its
row or is no longer wanted (``cut_turn``). Two bounds follow, and RTL
assertions check both in every simulation:

* A wanted cut writes its row within 48 core cycles, counted over the cycles
  in which only frames hold it: no descriptor pending, under way or refused
  by the host, no final allowed to go first, and no end guard running.
* At most one final descriptor goes ahead of a waiting cut.

The first bound is an estimate, not a proof. Only a frame end (the cycle of
its grant and the 2 guard cycles after it) and a header's lookup request
(the cycle of the request, and any cut started in the 3 cycles before it)
hold a cut in those cycles. Each frame of a port has one of each, at least
4 cycles apart, and at line rate a port's frames follow at least 16.9 core
cycles apart, so each port leaves free cycles in every frame period that the
other port's runs cannot all cover. Where the line FIFO holds a backlog,
frames are read faster, but a backlog of at most 12 words holds less than
two minimum frames. The bound of 48 cycles takes two periods of backlog and
one at line rate. The cycle model gives at most 4 cycles and the directed
cases at most 2 (runs 035 and 036).

With maximum frames on both ports the trigger wants the chains of both
ports cut at every pair of frame ends. Where the two frame ends fall more
than a few cycles apart both are cut, one after the other. Where they fall
closer, only one fits before the next lookups, the longest-chain choice
then cuts the other chain at the next pair, and no descriptor grows past
two frames of one port (66 pages). The cycle model gives 100% of line rate
and descriptors of at most 66 pages at every phase of the two ports from 0
to 542 line cycles and at both sampling phases of the FIFO pointers, where
the rule of releases 1.3 and 1.4 gives 98% and up to 165 pages (run 035).
The directed cases give 100% and 66 pages on the RTL of release 1.5, and
97% and 165 pages on that of release 1.4 (run 036). The change and its
reasons are given in section 17.

Releases 1.3 and 1.4, whose RTL ``rtl/`` holds, start a cut only when three
more conditions hold: no header is open on either port (``header_open``), no
port holds its end word (``ending``), and at least 64 core cycles have
passed since the previous cut started (``cut_spacing``). Their guard after
an accepted segment is 4 cycles, final descriptors always go first, and
lookups wait for a cut from its row read to its row write. Those conditions
gave the margin of section 11.1 with the header waiting at most 1 cycle.
With maximum frames and the ports' frame ends 5 to 50 line cycles apart,
they hold the second cut until its chain's next frame is in flight, and
one-frame sequences of minimum frames can hold a wanted cut for as long as
they arrive (Design review, DR29).

5.5  Exchange table
-------------------

The key is ``{port, S_ID, OX_ID, SEQ_ID}``, so each port matches only its
own entries. The same sequence on both redundant networks is assembled in
two entries and delivered twice, and the host drops one copy by the port
field. A miss allocates a free entry, owned by the arrival port. An entry is
closed when its sequence ends (End_Sequence commit, a discarded good
End_Sequence frame, or the idle timeout), and freed when the host accepts
the last word of its final descriptor, never while a frame is in flight.

The idle timeout counts ticks of ``TIMEOUT`` core cycles. Each open entry
has a 2-bit idle count that is cleared by frame activity and advanced at
each tick, and the entry times out at the first tick after the count has
reached 3, with no frame in flight. The first tick comes at most one period
after the activity, so the timeout falls between 3 and 4 periods.

5.6  Context row packing
------------------------

The row of section 4.3 holds 64 bits. The chain length, the error flag and
the start offset would need 14 more bits, and a second row read would move
the first store write to cycle 8. They are therefore kept in flops per
entry. Payload is placed at its relative offset less the entry's start
offset, so every chain starts at byte 0 of its first page and the tail
position follows from the expected offset.

5.7  Free pages
---------------

After a core reset, pages are taken from a fill counter (0 to 255) before
the linked free list, so no sweep of the link table is needed. Returned and
rolled-back pages go onto the free list tail. Up to four free pages wait in
the ready queue of section 4.4, and the ports take them in order. ``F`` is
the fill counter's remaining pages plus the pages in the free list and in
the ready queue.

A port that asks for a page in the same cycle as the other port waits one
cycle, and is cut off in the next cycle if the other port took the last
ready page. A port that finds the ready queue empty is cut off and rolled back at
once, even if the free list still holds pages, because a wait for the free
list does not fit the line FIFO budget (section 11.1). While the backing of
section 5.2 holds, the queue has a page whenever a port asks, because the
pages that back a request are free well before it, each port asks at most
once in 10 core cycles, and the free list refills the queue at one page
every 4 cycles. An empty queue is therefore met only when backing runs short
after a line reset.

5.8  Host rules
---------------

The host reads only pages of delivered descriptors and returns each page
once. Page ownership is held in two bitmaps of 256 bits in the host
interface. Pages of the descriptor being sent are marked pending as the
chain walk reaches them, and the pending set becomes host-owned when the
last word is taken. A read of a page that is not host-owned returns
undefined data and sets ``STATUS.READ_ERR``. A return of such a page is
ignored and sets ``STATUS.RETURN_ERR``. A read and a write never meet on
one address in correct use, because the core never writes a host-owned
page.

5.9  Sequence errors
--------------------

On its own port, a frame whose SEQ_CNT is not the last plus one, whose
offset is not the expected offset, or whose offset less the start offset is
not a multiple of 4, is discarded at its header and, if its end is good,
marks the entry in error. A discarded frame with End_Sequence that has a
good end closes the sequence, and the final descriptor carries the error
flag and the committed pages. A timed-out entry gets a final descriptor with
the timeout flag.

5.10  Resets of each domain alone
---------------------------------

Each domain has its own reset, asserted asynchronously and released through
``fcrx_reset_sync``. The handshake between the line and core domains uses
three signals.

* ``line_ready`` is a line flop, 0 in line reset and 1 after.
* ``core_ready`` is a core flop, 0 in core reset and while the synchronized
  ``line_ready`` is 0.
* ``link_open`` is the line side's ``line_ready`` and synchronized
  ``core_ready``.

While ``link_open`` is low, each front end drops whole frames, sends the
R_RDYs for every owed credit itself, holds its FIFO write pointer at 0 and
holds its view of the released count at 0. While ``core_ready`` is low, the
core holds the FIFO read pointers at 0 and its released counts at 0, rolls
back any frame in flight with a proper splice, and clears its withheld
counts.

A line reset therefore rolls back the frames in flight on both ports,
empties both FIFOs from both sides, and leaves each sender with 3 credits,
while committed data, descriptors and the host side go on. A core reset
empties the store and the exchange table, sets the fill counter to 0 and
puts the core in HOLD. Because the line domain owns the owed count, the
senders get their credits back during the core reset and the first frame
after it is taken whole. In HOLD no descriptor is sent and page returns are
ignored, so a page that the host held from before the reset can never be
linked into the new free list. Software ends HOLD with ``CTRL.RESUME`` once
the host has dropped its old descriptors. An APB reset returns the
registers to their defaults and sends the defaults to the core. Traffic
goes on and the core's counters are kept.

Each reset must be held for at least 8 cycles of the slowest clock
(160 ns), so that the synchronizers of the other domains see it.


6  Clocking
===========

6.1  Clocks
-----------

The three clocks are asynchronous to each other. Their figures are given
below. Setup uncertainty is 3% of the period in the functional mode.

============  ===========  ============  =================  ================  =================
Clock         Frequency    func period   Setup uncertainty  Hold uncertainty  Source
============  ===========  ============  =================  ================  =================
``core_clk``  119.5 MHz    8.368 ns      0.252 ns           0.050 ns          Clock generator at the NE corner
``line_clk``  106.25 MHz   9.411 ns      0.283 ns           0.050 ns          PCS word clock, west
``apb_clk``   50 MHz       20.000 ns     0.600 ns           0.050 ns          Chip APB clock, south
============  ===========  ============  =================  ================  =================

In the shift mode every clock is 25 MHz (40 ns) with 1.2 ns of setup
uncertainty.

6.2  Crossings
--------------

Every signal that crosses between domains is listed below. Each
synchronizer is the ``fcrx_sync`` wrapper of two flops. The data of a Gray
count or of a toggle-qualified word is limited by the constraints to one
core period of datapath delay, so that it is never seen half changed.

===========================  ============  ==================================================
Signal                       Direction     Method
===========================  ============  ==================================================
Line FIFO write pointer      line to core  Gray code, 5 bits per port, two flops
Line FIFO read pointer       core to line  Gray code, 5 bits per port, two flops
Line FIFO rows               line to core  Read only where the synchronized pointers allow
Released credit count        core to line  Gray code, 4 bits per port, two flops
``line_ready``               line to core  Two flops
``core_ready``               core to line  Two flops
Configuration                APB to core   ``TIMEOUT`` and ``IRQ_ENABLE`` held, toggle synchronized
``CTRL`` commands            APB to core   Command bits held, toggle synchronized
Core register read           APB to core   Request toggle, two flops
Core register value          core to APB   Value held, acknowledge toggle, two flops
Core reset state             core to APB   Two flops, for the error answer during core reset
===========================  ============  ==================================================

6.3  Grade and clock tree
-------------------------

The grade file sets, on every cell including the SRAMs, a late cell derate
of 1.05 x 1.06 = 1.113 and an early cell derate of 0.95 - 0.03 = 0.920 (each
taken on the pessimistic side), net derates of 1.05 and 0.95, a maximum
transition of 0.8 ns on data nets and 0.4 ns on clock nets. Corners are the
kit's slow_1p08V_125C (setup and hold), typ_1p20V_25C and fast_1p32V_m40C
(hold).

The sign-off check holds clock pins to 150 ps of slew at the typical corner,
besides the grade's 0.4 ns at the slow corner. A gate or buffer that drives
8 flops gives about 165 ps, and no X1 buffer is used in a clock tree. The
clock gate is an X1 cell, so from release 1.4 every gate drives one buffer
that roots its gated tree. Driving three flops spread over the sequence
unit, a gate gave 150.14 ps (run 031).

The core clock has a designed trunk: a root buffer at the NE pin, a buffered
trunk on Metal4 (vertical, in the east channel and between regions) and
Metal5 (horizontal, allowed over the SRAMs) to the load centroid, then an
H-tree to the two strip channels, the middle band and the core logic, and
leaf clusters of at most 8 sinks. Every clock net above the leaf buffers, on
all three clocks, is on Metal4 or Metal5 at double width and double spacing.
Core clock insertion delay is at most 3.0 ns and skew at most 0.6 ns at the
slow aged corner. Clock gates with test enable (``sg13g2_slgcp_1``, test
enable on ``scan_en``) gate the exchange entries, FIFO rows, header and
context registers and APB registers, and from release 1.4 the idle register
groups of section 16.3.

Each data store macro's clock hangs on the branch of its channel's capture
flops and arrives 0.2 to 0.3 ns before theirs, with skew and derate between
them of at most 0.35 ns (section 8).


7  Modes and scan
=================

The block has two timing modes, each with its own SDC, sharing one grade
file.

==========  ===========  =============  ==========================================
Mode        ``scan_en``  ``scan_mode``  Use
==========  ===========  =============  ==========================================
``func``    0            0              Functional operation at the clocks above
``shift``   1            1              Scan shift at 25 MHz on every clock
==========  ===========  =============  ==========================================

Scan replaces every flop by its scan twin and stitches 8 chains by location.
Each chain lies within one clock domain, so no lockup latch is needed. The
chains are planned as 5 on ``core_clk``, 2 on ``line_clk`` and 1 on
``apb_clk``, balanced in length within each domain. No chain ends on a
synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers
and holds every internal reset inactive during shift. The clock gates take
``scan_en`` as their test enable.


7.1  Scan shift and unknown checks
----------------------------------

The scan shift check simulates the stitched netlist of the latest layout
stage with the kit's cell and SRAM models, in four states from an unknown
start. With ``scan_en`` and ``scan_mode`` at 1 and the resets inactive, it
shifts the chains of each clock domain on that clock alone, with a flush of
zeros, a single one, ``0101``, ``0011`` and ones around a single zero, each
segment at least as long as the chain. Each chain's clock and length are read
from the stitching report, and the check fails on any wrong or unknown bit at
``scan_out`` and on a chain whose measured length differs from the report.
The four-state check runs the RTL from an unknown start, asserts the three
resets together and releases them in turn, then runs 300 idle ``apb_clk``
cycles, a ``CTRL.RESUME`` write and three single-frame sequences on each
port, whose pages the testbench reads and returns. It fails if a control
output in the table below is unknown at a falling edge of its clock after
the settling time of the Interface, section 9.5, has passed since its reset
was released.

The outputs checked and their settling times are given in the following
table.

==========  ==========  ===========================================================
Clock       Settling    Outputs
==========  ==========  ===========================================================
line_clk    4 cycles    ``pcs_a_r_rdy``, ``pcs_b_r_rdy``
core_clk    4 cycles    ``host_dsc_valid``, ``host_dsc_last``, ``host_rd_ready``,
                        ``host_rd_data_valid``, ``host_ret_ready``, ``host_irq``
apb_clk     3 cycles    ``apb_pready``, ``apb_pslverr``
==========  ==========  ===========================================================


8  Timing budgets
=================

The paths that bind at the slow aged corner are budgeted below, against
8.116 ns (the core period less its uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - Data store read
     - Access of 7.37 to 7.43 ns at 0.2 to 0.4 ns clock slew, so DOUT goes
       straight into a flop at the macro pins. The macro clock arrives 0.2 to
       0.3 ns before its capture flops', with skew and derate between them of
       at most 0.35 ns. The bank multiplexer is in the next cycle.
   * - Exchange match
     - Key fan-out 1.1 ns, XNOR 0.3 ns, 48-bit AND tree 1.4 ns, 32-way encode
       1.3 ns and flop 0.6 ns, about 4.7 ns aged.
   * - Write crossbar
     - One cycle from the write register in the middle band to every macro.
       DIN and ADDR setup is negative, but their hold is 1.03 to 1.06 ns at
       the slow corner, so hold binds. The route from the middle band and the
       early macro clock give most of it, and 330 to 700 hold cells are
       counted in the area.
   * - Host ports
     - 3.9 ns inside the block, so every host port is a flop at the east
       edge.
   * - PCS inputs
     - 5.3 ns of 9.411 ns, captured by flops at the west edge.

The external delays at the ports are given below. They are the limits that
the constraints use.

=============================  ==========  ==============
Interface                      Clock       External delay
=============================  ==========  ==============
PCS inputs and R_RDY outputs   line_clk    3.8 ns
Host stream and read port      core_clk    4.2 ns
APB                            apb_clk     10 ns
=============================  ==========  ==============


9  Floorplan
============

9.1  Outline
------------

Utilization is (standard cell area + macro area) / core area, measured on the
synthesized netlist with scan flops. The die is exactly 1.5:1 and the core is
the die less 10 um on each side. The first estimate (section 11.5) gave a
die of 2,349 x 1,566 um. The outline was recomputed from the frozen netlist
at RTL freeze and is now fixed at a die of 2,479.440 x 1,652.960 um
(4.098 mm2) and a core of 2,459.040 x 1,632.960 um, at 52.06% utilization.
The core has 432 rows of 3.78 um. Its width is a whole number of 0.48 um
sites, so the east margin is 10.4 um. Region places below are those of the
first estimate, and the floorplan scales them to the fixed core.

9.2  Regions
------------

The data flow runs west to east. The line domain is a band along the west
edge, the core logic is in the centre, and the data store is in two strips
towards the east, so the core clock from the NE corner reaches its heaviest
loads with the shortest trunk. The regions are given below in core
coordinates (x from west, y from south, first estimate).

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Region
     - Place (um)
     - Contents
   * - Line band
     - x 0 to 300, y 0 to 1,400, port A above, port B below
     - Front ends, FIFO write sides
   * - Core logic
     - x 300 to 850, x 0 to 850 above y 1,400, and the middle band
     - FIFO read sides, exchange match, sequence context, buffer manager,
       store path, APB registers (south)
   * - North data strip
     - x 850 to 2,240, y 1,026 to 1,546
     - Row N1 at the north edge, bank 0 (R0, pins down), channel of 80 um,
       row N2, bank 1 (MX, pins up)
   * - Middle band
     - x 850 to 2,240, y 520 to 1,026
     - Read bank multiplexer, write register, host interface logic
   * - South data strip
     - x 850 to 2,240, y 0 to 520
     - Row S2, bank 2 (R0, pins down), channel of 80 um, row S1 at the south
       edge, bank 3 (MX, pins up)
   * - East channel
     - x 2,240 to 2,329, full height
     - Host port flops, vertical clock trunk from the NE pin
   * - Exchange context 64x64
     - North edge, x 60 to 845, R0, pins down
     - Faces core logic only, since the line band stops at y 1,400
   * - Page links 256x16
     - South edge, x 450 to 700, MX, pins up
     - Faces the buffer manager

Each pair of macro rows faces its pins into a shared channel that holds the
two banks' read capture flops and write pins. A strip holds two macros of
685.49 um side by side (1,371 um of 1,390 um) and two rows of 219.77 um with
the channel (519.5 um of 520 um). The channels open at both ends, so no
signal has to cross an SRAM vertically (SRAMs block Metal1 to Metal4, and
Metal5 runs horizontally). Macros keep R0 or MX, and none is rotated. Halos
and soft blockages are set where global routing shows crowding.

9.3  Pins
---------

The pin sides follow the data flow. PCS A is on the west edge between y 773
and 1,400 um and PCS B below y 773 um, with ``line_clk`` and ``line_rst_n``
at the centre of the west edge. The host ports are on the east edge, the APB
and scan ports on the south edge, and ``core_clk`` and ``core_rst_n`` on the
north edge next to the NE corner, where the clock generator is.

Data and reset pins are on Metal3 on the west and east edges and on Metal2
on the south and north edges. The clock pins are on the trunk layers at
double width, ``line_clk`` on Metal5 and ``core_clk`` and ``apb_clk`` on
Metal4, so that each clock trunk keeps its rule from the port on.


10  Power grid
==============

The block grid is Metal1 rails along the cell rows, Metal4 vertical straps
under the TopMetal1 straps, Metal5 horizontal straps and TopMetal1 vertical
straps. The TopMetal1 straps are the block's supply pins. TopMetal2 is left
to the chip grid. The rails climb only to the Metal4 straps, which join the
Metal5 straps where they cross, and the Metal5 straps join TopMetal1. Via
stacks from every rail up to TopMetal1 would leave a Metal5 pad every 3.78 um
along each TopMetal1 strap, and clock trunks that turn between such pads
cannot keep their double width and spacing. The Metal5 straps also cross
each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
connect to them. Signals route on Metal1 to Metal5.

Static IR drop is held to 2% per rail, measured from the feed points where
the chip's TopMetal2 straps cross the block's TopMetal1 straps. The pitch of
those straps and the share of the drop between the block and the chip are
given in the Integration notes.


11  Sizes and margins
=====================

11.1  Line FIFO depth
---------------------

The line FIFO must never overflow, since the line cannot be stopped. The
write side writes one word per line cycle (9.411 ns) and the read side reads
one word per core cycle (8.368 ns), 9/8 faster. The FIFO has 16 rows. The
front end commits a data word only while it counts at most 14 words in use
(``DATA_LEVEL_LIMIT``), and cuts the frame off otherwise. Its count
(``fifo_used``) is the write pointer less the synchronized read pointer, plus
the word in its write register. The two rows above the limit take the word
being committed and the frame's end word. An RTL assertion asks for one word
of margin, a count below 14 at every commit of a data word.

The count follows from the time a word stays in the FIFO. Let a word be
written into its row at ``w`` and loaded into the read register at ``l``,
and let ``D`` be the longest ``l - w``. At a commit the write side counts the
words written up to the edge that starts the cycle, and subtracts the read
pointer that it sampled one line cycle earlier through two flops. The oldest
word that it still counts was therefore loaded at that sampling edge or
later, at most one line cycle before the edge of the count. The words
written from it to the edge are at most ``floor(D / 9.411 ns) + 2``, and
the word in the write register adds one, so
the worst count at a commit is

``floor(D / 9.411 ns) + 3``

A word is loaded 2 to 3 core cycles after its write, by the two flops of the
write pointer synchronizer and the sampling phase, while the reads keep up.
Every cycle in which the read side pauses with words waiting adds to ``D``
of the words behind, and every word read without a pause takes back the
1.043 ns by which a core cycle is shorter than a line cycle. The pauses of a
frame follow from the RTL. They are given below for the worst first payload
words: a first frame of its sequence, so that the first word needs a new
page, placed at an even position. Cycle ``r`` is the cycle in which W5
reaches the head of the FIFO, and port B sends at the same time.

=============  ==========================================================  ==========
Cycle          Port A                                                      Loaded at
                                                                           its end
=============  ==========================================================  ==========
r              W5 waits for port B's header read or frame end (section 3)
r+1            W5 read, cycle 0 of the pipeline                            P0
r+2 to r+4     Cycles 1 to 3 of the pipeline
r+5            P0 asks for a page, and port B takes the page bus
r+6            P0 taken, alone into the packer's pair slot                 P1
r+7            P1 waits for the pair slot, whose word loses the store
               write port to port B
r+8            P1 waits, the pair slot is written
r+9            P1 taken into the pair slot                                 P2
r+10           P2 taken into the low register, one word a cycle from now   P3
=============  ==========================================================  ==========

From ``r`` to ``r+9`` the port loads 3 words in 10 cycles, a pause of 7
cycles: 1 of header wait, 3 of pipeline, 1 of page wait, 1 for the pair slot
of the word taken alone and 1 for the lost write port. A frame whose first
word lies at an odd position does not take it alone, and loses only the
cycle of the write port. No cut can add to these pauses, since a cut never
holds a header (section 3) and takes no part in the page or write port. The
wait for a page lasts at most 1 cycle (section 5.7), and a port that finds
the ready queue empty is cut off in the same cycle and goes on reading
(``no_page`` pops the word), so a cut-off adds no pause.

A frame alone has W5 loaded at most 3 core cycles after its write, and P2
is written 3 line cycles after W5, so

``D = 3 x 8.368 + 10 x 8.368 - 3 x 9.411 = 80.6 ns``

which is 8.56 line cycles and gives a count of 11.

The frame before can leave the read side late, so that the next W5 waits in
the FIFO longer than the 3 cycles of the synchronizer. This takes a short
frame whose end word meets every wait that it can, and the worst is a frame
of two payload words. Its cycles are given below, from the cycle ``r`` of
its W5, with the same first cycles as above.

=============  ==========================================================  ==========
Cycle          Port A, first frame (two payload words)                     Loaded at
                                                                           its end
=============  ==========================================================  ==========
r to r+9       As above, P1 taken into the pair slot at ``r+9``            end word
r+10           End word waits for the pair slot, which is written
r+11           Frame goes to its end state
r+12           End word asks for its slot, and the row write of a cut
               started in ``r+9`` goes first
r+13           Port B's frame end goes first
r+14           End word taken                                              W0
r+15 to r+19   W0 to W4 of the next frame taken                            W1 to W5
=============  ==========================================================  ==========

The cut may start in ``r+9``. With the rule of release 1.5 it could also
start in ``r+10`` or ``r+11`` and write its row in ``r+13`` or ``r+14``,
which moves port B's frame end or its own write into the other cycle and
gives the same wait. The pair slot's word of ``r+10`` cannot
lose the write port again, since port A lost the meeting of ``r+7`` and
port B's pair slot was written then, so the end word waits 4 cycles at the
head in all. A first frame of one payload word has its end word taken in
``r+11``, and the next W5 then comes back to the synchronizer's 2 to 3
cycles. The next W5 is written 17 line cycles after the first one, so it
stays

``D = 3 x 8.368 + 20 x 8.368 - 17 x 9.411 = 32.5 ns``

in the FIFO, 3.88 core cycles. The second frame, a long one, then has the
pauses of the first table, and its P2 is loaded 10 cycles after its W5. No
cut can add to those pauses (section 5.4). The end guard of release 1.5
keeps a row write off the end word of the frame before the first one, and
the spacing of releases 1.3 and 1.4 kept any other cut 64 cycles away. The
cases are compared below.
Every payload word more in the first frame adds a core cycle of reads and a
line cycle of writes, so longer first frames come out lower.

=====================================================  =====================  ========  ===========  =====
Case                                                   ``D``                  ns        Line cycles  Count
=====================================================  =====================  ========  ===========  =====
Frame alone, or after a frame of one payload word      ``13 Tc - 3 Tl``       80.6      8.56         11
After a frame of two payload words                     ``33 Tc - 20 Tl``      87.9      9.34         12
After a frame of three payload words                   ``34 Tc - 21 Tl``      86.9      9.23         12
Header wait of 4 cycles, cut at the long frame's W5    ``16 Tc - 3 Tl``       105.6     11.23        14
=====================================================  =====================  ========  ===========  =====

``Tc`` is the core period and ``Tl`` the line period. The last row is the
header-stall fix without the cut rules of section 5.4, and is kept for
comparison.
With the 100 ppm that the Interface allows on ``line_clk``, and the same
taken for ``core_clk`` in the opposite direction, ``D / Tl`` grows by less
than 0.01 line cycles, which leaves every count above unchanged.

The worst count at a commit is therefore 12 words, two below
``DATA_LEVEL_LIMIT``. The RTL assertion, which asks for a count below 14,
holds with one word to spare. The worst case needs port B to win the
header slot, the page bus, the write port and the frame
end against port A at the cycles of the tables, and a cut to start in the
one cycle given. The directed cases of the segment run measure a level of
at most 8 in case DR20 and 10 in case DR22 (run 023), on the RTL of
release 1.5 as well (run 036).

The same method taken over three frames gives more with the rule of
release 1.5. A frame of two payload words that loses every meeting and has
no row write on its end word reads in 19 core cycles, against the 19.12
that its 17 line cycles take to write, so it takes back only 0.12 core
cycles of a backlog. If a row write falls on the end words of frames ``k``
and ``k + 2`` of port A, both of two payload words, and frame ``k + 1``
between them is of two payload words too, with port B winning every meeting
in all three, the W5 of frame ``k + 3`` stays 4.65 core cycles in the FIFO,
and a long frame ``k + 3`` commits at a count of 13. The end guard rules out
row writes on frames ``k`` and ``k + 1``, but not on ``k`` and ``k + 2``.
The spacing of releases 1.3 and 1.4 kept such row writes four frames apart,
which gives 4.41 cycles and 12. A count of 13 still meets the RTL assertion
and ``DATA_LEVEL_LIMIT``, with no word to spare, and the finding stands
open in the design review (DR35).

From ``r+10`` of a long frame the read side takes one word a cycle against
one word a line cycle, and loses a cycle only where its pair slot meets
that of port B and it is not its turn. The loser of a meeting pauses a
cycle and falls out of step with the other port, so a second loss needs a
pause of port B in between, and port A loses at most every other meeting.
Such later losses are bounded here only by the turns. Each costs 8.368 ns
against the 8.34 ns that the 8 words read before the next possible loss
take back. The level therefore stays at that of P2 unless port B pauses
twice in every 9 cycles, which its own line rate does not allow for long.
No other run of the testbench measures a level above 8 (run 023).

A wait for the free list could last 6 core cycles, which the FIFO cannot
take, so a port that finds the ready queue empty is cut off instead of
waiting (section 5.7). The page bus carries one page a cycle, and when both
ports ask in the same cycle one of them waits 1 cycle and is granted or cut
off in the next, since the other port cannot ask again for at least 10 core
cycles. An RTL assertion checks that no port waits more than 1 cycle. After
a line reset with backing short, a port can wait 1 cycle behind the other
port and then find the queue empty. The cycle of that cut-off pops the word
(``no_page``), so the reads pause only for the 1 cycle of the wait, which
the budget above holds. Release 1.2 counted one more word for this case,
which the RTL does not show.

11.2  Header-to-store latency
-----------------------------

The 7-cycle bound of section 3 is set by the single-cycle match (cycle 0),
the SRAM read and its registering (cycles 1 and 2, because the context
macro's 5.73 ns access leaves no room for the checks in the same cycle), the
checks and page choice (cycle 3), and the three stages of the store path
(cycles 4 to 6). The write crossbar cannot be stretched, because its hold
requirement sets the write register in the middle band (section 8).

11.3  Credit and entry backing
------------------------------

A maximum frame carries 2,112 bytes, so one credit is backed by
2,112 / 64 = 33 pages. Because payload is placed at its offset less the
start offset, the payload of a frame starts at position ``p`` of the tail
page, a multiple of 4 from 0 to 60. With ``p = 0`` the frame takes exactly 33
new pages. With ``p > 0`` it first fills the ``64 - p`` bytes left in the
tail page and takes ``ceil((2,048 + p) / 64) = 33`` new pages. So no maximum
frame needs more than 33. Had payload been placed at the offset modulo 64, a
sequence starting at offset 32 would have needed 34.

Both senders hold 3 credits, so 6 x 33 = 198 pages are held back, and 256 -
198 = 58 pages remain for committed chains and pages held by the host. The
256 pages are the 16 KB of eight 512 x 32 macros. Entries back credits only
while a final descriptor waits, with one free entry beyond every credit that
is held or in flight.

11.4  Store write bandwidth
---------------------------

Both ports deliver 2 x 106.25 MHz x 32 bits = 6.8 Gbit/s of payload. Packed
to 64 bits that is 106.25 million writes per second against 119.5 million
store write cycles, so the write port is busy 88.9% of the time. The rest
covers the half-word writes at frame edges (at most two per frame). Host
reads use the other port of each macro and never take a write cycle.

11.5  Outline from utilization
------------------------------

The first estimate is 0.58 mm2 of standard cells for about 31,000 cells and
1.284 mm2 of macros, computed from the macro outlines below.

====================================  =====  ===================  ===========
Macro                                 Count  Size (um)            Area (um2)
====================================  =====  ===================  ===========
``RM_IHPSG13_2P_512x32_c2_bm_bist``   8      685.49 x 219.77      1,205,201
``RM_IHPSG13_1P_64x64_c2_bm_bist``    1      784.48 x 64.36       50,489
``RM_IHPSG13_1P_256x16_c2_bm_bist``   1      236.80 x 118.78      28,127
Total                                                             1,283,817
====================================  =====  ===================  ===========

At 52% utilization the core needs 1.864 / 0.52 = 3.584 mm2. With a die of
``1.5 h`` by ``h`` and a core 20 um smaller in each direction,
``(1.5 h - 20) (h - 20) = 3.584 mm2`` gives ``h = 1,562.5 um``. This is
rounded up to a die of 2,349 x 1,566 um and a core of 2,329 x 1,546 um
(3.601 mm2), where the same areas give 51.8%.

The frozen netlist with scan flops has 806,704 um2 of standard cells, well
above the first estimate, because scan flops and the registers that
synthesis keeps by name are larger than the estimate assumed. With the
macros that is 2.090 mm2, so 52% needs a core of 4.020 mm2. The nearest
whole number of rows is 432, which gives the outline of section 9.1 at
52.06%.


11.6  Credit turnaround
-----------------------

With 3 credits and minimum frames of 15 line cycles, a sender keeps line
rate only if the R_RDY for a frame arrives before it wants to start the
frame three places later, 45 line cycles after the first SOF. The EOF is
the 9th word of the frame, so the R_RDY has 36 line cycles. The block's
bound is 32 line cycles from the EOF when the backing allows the release
(Interface, section 2.5). The path is estimated below.

=========================================================  ==============
Step                                                       Time
=========================================================  ==============
End word written into the line FIFO                        2 line cycles
Write pointer synchronizer                                 3 core cycles
Pipeline pause, header wait and end-word waits             7 core cycles
Commit and release decision                                2 core cycles
Released count synchronizer and R_RDY flop                 4 line cycles
Total                                                      17 line cycles
=========================================================  ==============

The header waits at most 1 cycle (section 3), and the end word up to 3 more
for the packer, a cut's row write and the other port's frame end (section
11.1). The bound of 32 line cycles leaves 15 line cycles over this estimate,
and the sender's limit of 36 leaves 4 more.

With maximum frames the pages, not the turnaround, set the pace. Let ``C`` be
the committed pages of open chains. The free pages, ``C``, ``D`` and the
pages of frames in flight add up to 256, so ``F - R = 58 + 33 W - C - D``. A
release therefore needs ``C + D <= 25 + 33 W``. With the trigger of release
1.1 a segment is cut while ``C > 25 + 33 W``, and with that of release 1.2
while ``C > 25``, whatever ``W`` (section 5.4). The figures for both ports
sending 2,112-byte frames are given below.

=============================================  ======================================
Item                                           Value
=============================================  ======================================
Frame with its six idles                       543 line cycles (611 core cycles)
Pages committed per frame time, both ports     66
Host reads for them, at 8 core cycles a page   528 core cycles
Chain walk for them, at 3 core cycles a page   198 core cycles
=============================================  ======================================

With 3 credits, the R_RDY of frame ``m - 3`` must reach its sender before
frame ``m`` starts. Frame ``m - 1`` is then still in flight, and frames
``m - 3`` and ``m - 2`` of both ports have ended, so the last of these
releases is made with ``W = 3`` and needs ``C + D <= 124``. Those four frames
alone hold 132 pages. Every older page, and some pages of frame ``m - 3``,
must therefore be back from the host within two frame times of that frame's
commit. In the four-frame sequences of the workload run, the end of every
frame but the last cuts the longest chain, so a final descriptor holds at
most two frames of its port. This keeps the releases ahead of the senders
when the host returns each page as soon as it has read it, which the
workload run measures. With the trigger of release 1.1, longer sequences of
maximum frames on both ports at once leave longer chains for the final
descriptors, because the trigger fires later as ``W`` grows, and they run
below line rate (section 5.4). The trigger of release 1.2 cuts at the same
25 pages whatever ``W``, and the cycle model gives line rate for sequences
of 1 to 16 frames with the host of the testbench (run 015).


12  Protocol models
===================

12.1  Models
------------

The credit, page, segment and rollback rules are model-checked in Murphi.
``make model`` runs both models with rumur, outside CI, each within five
minutes.

The message model covers the line, the core and the host: frame start,
payload words, good or bad end, R_RDY, descriptor and page return. It has 2
ports with 1 credit each, 2 exchange entries and a pool of 8 pages of 2
words, and it takes the segment trigger of release 1.2 (section 5.4). With 5
pages, the pool of release 1.1, the pool lies below that trigger's
threshold at this size (3 x 2 pages), so the trigger would always be on.
At 7 pages a chain that can be cut always holds 2 pages, and the trigger is
on whenever a cut is possible. 8 pages is the smallest pool at which the
model reaches a state with a cut possible and no segment wanted (run 015),
and a constant of the model selects the trigger of release 1.1. It includes a frame in flight while a
segment is cut, a line reset and a core reset. A message that a state does
not expect is an error. It checks credit conservation, page ownership, the
order of data in every descriptor, and that from every state the traffic
can drain to idle, also with one sender silent and with no reset or timeout
to help.

The pipeline model follows the header pipeline cycle by cycle, with 2 ports,
2 entries and 3 numbered pages. It holds the exchange table flops, the
context SRAM with one access a cycle and the page links, and it keeps only
the stalls and bypasses of section 3, with header reads served older first as
the first form of section 3 gave, not in turn as the RTL serves them. It
checks that no row read overtakes a pending write of the same row, that every
page a descriptor takes belongs to its chain, that no header waits more than
the budget, and that the pipeline can always drain. What each model leaves
out is listed with the models.

12.2  What the models found
---------------------------

Both models pass on the rules of sections 3 and 5. The results of run 015
are given in the following table. The message model of release 1.1, with 5
pages and the trigger of release 1.1, had 678,289 states.

==========  ==========================================  =========  ======  ======
Model       Size                                        States     Time    Result
==========  ==========================================  =========  ======  ======
Message     2 ports, 1 credit each, 2 entries, 8 pages  2,169,610  102 s   pass
Pipeline    2 ports, 2 entries, 3 pages                 494,834    103 s   pass
==========  ==========================================  =========  ======  ======

The message model found no counterexample to the credit, page, segment and
rollback rules. Run against the earlier forms of three rules, it fails
within a few hundred states. With the segment trigger taken on all free
pages, a port whose sequence fills the unreserved pages waits for ever
while the other port is idle, because the pages that back the idle port's
credits keep the trigger off. With entries backing credits at all times,
one open sequence on each entry holds back the credit that its own next
frame needs. With a key that leaves out the port, a header of one port
matches an entry that has a frame of the other port in flight. Sections
5.2, 5.4 and 5.5 are written to avoid all three, and the bench cases of
review cases SR1, SR2 and SR5 cover them.

The pipeline model found two cases that the first form of section 3 left
open. A segment cut selected before a header of its entry matched, but whose
row read came after the header's read, handed pages of the frame's working
chain to the host, and the frame's commit then wrote a head page that the
host owned. A timeout of an entry that was being cut read the row between
the cut's read and write. Both are closed by the rules added to section 3,
which the RTL keeps by a stronger rule (a cut holds off header reads and
descriptors are served one at a time). No header waited more than 2 cycles
in the model.

Reading the RTL beside the models showed where it differed from the first
form of these documents: a cut can stall a header for 5 cycles, not 4 (a
later reading found 7 in the RTL of releases 1.1 and 1.2, section 3), final
descriptors of different sequences leave lowest entry first (the Interface
now promises order only within a sequence), returned pages join the free
list at its tail, and the part-filled tail flag was missing from the list of
entry flops. The wait for a free page was missing from the line FIFO budget
(section 11.1 now bounds it).


13  Spare cells
===============

13.1  Purpose and mix
---------------------

The block serves 20 years, and once its base layers are on masks a fix can
change the metal only. Spare cells are placed for such a fix. They are
placed in clusters, and every cluster holds the same mix, so that a small
change of function finds all it needs in one place.

The first mix followed what the block's logic is made of. The synthesized
netlist of release 1.0 is counted by function in the following table
(31,500 cells, buffers and tie cells aside), beside the spares of one
cluster in releases 1.1 and 1.2 and in release 1.3.

==========================  ======  =====  ========  ========
Function                    Cells   Share  1.1, 1.2  1.3
==========================  ======  =====  ========  ========
Flip-flop with reset        9,034   28.7%  4         5
AOI (a21oi, a22oi, a221oi)  6,766   21.5%  3         2
Inverter                    3,869   12.3%  2         1
XOR and XNOR                2,770   8.8%   2         6
NAND2                       2,434   7.7%   2         1
OAI (o21ai)                 1,775   5.6%   2         1
NOR2                        1,520   4.8%   1         0
NAND3, NAND4                1,329   4.2%   0         0
AND, OR, a21o               1,164   3.7%   0         0
NOR3, NOR4                  665     2.1%   0         0
Clock gate                  174     0.6%   0         0
MUX2                        0       0%     1         0
Buffer                      1,524   -      1         1
Cluster                                    18        17
==========================  ======  =====  ========  ========

The mix of releases 1.1 and 1.2 kept to these shares, and release 1.2
showed that it does not fit the fixes that the block is likely to need
(Design review, finding DR24). The trigger change of release 1.2 was 61
gates, mostly sums and a compare of page counts. Its metal-only attempt
needed 68 spares in 13 clusters, up to 594 um from their inputs, because
only 6 XOR or XNOR cells lay within 300 um of the trigger compare against
about 13 that it needed (run 017). A fix of the credit, page and
segment rules is made mainly of counters, sums and compares, so a cluster
of release 1.3 holds 6 XOR and XNOR cells and one more flop. The NOR2, the
MUX2, one AOI22 and one each of the OAI21, NAND2 and inverter make room for
them.

The kit has no adder cell. A sum bit takes two XOR or XNOR cells and its
carry an AOI or OAI, and an AOI21 or OAI21 with one input tied makes a
NAND2 or NOR2. The cells of one cluster are given in the next table.

=================  =====  =====  ==================================================
Cell               Kind   Count  Use
=================  =====  =====  ==================================================
sg13g2_dfrbpq_1    dff    5      A state bit, a counter bit or a pipeline stage
sg13g2_xor2_1      xor2   3      Sum bits of a counter or adder, compare bits
sg13g2_xnor2_1     xnor2  3      The same with the other output polarity
sg13g2_a21oi_1     aoi21  1      A carry, or a NAND2 or NOR2 with one input tied
sg13g2_a22oi_1     aoi22  1      A select between two values, with the inverter
sg13g2_o21ai_1     oai21  1      A carry of the other polarity, or a NAND2 or NOR2
sg13g2_nand2_1     nand2  1      AND and OR trees, with the AOI and OAI cells
sg13g2_inv_2       inv    1      Polarity, and the select of the AOI22
sg13g2_buf_4       buf    1      A net across the cluster's neighbourhood
                                 (320 um, section 13.2)
=================  =====  =====  ==================================================

A cluster thus holds 17 spare cells. Wider NAND, NOR, AND and OR functions
are built as trees of the two-input gates. Synthesis maps the block's
multiplexers to AOIs, so the AOI22 and the inverter take the place of the
MUX2 of the earlier mix.

13.2  Number and places
-----------------------

About 2% of the logic cells are spares. Clusters are placed on a grid of
480 um over the standard-cell area: one in each grid tile that holds at
least 40 cells, and one in each occupied quarter of a tile that holds more
than twice the mean of the occupied tiles, so that the clusters are denser
where the logic is dense. A cluster is centred on the cell nearest the
centroid of its area's cells, so that it lies among the rows and not over a
macro.

The buffer manager (``u_bufmgr``) and the sequence unit (``u_seq``) get two
more clusters each, because their counters and compares are where a fix of
the credit and segment rules lands. The registers of each of the two units
are sorted along their longer spread and cut into two equal groups, and a
cluster is centred on the cell nearest the centroid of each group. Each
register that is then more than 300 um (Manhattan) from every cluster gets
a cluster of its own, farthest first.

Every register of the block lies within 320 um (Manhattan) of the centre of
a cluster, and every cluster holds the whole mix. The 20 um above the
300 um of the placement rule allow for legalization. The figures of the
layout are given in section 13.5.

13.3  Ties, clocks and scan
---------------------------

Every spare input is held by a tie cell of its own cluster (sg13g2_tielo,
or sg13g2_tiehi for a flop's RESET_B), never by a supply rail, so that a
metal change frees the input by cutting one short wire. A tie cell drives at
most 8 inputs. Spare outputs are left open.

A spare flop has its clock and data tied low and its reset tied inactive
(RESET_B high). Its clock pin is on no clock net, so the clock tree neither
reaches nor balances it, and it draws no clock power. Its unclocked pins are
the only ones that the constraint checks allow. Spare flops stay out of the
scan chains. A flop with a tied clock cannot shift, and a chain through a
spare would have to be cut and mended by every fix that uses that spare. A
fix that uses a spare flop gives up scan on that flop, and states so.

13.4  Layout flow
-----------------

Spares are created after timing-driven global placement, so that the
clusters follow where the placer has put the logic, and before the first
repair. They are legalized with the rest of the cells and are fixed (FIRM)
from then on, so no later stage moves them. The gates, tie cells and tie
nets are marked dont_touch, so repair never sizes, buffers or removes
them. The spare flops are not marked, because a dont_touch flop stops the
clock tree builder, and nothing else touches a cell that no path reaches.
Spares count in the utilization, and the layout picture draws them.

13.5  Spares of the layout
--------------------------

The layouts of releases 1.3, 1.4 and 1.6 hold the spares given in the
following table (spare check of the final layout, runs 027, 034 and 041).

==========================================  ==============================  ==============================  ==============================
Item                                        Release 1.3                     Release 1.4                     Release 1.6
==========================================  ==============================  ==============================  ==============================
Clusters                                    42 (27 on the grid, 4 at the    42 (27 on the grid, 4 at the    44 (27 on the grid, 4 at the
                                            units, 11 for far registers)    units, 11 for far registers)    units, 13 for far registers)
Spare cells                                 714, 2.27% of 31,506 logic      714, 2.26% of 31,613 logic      748, 2.36% of 31,667 logic
                                            cells                           cells                           cells
Tie cells                                   252, at most 8 inputs each      252, at most 8 inputs each      264, at most 8 inputs each
Largest register distance to a cluster      295.8 um over 9,042 registers   310.3 um over 9,042 registers   312.7 um over 9,044 registers
                                            (bound 320 um)                  (bound 320 um)                  (bound 320 um)
==========================================  ==============================  ==============================  ==============================

The layouts of releases 1.1 and 1.2 held 39 clusters of the earlier mix,
702 spares in all, with a largest register distance of 315.1 um (run 011),
since the ECO of release 1.2 used none (section 14.3). The clusters near
each unit, and the largest change that metal alone can take there, are
given in the Integration notes, sections 13 (release 1.3), 14 (release
1.4) and 16 (release 1.6).

``make handoff`` writes the list of every spare and tie cell with its cell,
cluster and place (``fcrx_spares.txt``), and the spare check of ``make
signoff`` holds the layout to this section.

13.6  Metal-only change
-----------------------

A change after the base masks is made with the spares alone, in the metal
and via layers. It is written as an edit list that creates nets and moves
pins between nets: a spare input leaves its tie net, a spare output joins a
net, or a load moves to a new net. The ECO stage of the flow applies the
list to the final database, routes only the touched nets again and refuses
any edit that would add, remove, move or resize a cell. The router's wiring
check runs on the start and on the result, and the stage fails on any fault
that the start does not have. The final layout of release 1.3 already holds
two rings of Metal1 wire, on the tie net ``spare_c35_lo_3`` and on the clock
leaf net ``clknet_leaf_1__00719_``. Each is closed by touching metal, and
the sign-off routing check passes them. The sign-off command then runs with
a ``[frozen]`` section that keeps the base layers, ports, pin shapes and
outline of the released layout. The Integration notes, section 10, give the
commands.

Run 025 repeated the trial of run 013, a change of no function, on the
layout of release 1.3. One spare buffer was put into a data net, and the
stage gave the figures below.

======================================  =================================================
Item                                    Value
======================================  =================================================
Edit                                    ``spare_c02_buf_0`` (``sg13g2_buf_4``) between
                                        ``u_dstore.capture[2][11]`` and its load
                                        ``_41797_/B1``, 27 um away
Nets routed again                       3 (the old net, the new net and the tie net
                                        ``spare_c02_lo_4``)
Other nets moved by the router          1, the clock leaf net ``clknet_leaf_1__00719_``
Router violations                       0
Antenna violations                      0
Wiring faults added                     0
Instances                               490,872 before and after, none with another
                                        place or master
Setup slack at the load, slow           5.652 ns before, 5.523 ns after
Hold slack at the load, worst corner    0.489 ns before, 0.545 ns after
Stage time                              12.7 s
======================================  =================================================

The sign-off run of the changed layout, with the frozen, equivalence, DRC,
LVS and timing checks of both modes, is recorded with run 025.


14  Release 1.2: segment trigger ECO
====================================

14.1  Change
------------

This section is the record of release 1.2 (commit f65e87e), which is built
from that commit. The present RTL is that of release 1.4 (section 16).

Release 1.2 changed the segment trigger of section 5.4 and nothing else of
the function. It was made as a functional ECO on the layout of release 1.1.
The RTL, testbench and flow of release 1.1 were kept, and the build applied
the change as a patch to a copy of the RTL and testbench. The patched
netlist was the reference of the ECO.

14.2  Metal-only attempt
------------------------

A metal-only patch on the spare cells of section 13 was tried first (run
017). The new logic of the trigger is 61 gates, or 68 when it is mapped onto
the cell types of the spare clusters. It took 68 spares in 13 clusters, up to
594 um from their inputs. Flow timing at the slow aged corner gave a setup
slack of -9.630 ns on the trigger register, against +2.352 ns before the
change, and 133 transition, load and fanout violations, with transitions up
to 2.01 ns. The change was therefore not made on the spares.

14.3  All-layer ECO
-------------------

The change was made as an all-layer ECO (run 018). The fan-in of the changed
register was taken from the synthesized netlist of the patched RTL back to
nets that the layout already had, and its 61 gates were added as cells
placed beside their inputs. Every cell of release 1.1 was locked in its
place, the clock tree was kept, repair sized and buffered only the added
logic and the nets that it touched, and only the touched nets were routed
again. No spare cell was used, and no flop was added.

At commit f65e87e, ``scripts/eco_cone.py`` finds the registers whose next
state differs by random simulation of both netlists, and writes the new
logic as the edit list ``eco/segment_trigger.eco``. ``flow/cell_eco.tcl``
applies the list to the final database of release 1.1, and
``flow/eco_timing.tcl`` reports the changed paths. The equivalence check of
the sign-off command proved the ECO layout's netlist equal to the patched
design. The commands are given in the Integration notes, section 12.

14.4  Header-stall fix
----------------------

The header-stall fix of section 3 is not part of release 1.2. It changes
the next state of 437 registers, because every lookup grant and every line
FIFO read follows it. As an all-layer ECO copied from the patched netlist it
took 1,523 cells with repair and missed flow setup by 0.704 ns, on paths
through the exchange match into the ``entry_pages`` registers of
``u_xchg`` (run 018). It was therefore left for release 1.3, which has new
base masks. Release 1.2 keeps the header wait of 7 cycles and the line FIFO
budget of release 1.1, which counted one word more than the depth.


15  Release 1.3
===============

15.1  Change
------------

Release 1.3 is implemented again from synthesis, for the same slot of the
chip. Its RTL holds the changes below against release 1.2, and release
1.2's patches, edit lists and make targets are gone from the tree.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Effect
   * - Segment trigger
     - The trigger of release 1.2 (section 5.4) is part of the RTL. The
       entry condition, ``release_need`` and ``page_ok`` are unchanged.
   * - Context SRAM order
     - A cut's row write, frame ends, header reads, then descriptor starts,
       and a descriptor starts only while no header waits (section 3).
   * - Cut rule
     - A cut starts only while no header is open and no end word is held on
       either port, and at least 64 core cycles after the previous cut
       (``header_open``, ``ending``, ``cut_spacing``). A header waits at
       most 1 cycle, against 7 in release 1.2 (sections 3 and 5.4).
   * - Front-end assertion
     - At every commit of a data word the front end asserts a count below
       ``DATA_LEVEL_LIMIT``, one word of margin (section 11.1).

The function at the ports is otherwise that of release 1.2. Segment
descriptors can come later, by up to 63 core cycles for the spacing and
while a header or a frame end is under way, and by a whole frame where the
spacing runs out with the entry's next frame in flight (section 5.4). The
line FIFO keeps two words of margin below its limit (section 11.1;
Interface, sections 2.6 and 3.5).

15.2  What stays
----------------

The outline, the pin shapes, the pin order and the macro places are those
of release 1.2, so the block fits its slot without a change of the chip
floorplan. The cells, the clock tree, the routing, the scan chains and the
spares are new. The spare mix is revised towards XOR and XNOR cells and
flops, and the buffer manager and the sequence unit get two clusters each.
Section 13 gives the mix and the figures of the layout.

15.3  Verification
------------------

The release is verified as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Content
     - Result
   * - Header wait proof
     - ``make proof`` proves the bound of 1 cycle of section 3 on the
       sequence unit by k-induction. ``make proof-bad`` runs the same proof
       on the sequence unit of release 1.2, and on this unit with cuts
       started regardless of open headers, and both must fail.
     - pass at depth 4, both bad units fail (run 022)
   * - Bench
     - The whole testbench on the RTL and on the final netlist, with the
       RTL assertions of sections 3, 5.7 and 11.1, its coverage and the
       mutants of the RTL.
     - 17 of 17 items, 28 of 30 mutants caught (run 023)
   * - Directed cases
     - Cases DR17, DR20 and DR22 of the segment run with the internal
       probes, on the RTL of release 1.3, on commit 240e1ab (cut spacing
       without the open-header rule) and on the RTL of release 1.2.
     - pass on release 1.3 (run 023)
   * - Sign-off
     - ``make signoff`` and the release run of the sign-off command on a
       clean clone of commit 398e3bd.
     - run 027

The directed cases build the meetings that sections 3 and 11.1 bound.

* DR17 is the header-stall case of release 1.2, whose sequence needs a
  final-descriptor read while a header waits. Release 1.3 excludes that
  read, so the case now measures the longest stall in the same 32 trials.
* DR20 sends a frame of one payload word and then a 2,112-byte frame on
  both ports while cuts are wanted back to back, in 72 trials, and counts
  the frames cut off through the APB counters.
* DR22 brings both headers to one cut, which only the RTL before the
  open-header rule lets hold them both, so that the other port wins the
  lookup and then the page, in 24 trials.

The figures that they measure are given below.

=======  ==========================  ===========  ==============  ===========
Case     Figure                      Release 1.3  Commit 240e1ab  Release 1.2
=======  ==========================  ===========  ==============  ===========
DR17     Header stall (core cycles)  1            4               6
DR20     Frames cut off              0            0               2
DR20     Header stall (core cycles)  1            4               6
DR20     Page wait (core cycles)     1            1               1
DR20     Line FIFO level (words)     8            8               14
DR22     Frames cut off              0            0               0
DR22     Header stall (core cycles)  1            4               5
DR22     Page wait (core cycles)     1            1               1
DR22     Line FIFO level (words)     10           13              13
=======  ==========================  ===========  ==============  ===========

On commit 240e1ab the front end's margin assertion fires in case DR22,
which is why a cut now waits for open headers (section 3). The segment run
fails there and on the RTL of release 1.2, and passes on release 1.3. On
release 1.3 the cases DR17 and DR22 build none of the meetings that they
were written for, as the cut rule intends, so there they bound the stall
and do not show that the meeting can occur.


16  Release 1.4: register power
===============================

16.1  Change
------------

Release 1.4 lowers the register power of release 1.3 by clock gating, and
changes no function. Ten groups of core registers that load in few cycles
are placed behind clock gates, 1,628 registers behind 52 gates, and the
layout plans a buffer tree for the core reset in place of the buffer chains
that repair built. The block is implemented again from synthesis in new base
layers for the slot of release 1.2, as release 1.3 was (section 15.2), so
the outline, pins, pin order and macro places stay. The changes are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Effect
   * - Clock gates
     - Each gated group is clocked only in the cycles in which it can load
       (section 16.3). Every new gate is the ``fcrx_clock_gate`` wrapper of
       section 6.3 with ``scan_en`` as its test enable, so the shift mode
       clocks every register as before. The buffer manager and the host
       interface take ``scan_en`` as a new input for their gates.
   * - Reset tree
     - The core reset, and every other reset net that repair buffered in
       chains in release 1.3, is given a planned buffer tree in the layout
       (section 16.6).
   * - Testbench and proofs
     - Not changed. The workload run takes 8,664 core cycles in both
       releases, so their power figures compare. ``make proof`` and ``make
       proof-bad`` run with the scripts and cut lists of release 1.3
       (section 16.4).

The goal of the release is at most 33.0 mW on the workload at the typical
corner, 12.8% below release 1.3. Section 16.5 derives about 29.0 mW.

16.2  Power of release 1.3
--------------------------

The power of release 1.3 on the workload at the typical corner (run 027,
75.3 us, 2,849 nJ) is split by group in the following table.

=====================================  ==========
Group                                  Power (mW)
=====================================  ==========
Registers (9,042 scan flip-flops)      22.45
Clock network                          9.02
Other logic                            3.71
Macros (10 SRAMs)                      2.66
Leakage                                0.02
Total                                  37.83
=====================================  ==========

Registers draw three fifths of the power. A register that sees every core
clock edge draws 2.9 to 5.3 uW whether it loads or not. One behind a closed
gate draws about 0.04 to 1.4 uW, since its D pin still switches. In release
1.3, 5,384 registers sit behind the 174 gates given below, and the other
3,658 see every edge of their clock.

=============================================================  =========  =====
Groups gated in release 1.3                                    Registers  Gates
=============================================================  =========  =====
Exchange entry key, start and chain fields (``u_xchg``)        3,822      126
Line FIFO rows (``u_port_a``, ``u_port_b``)                    1,216      32
Header words W1 to W5 and context row (``u_seq``)              262        11
APB configuration and slave groups (``u_apb``)                 84         5
Total                                                          5,384      174
=============================================================  =========  =====

The register and clock network power of each unit is given in the
following table. ``scripts/power_units.py`` made it from the per-instance
power of run 027. A register belongs to the unit of its instance name. A
clock network cell (buffer, inverter or clock gate) belongs to the unit
that owns at least three quarters of the sinks below it, and otherwise to
the trunk. The 210 spare flops have no clock (section 13.3) and are left
out.

===================================  =========  =========  ===========  ===========  =========
Unit                                 Registers  Register   Per          Clock cells  Clock
                                                power      register                  power
                                                (mW)       (uW)                      (mW)
===================================  =========  =========  ===========  ===========  =========
``u_host``                           1,066      5.227      4.90         154          1.829
``u_xchg``                           4,296      4.423      1.03         1,204        1.429
``u_port_a``                         908        2.648      2.92         200          0.605
``u_port_b``                         908        2.628      2.89         195          0.558
``u_seq``                            702        2.439      3.47         119          0.526
``u_store``                          323        1.723      5.33         42           0.433
``u_dstore``                         260        1.204      4.63         80           1.480
``u_bufmgr``                         244        1.069      4.38         30           0.285
``u_apb``                            323        1.036      3.21         80           0.343
Synchronizers and top level          12         0.052      4.33         0            0.000
Trunk                                0          0.000                   99           1.531
Total                                9,042      22.450     2.48         2,203        9.019
===================================  =========  =========  ===========  ===========  =========

The exchange match draws 1.03 uW a register because 3,822 of its 4,296
registers are gated. The host interface has no gate in release 1.3 and
draws 4.90 uW a register.

16.3  Gated groups
------------------

The groups gated in release 1.4 are given in the following table. The load
rate of a group is the share of core cycles in which its gate's enable is
high in the workload run of the testbench (``make gate-rates``, run 029),
and its power is that of release 1.3 (run 027).

.. list-table::
   :header-rows: 1
   :widths: 27 9 7 27 9 10 11

   * - Group
     - Registers
     - Gates
     - Enable (load condition)
     - Load rate (%)
     - 1.3 power (mW)
     - Expected saving (mW)
   * - Page ownership, ``pending`` and ``owned``, 8 pages a gate
       (``u_host.u_owner``, ``g_group``)
     - 512
     - 32
     - ``dsc_done``, or a claim or a return of a page of the group, the
       return taken before its ownership check
     - 4.03 (mean of the gates)
     - 2.506
     - 2.292
   * - Descriptor request queue, one gate an entry
       (``u_host.u_sender``, ``g_queue``)
     - 246
     - 2
     - A push into the entry
     - 1.83
     - 1.169
     - 1.120
   * - Descriptor stream data register ``host_dsc_data``
       (``u_host.u_sender``, ``u_data_gate``)
     - 64
     - 1
     - ``load_ok`` in ``HEADER0``, ``HEADER1`` or ``PAGES``
     - 29.23
     - 0.322
     - 0.221
   * - Event counters (``u_apb.u_core``, ``g_counter``)
     - 144
     - 9
     - A counter clear, or the counter's event
     - 0.82
     - 0.706
     - 0.668
   * - Register read data, core side (``u_apb.u_core``, ``u_read_gate``)
     - 32
     - 1
     - ``read_load``
     - 0.17
     - 0.162
     - 0.157
   * - Exchange entry state: ``valid``, ``open``, ``in_flight``,
       ``error``, ``timed_out``, ``final_wait``, ``age``
       (``u_xchg``, ``u_state_gate``)
     - 336
     - 1
     - ``lookup_valid``, ``end_valid``, ``final_issued``,
       ``entry_free_valid`` or the idle tick
     - 12.42
     - 1.688
     - 1.447
   * - Descriptor request fields, every ``dsc_req_*`` but
       ``dsc_req_valid`` and ``dsc_req_last`` (``u_seq``, ``u_dsc_gate``)
     - 122
     - 1
     - ``d1_valid`` or ``d3_valid``
     - 7.33
     - 0.581
     - 0.525
   * - Context SRAM write data ``ctx_wdata`` (``u_seq``,
       ``u_wdata_gate``)
     - 64
     - 1
     - ``segment_write`` or ``end_any``
     - 3.80
     - 0.305
     - 0.286
   * - Frame first and last page and link registers, per port
       (``u_bufmgr``, ``g_port``, ``u_grant_gate``)
     - 64
     - 2
     - ``alloc_grant`` of the port
     - 2.93
     - 0.262
     - 0.244
   * - Splice registers, per port (``u_bufmgr``, ``g_port``,
       ``u_end_gate``)
     - 44
     - 2
     - The port's frame end
     - 1.87
     - 0.193
     - 0.181
   * - Total
     - 1,628
     - 52
     -
     -
     - 7.895
     - 7.14

A gated register is taken to draw its release 1.3 power in the cycles in
which its gate is enabled and about 0.1 uW in the others. The expected
saving of a group of ``n`` registers with load rate ``r``, gates ``g`` and
release 1.3 power ``P`` is therefore

.. code-block:: text

   P - n x (r x P / n + (1 - r) x 0.1 uW) - g x 2 uW

where 2 uW is allowed for each gate. After gating, 5,384 + 1,628 = 7,012
registers sit behind 226 gates, and 2,030 see every edge.

Every gated register keeps its own load condition in its code as well as in
its gate's enable. The function therefore does not rest on the gate, and a
gate that passes every edge, as in the shift mode or in the proofs'
stand-in, changes nothing. The enable is timed to the gate's clock, which
arrives about 0.52 ns ahead of the clock of its registers. For that reason
the page-ownership enable takes a page return before its ownership check
(``return_valid``, not ``return_keep``), so that the check is not on the
gate's path. The exchange entry state changes only on the five events of
its enable, so one gate serves every entry.

16.4  Groups left ungated
-------------------------

The core registers left on the free clock are given with their reasons in
the following table. Powers are those of release 1.3 (run 027), and a dash
marks a group whose figure is not separated.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Group
     - Registers
     - 1.3 power (mW)
     - Reason
   * - Line FIFO read side: output register ``read_word`` (38 a port)
       and read pointers
     - 76 and the pointers
     - 0.513 and the pointers
     - Read by the header-stall proof's FIFO-head assumptions and by the
       read-side proof (Design review, finding DR25)
   * - Sequence unit port state and per-port context: ``state``,
       ``position``, ``page``, ``head``, ``words``, ``chain_pages``,
       ``entry``, ``cut``, ``discard``, ``abort``, ``first_word``,
       ``header_open``, ``end_last``, ``lookup_last``
     - 124
     - 0.588
     - ``state``, ``position``, ``cut``, ``discard``, ``abort``,
       ``first_word``, ``header_open``, ``end_last`` and ``lookup_last``
       are in the cone of the header-stall proof (DR25). ``page`` and
       ``words`` load with every payload word, at line rate. ``head``,
       ``chain_pages`` and ``entry`` load at each header lookup with
       ``position`` and are kept with it as the port's context, which
       DR25 names.
   * - Header pipeline ``s1`` to ``s3`` and ``d1`` to ``d3``,
       ``dsc_req_valid``, ``dsc_req_last``, ``cut_spacing``,
       ``segment_guard``
     - \-
     - \-
     - In the cone of the header-stall proof (DR25)
   * - Data store capture registers (``u_dstore.capture``)
     - 256
     - 1.187
     - Load every cycle. The macro clock lead of 0.2 to 0.3 ns is set
       against their clock (section 6.3)
   * - Host read data ``host_rd_data``
     - 64
     - 0.391
     - Output register that loads every cycle. An enable would hold it
       outside valid cycles, a change that the testbench does not check
       (DR27)
   * - Store read address ``store_read_addr`` and the host read stage
       flags
     - 11 and the flags
     - 0.052 and the flags
     - Load every cycle
   * - Front-end decode ``input_data`` and ``value``
     - 128 (64 a port)
     - 0.816
     - Load at line rate
   * - Frame ``write_word``, ``held_value`` and CRC ``remainder``
     - 204 (102 a port)
     - 1.321
     - Load at line rate
   * - Store packers ``pair_data`` and ``low_data``, write register
       ``store_write_data``, with their page and word registers
     - 256 and the page and word registers
     - 1.403 and the page and word registers
     - Load at line rate
   * - Buffer manager ready queue ``ready_page``
     - 32
     - 0.134
     - Loaded every cycle
   * - Exchange candidate tree ``group_length`` and ``group_index``
     - 90
     - 0.457
     - Loaded every cycle by design, with no common idle condition
   * - Idle tick counter ``tick_count``
     - 24
     - 0.121
     - Counts every cycle
   * - Sender assembly word ``assembly``, ``walk_page`` and
       ``claim_page``
     - 80
     - 0.379
     - Loaded in every idle cycle of the sender
   * - Reset and clock-crossing synchronizers
     - \-
     - \-
     - Never gated, as the crossings of section 6.2 require
   * - Other groups of fewer than 8 registers
     - \-
     - \-
     - Too small for a gate of their own

The registers of the sequence unit that the second and third rows place
in the cone are the cone of influence of the header-stall proof's
assertions and assumptions, 36 registers, which ``make proof-cone`` lists
from the proof's own model with its cut list applied. The line FIFO's read
side of the first row is what the FIFO-head assumptions and the read-side
proof of the FIFO read. No register of the cone or the read side is gated, so ``make
proof`` and ``make proof-bad`` pass with their scripts and cut lists
unchanged. The proofs take the clock gate as a stand-in that passes its
clock. The registers newly gated in the sequence unit (``ctx_wdata`` and
the request fields) are outside the cone and are not in the cut list, and
since they keep their load conditions they follow the RTL under the
stand-in.

16.5  Expected power
--------------------

The registers are expected to fall by the 7.14 mW of section 16.3, from
22.45 to 15.31 mW.

The clock network is expected to fall by the leaf share of the newly gated
registers. In run 027 the free-running leaf buffers drew 4.435 mW for 3,658
register clock pins, 1.21 uW a pin, and the share of the 1,628 registers
gated in release 1.4 is 1.93 mW. Their leaves still switch in the cycles in
which the gates are enabled, 6.2% of the cycles on average over the 1,628
registers, which leaves at most about 1.8 mW. About 2 uW for each of the 52
new gates leaves about 1.7 mW. The trunk, the leaf sizes and the macro
branches are not changed (Design review, findings DR26 and DR28), so the
clock network has no target of its own.

The expected power is 37.83 - 7.14 - 1.7, about 29.0 mW, against the goal
of at most 33.0 mW. It is given by group below, beside the sign-off figures
of the layout of release 1.4 (run 031, on the workload of 8,664 core
cycles at the typical corner).

=====================  ===========  ==========  ==========
Group                  Release 1.3  Expected    Release 1.4
                       (run 027)    (mW)        (run 031)
                       (mW)                     (mW)
=====================  ===========  ==========  ==========
Registers              22.45        15.31       15.11
Clock network          9.02         about 7.3   7.48
Other logic            3.71         3.71        3.64
Macros                 2.66         2.66        2.66
Leakage                0.02         0.02        0.02
Total                  37.83        about 29.0  28.89
=====================  ===========  ==========  ==========

The registers fall by 7.34 mW, a little more than expected, and the clock
network by 1.54 mW, against about 1.7 mW expected. Every gate now drives
one buffer that roots its gated tree (section 6.3), so each of the 226
gates adds a root buffer whose power counts in the clock network only
while its gate is open.

16.6  Reset tree
----------------

In release 1.3 placement and repair buffered the core reset in chains of
up to 14 buffers after placement and 19 in the final layout, and the line
and APB resets in chains of up to 6 and 4. In release 1.4 placement builds
a tree for each reset ahead of repair (run 030). The pins of a reset are
split by recursive bisection of their places into groups of at most 8, the
library's fanout limit, each group gets a buffer, and the levels repeat up
to one buffer beside the synchronizer's output gate. Every pin of a reset is
at the same depth, and repair leaves the trees alone. The trees of the
layout of run 031 are given in the following table, with the depth counted
in buffers from the synchronizer's gate to each pin.

=====================  =====  =====  =======  =====================
Reset                  Pins   Depth  Buffers  Longest leaf wire (um)
=====================  =====  =====  =======  =====================
``core_rst_sync_n``    1,289  4      197      399
``line_rst_sync_n``    97     3      17       164
``apb_rst_sync_n``     103    3      16       67
=====================  =====  =====  =======  =====================

Over every reset, sign-off gave in run 031 a recovery slack of 4.876 ns at
the slow corner and a removal slack of 1.059 ns at the slow corner and
0.391 ns at the fast corner, against 2.62 and 0.26 ns in release 1.3.


17  Release 1.5: cut rule
=========================

17.1  Change
------------

Release 1.5 changes when a segment cut starts (section 5.4), so that both
chains of a pair of frame ends are cut with maximum frames on both ports at
any phase, and a wanted cut waits a bounded time while short frames arrive
(Design review, DR29 and DR30). Nothing else changes. The base layers of
release 1.4 are the chip's masks, so the change is made as an ECO of its
layout: ``rtl/``, ``tb/`` and the flow stay those of release 1.4 and still
build it, and the change is the patch ``eco/cut_rule.patch``, which make
applies to a copy of the RTL, the testbench and the proof files. The
conditions of release 1.4 and what took their place are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Condition of release 1.4
     - What it bought
     - Release 1.5
   * - No header open on either port
     - A header waits at most 1 cycle, since a cut started before W0 has
       written its row before W5 arrives.
     - Removed. A lookup request cancels a cut in its three row stages,
       so a header never waits for a cut.
   * - No end word held
     - A row write delays an end word only if the end word reached the
       head after the cut started, by 1 cycle.
     - Removed. A row write still delays an end word by 1 cycle at most,
       and the end word's wait from the head stays at 4 cycles (pair slot,
       end state, row write, other port's frame end).
   * - 64 cycles between cut starts
     - At most one row write on the end words of any three frames in a row
       of one port.
     - Replaced by the end guard: no row write on the end words of two
       frames in a row of one port (section 11.1, and DR35 for three).
   * - Guard of 4 cycles after an accepted segment
     - ``segment_needed`` and the longest-chain choice up to date before
       the next cut.
     - 2 cycles, which is enough for both (section 5.4).
   * - Final descriptors always first
     - Sequences end without delay.
     - At most one final descriptor goes ahead of a wanted cut.

17.2  State
-----------

The rule needs three new state bits. The layout of release 1.4 has
flip-flops that the new rule leaves without use, each scanned, clocked and
reset as the others are, so each new bit takes one of them and no flip-flop
is added. The RTL of release 1.5 names the bits by their function, and the
layout keeps the instance names of release 1.4, as given in the following
table (``eco/cut_rule_registers.txt``).

=====================  =========================  ===========================
RTL of release 1.5     Flip-flop of release 1.4   Function
=====================  =========================  ===========================
``cut_turn``           ``cut_spacing[2]``         a final went ahead of the cut
``end_held[1:0]``      ``header_open[1:0]``       a row write held the port's
                                                  end word
``end_guard[1:0]``     ``cut_spacing[1:0]``       the port carries the next
                                                  frame, so no cut starts
=====================  =========================  ===========================

The RTL of release 1.5 has no ``cut_spacing[5:3]`` and no
``segment_guard[2]``. Their flip-flops stay in the layout with their old
next-state logic, and ``segment_guard[1:0]`` keeps its function with the
new load value. The
bit ``cut_turn`` first took ``segment_guard[2]``, but the RTL keeps a
register of that name with two bits, and the RTL check of sign-off then
paired the flip-flop with the wrong register (run 039), so it takes a bit
of ``cut_spacing``, a name that the RTL of release 1.5 no longer has.

17.3  Verification
------------------

The locked testbench runs unchanged on the patched copy, with the RTL
assertions of the two bounds of section 5.4 and of a header that never
waits for a cut. Two directed cases of an extra bench top
(``fcrx_cut_tb``), which the patch adds, run a pair of maximum-frame
streams at 37 phases of port B against port A (``cut_pair``, with
``FIGURE cut_pair_line_rate_pct`` and the largest descriptor in pages), and
long sequences of maximum frames on port A against one-frame sequences of
minimum frames on port B (``cut_starve``). Each fails below 100% of line
rate or above 66 pages. The header-stall proof runs on the patched
sequence unit, and its bad input for release 1.5 is the unit with the cut
no longer cancelled by a lookup request (run 036).

17.4  Layout
------------

This section gives the layout of release 1.5. Release 1.6 takes the rule
into ``rtl/`` and lays the block out again from synthesis (section 18), so
the make targets named here run at commit 8ebf5e0, where the tree still
builds release 1.4.

The ECO starts from the final database of release 1.4 as make builds it,
and every step that reads it stops unless its final DEF has the sha256 of
the release (``05a107ab...``, ``make cut-start-check``).

Both RTLs are synthesized again with the sequence unit kept as a module
(``make cut-boundary``), so that each of its outputs is a net in both. Four
outputs change: ``lookup_valid``, ``segment_cut``, ``word_pop_a`` and
``word_pop_b``. The loads of every layout net proved equal to an old
output, or to its complement, move to the new output. Where the flat
synthesis of release 1.4 merged an output into other logic, no layout net
holds it alone: ``lookup_valid`` is part of the write enable of each of the
32 entries of the exchange table. A search by simulation then moves the
loads of the layout net that differs to the net of the new netlist that it
must carry. Every register, macro and port input that reads the sequence
unit or a moved load is proved equal to the new netlist's by a SAT solver,
with the moved loads reading the new nets. A counterexample's start state
joins the random states of the search and the mapping runs again, at most
six times, and a sink still told apart at the last run takes logic of its
own. The new logic is the new netlist's gates back to layout nets proved
equal to their inputs (``make cut-edits`` makes the list and compares it
with ``eco/cut_rule.eco``). The three runs of run 039 moved 214 load pins,
the 32 entry enables among them, and added 299 gates.

Metal alone cannot hold that logic. Mapped onto the cell types of the
spares, the change needs 94 inverters and 64 NAND gates where the die has
42 spares of each type, and 5 of each lie near the sequence unit (run 038).
Release 1.5 is therefore an all-layer ECO (``flow/cell_eco.tcl``,
``make cut-eco``). Every cell of release 1.4 is locked in its place with
the clock tree, the added gates are placed in free sites, repaired for
transition, load and fanout, and routed with the nets whose loads moved,
and fill is placed again. No flip-flop is added. Flow timing of the
changed paths follows at the slow aged and fast corners. In run 039 the
stage added 436 cells (278 of the gates, the repair having replaced 21,
and 158 repair cells), moved none, and gave a setup slack of +0.064 ns and
a hold slack of +0.073 ns.

The sign-off configuration of the change, ``signoff/fcrx_cut.toml``, takes
the locked limits, the patched copy as the design, its synthesized netlist
with the layout's names for the three state bits as the reference of the
equivalence check, and a frozen table that keeps the placement, clock
tree, ports, pins, pin order and outline of the release 1.4 DEF. ``make
cut-masks`` lists the masks that change against the GDS of release 1.4.
Beside Metal1 to Metal5 and their vias, the added cells change Activ,
GatPoly and Cont, and pSD and NWell keep their shapes. Fill cells carry
Activ, GatPoly and Cont too, so those layers may differ only inside the
fill cells of release 1.4, taken 0.1 um taller at both ends for the rail
contacts that a cell shares with the next row; every other cell of release
1.4 keeps its shapes on every layer. ``make cut-masks-bad`` shows the
comparison refusing an Activ rectangle where no cell stands.


18  Release 1.6: counters, flags and core-reset writes
======================================================

18.1  Change
------------

Release 1.6 is the function of release 1.5 with five rules of the Interface
kept at the ports where the RTL of release 1.5 broke them. The cut rule of
section 17 is now part of ``rtl/``, and the block is implemented again from
synthesis in new base layers for the slot of release 1.2, as releases 1.3
and 1.4 were, so the outline, pins, pin order and macro places stay. The
changes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Rule (Interface)
     - Release 1.5
     - Release 1.6
   * - ``SEQUENCES`` and ``SEGMENTS`` count when the last word of a
       descriptor is taken (8.2, 8.3)
     - Counted when the sequence unit passed the request to the host
       sender's queue, so a stalled host saw them early.
     - Counted from the host sender in the cycle after the last word is
       taken: the entry-free pulse of a final and a ``segment_done`` pulse
       of a segment.
   * - ``TIMEOUTS`` counts when the entry is closed (3.6, 8.3)
     - Counted when the timed-out final was requested, so never in HOLD
       and late behind a busy descriptor path.
     - The exchange table gives the number of entries that its idle
       timeout closes in each cycle (``ev_timeout``, 6 bits), and the
       counter adds it, since entries that went idle in one tick period
       close at the same tick.
   * - Sequence error flag only in final descriptors (4.2)
     - The entry's error flag in every descriptor.
     - Masked in segments, as the timeout flag was.
   * - A frame discarded at its header counts only in ``x_DISCARD``,
       whatever its end (2.4, 8.3)
     - The end decided the count, so a discarded frame that ended badly
       or was cut by a line reset counted in ``x_ROLLBACK``.
     - A flag of each port, loaded at the lookup (sequence error or full
       table) and cleared by a runt, decides ``x_DISCARD``. Runts stay in
       ``x_ROLLBACK``.
   * - No port accepts a transfer while the logic behind it is in reset
       (8.1, 9.5)
     - A ``CTRL`` write while the APB side saw the core in reset
       completed with OKAY and was dropped.
     - It completes with ``apb_pslverr`` from its setup phase, as a core
       register read does, and a write answered with ``apb_pslverr`` never
       acts, even if the core leaves reset during its access phase.

The reason given for the crossing of the out-of-reset flags (section 6.2)
is corrected in the sign-off configuration: each is a plain flop that the
other domains read only through a two-flop synchronizer.

18.2  Verification
------------------

The locked testbench runs unchanged, its ``apb`` run checking the error
answer of a ``CTRL`` write in a core reset. An extra bench top
(``fcrx_count_tb``) has one case for each row of the table above:
``count_accept``, ``count_timeout`` (with two or more entries closing at
one tick), ``segment_error``, ``discard_end`` (bad ends of header
discards, a full table and a line reset, with a runt as control) and
``ctrl_reset`` (with writes at each of the first ``apb_clk`` edges after
the core reset). ``make cases`` runs them with the cut cases of section
17.3, and ``make cases-before`` runs each group on the RTL of the commit
before its fix, where every case must fail. Both bench tops are extra
benches of the sign-off configuration, for coverage and mutants. The
header-stall proof and its bad inputs run on the sequence unit of this
tree.

The locked reference model still counts a header discard with a bad end
in ``x_ROLLBACK``. No run of the locked bench makes such a frame, and
``discard_end`` checks its counts against figures of its own.

18.3  Layout
------------

The flow is that of release 1.4 with one change. The write paths into the
macros came out of routing and sign-off's extraction up to 0.06 ns below
the ECO stage's hold estimate at the fast corner, which left 6 ps of hold
on one write data bit in sign-off (run 041). The ECO stage therefore
repairs hold with 0.10 ns of hold uncertainty on the macro clock pins,
0.05 ns more than the constraints give, and the constraints' value
everywhere else. The new logic with the least slack is the count of
entries closed at a tick, which sums 42 bits behind the lookup's hit
vector. Its figures are given in run 041 and in the README.


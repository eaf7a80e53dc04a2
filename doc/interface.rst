.. ----------------------------------------------------------------------------
..  interface.rst : FCRX ports, protocols and registers
.. ----------------------------------------------------------------------------

==============
FCRX interface
==============

FCRX receives Class 3 Fibre Channel frames from two 4GFC links, port A and
port B, and reassembles them into sequences in a 16 KB paged store while the
frames are still arriving. Completed sequences, and parts of long ones, are
offered to the host DMA engine as descriptors. The host reads the payload
through a read port and gives each page back through a page return port.
An APB3 slave holds the configuration, the status and the counters.

The block has three clock domains, asynchronous to each other. The line
domain (``line_clk``) holds both port front ends. The core domain
(``core_clk``) holds the exchange table, the sequence context, the buffer
manager, the store and the host ports. The APB domain (``apb_clk``) holds the
register slave. Each domain has its own reset. The internal structure is described in the
Specification.


1  Ports
========

All ports are active high unless the name ends in ``_n``. Every output is
driven by a flop of its clock domain, except ``scan_out``.

1.1  Clocks and resets
----------------------

The clocks and resets are listed in the table below. A reset is asserted
asynchronously and released through a synchronizer in its own domain.

==============  =====  =====  =====  =================================================================
Name            Dir    Width  Clock  Description
==============  =====  =====  =====  =================================================================
``line_clk``    in     1      none   Word clock of both PCS ports, 106.25 MHz (9.411 ns) within 100 ppm
``line_rst_n``  in     1      async  Line domain reset, low active
``core_clk``    in     1      none   Core clock, 119.5 MHz (8.368 ns) within 100 ppm
``core_rst_n``  in     1      async  Core domain reset, low active
``apb_clk``     in     1      none   APB clock, 50 MHz (20 ns)
``apb_rst_n``   in     1      async  APB domain reset, low active
==============  =====  =====  =====  =================================================================

1.2  PCS ports
--------------

Port A is listed below. Port B has the same ports with the prefix
``pcs_b_``.

=================  =====  =====  ==========  ====================================================================
Name               Dir    Width  Clock       Description
=================  =====  =====  ==========  ====================================================================
``pcs_a_data``     in     32     line_clk    Received word, ``data[31:24]`` is the first byte on the wire
``pcs_a_k``        in     4      line_clk    K flag per byte, ``k[3]`` belongs to ``data[31:24]``
``pcs_a_sync``     in     1      line_clk    Word sync, low while the PCS has lost sync
``pcs_a_r_rdy``    out    1      line_clk    High for one line cycle to make the PCS send one R_RDY
=================  =====  =====  ==========  ====================================================================

1.3  Host ports
---------------

The host ports are listed below. All are on ``core_clk``.

=======================  =====  =====  ==================================================================
Name                     Dir    Width  Description
=======================  =====  =====  ==================================================================
``host_dsc_valid``       out    1      Descriptor word valid
``host_dsc_ready``       in     1      Host takes the descriptor word
``host_dsc_data``        out    64     Descriptor word (section 4)
``host_dsc_last``        out    1      High on every word of a descriptor that closes its sequence
``host_rd_valid``        in     1      Read request
``host_rd_ready``        out    1      Read request taken
``host_rd_addr``         in     11     Read address, ``{page[7:0], word[2:0]}`` in 64-bit words
``host_rd_data_valid``   out    1      Read data valid, 4 cycles after the request is taken
``host_rd_data``         out    64     Read data
``host_ret_valid``       in     1      Page return request
``host_ret_ready``       out    1      Page return taken
``host_ret_page``        in     8      Returned page
``host_irq``             out    1      Interrupt, level, high active
=======================  =====  =====  ==================================================================

1.4  APB port
-------------

The APB3 port is listed below. All are on ``apb_clk``.

=================  =====  =====  ===============================================
Name               Dir    Width  Description
=================  =====  =====  ===============================================
``apb_psel``       in     1      Select
``apb_penable``    in     1      Enable, high in the access phase
``apb_pwrite``     in     1      Write when high, read when low
``apb_paddr``      in     12     Byte address, ``paddr[1:0]`` ignored
``apb_pwdata``     in     32     Write data
``apb_prdata``     out    32     Read data
``apb_pready``     out    1      Access complete
``apb_pslverr``    out    1      Access error, valid when ``apb_pready`` is high
=================  =====  =====  ===============================================

1.5  Scan ports
---------------

The scan ports are listed below. In the RTL ``scan_in`` is unused and
``scan_out`` is tied low. The netlist after scan insertion connects chain
``i`` from ``scan_in[i]`` to ``scan_out[i]``. Each chain lies within one
clock domain and shifts on that clock.

===============  =====  =====  ==============  ======================================================
Name             Dir    Width  Clock           Description
===============  =====  =====  ==============  ======================================================
``scan_en``      in     1      static          Shift enable, 0 in the functional mode
``scan_mode``    in     1      static          Test mode, holds every internal reset inactive, 0 in the functional mode
``scan_in``      in     8      chain's clock   Chain inputs
``scan_out``     out    8      chain's clock   Chain outputs
===============  =====  =====  ==============  ======================================================


2  Line interface
=================

2.1  Word classes
-----------------

Each line cycle the PCS presents one 32-bit word with four K flags. The
front end sorts every word into one of the classes below, in this order of
precedence.

===============  ==========================================================================================
Class            Condition
===============  ==========================================================================================
Sync loss        ``pcs_x_sync`` is low, whatever the word
Data word        ``k`` is ``4'b0000``
Ordered set      ``k`` is ``4'b1000`` and ``data[31:24]`` is ``8'hBC`` (K28.5)
Invalid word     any other ``k``, or ``k`` is ``4'b1000`` with ``data[31:24]`` other than ``8'hBC``
===============  ==========================================================================================

The ordered sets are decoded from ``data[23:0]`` as the next table gives.
Two second bytes are accepted for an EOF, one for each running disparity.
Every other ordered set is a primitive.

=========  ====================  ================================================================
Name       ``data[23:0]``        Use
=========  ====================  ================================================================
SOF        ``B5_yyyy``           Start of frame, where ``yy`` is one of 17 (SOFc1), 37 (SOFn1),
                                 57 (SOFi1), 35 (SOFn2), 55 (SOFi2), 36 (SOFn3), 56 (SOFi3) or
                                 58 (SOFf). All eight act alike
EOFt       ``95_7575, B5_7575``  End of frame, terminate
EOFn       ``95_D5D5, B5_D5D5``  End of frame, normal
EOFa       ``95_F5F5, B5_F5F5``  End of frame, abort
EOFni      ``8A_D5D5, AA_D5D5``  End of frame, normal invalid
Idle       ``95_B5B5``           Primitive
R_RDY      ``95_4A4A``           Primitive. Outside a frame it is ignored, as the block only receives
=========  ====================  ================================================================

The SOF type is not used. Whether a frame starts a new sequence is decided
by the exchange table (section 3.1). Words of the sync loss class are
ignored, and inside a frame the first of them cuts the frame off.

2.2  Frame format
-----------------

A frame is an SOF, six header words, 0 to 528 payload words, the CRC word
and an EOF. The front end holds back one word, so the data word just before
the EOF is taken as the CRC and is not payload. Words outside a frame
(ordered sets, invalid words and data words) are ignored.

The header words are given below. Fields marked as unchecked are carried
through the CRC and otherwise ignored.

======  =============  ==============================================================================================
Word    Bits           Field
======  =============  ==============================================================================================
W0      ``[31:24]``    R_CTL, unchecked
W0      ``[23:0]``     D_ID, unchecked
W1      ``[31:24]``    CS_CTL, unchecked
W1      ``[23:0]``     S_ID, part of the exchange key
W2      ``[31:24]``    TYPE, unchecked
W2      ``[23:0]``     F_CTL. Bit 19 is End_Sequence, bits 1:0 are the fill byte count, the other bits are unchecked
W3      ``[31:24]``    SEQ_ID, part of the exchange key
W3      ``[23:16]``    DF_CTL, unchecked
W3      ``[15:0]``     SEQ_CNT
W4      ``[31:16]``    OX_ID, part of the exchange key
W4      ``[15:0]``     RX_ID, unchecked
W5      ``[31:0]``     Parameter, always taken as the relative offset in bytes
======  =============  ==============================================================================================

The byte count of a frame is 4 times its payload words less the fill byte
count. A frame without payload words has a byte count of 0 whatever its fill
field.

2.3  CRC
--------

The CRC word must equal the CRC-32 of IEEE 802.3 (polynomial
``0x04C11DB7``, input and output reflected, initial value ``0xFFFFFFFF``,
final complement) computed over the bytes of the six header words and the
payload words, taken in wire order (``data[31:24]``, ``[23:16]``,
``[15:8]``, ``[7:0]`` of each word). The CRC word holds that value as a
32-bit integer with bit 31 in ``data[31]``. This is the value that the zlib
``crc32`` function returns. As a check, the bytes of the ASCII string
``123456789`` give ``0xCBF43926``.

2.4  Frame end
--------------

Every frame ends in one of the ways listed below. A good end commits the
frame to its sequence. Every other end rolls the frame back, so its payload
is dropped, its new pages are freed and its entry is left as it was before
the frame.

==========================================================  =========  ==========================================
Frame end                                                   Outcome    Counted in
==========================================================  =========  ==========================================
EOFn or EOFt, 6 header words seen, CRC good                 good       ``x_GOOD``
EOFa                                                        roll back  ``x_ROLLBACK``
EOFni                                                       roll back  ``x_ROLLBACK``
EOFn or EOFt with a bad CRC                                 roll back  ``x_ROLLBACK``
EOF after fewer than 6 header words (runt)                  roll back  ``x_ROLLBACK``
SOF inside the frame                                        cut off    ``x_ROLLBACK``, the SOF starts a new frame
Idle, R_RDY or other primitive inside the frame             cut off    ``x_ROLLBACK``
Invalid word inside the frame                               cut off    ``x_ROLLBACK``
``pcs_x_sync`` low inside the frame                         cut off    ``x_ROLLBACK``
A 536th data word after the SOF (too long)                  cut off    ``x_ROLLBACK``
No free page for the next payload word                      cut off    ``x_ROLLBACK``
Line FIFO full (section 2.6)                                cut off    ``x_ROLLBACK``
Line reset, or the link closing, before the frame's lookup  dropped    not counted
Line reset after the frame's lookup (section 9.2)           roll back  ``x_ROLLBACK``
==========================================================  =========  ==========================================

After a cut-off the rest of the frame is outside a frame and is ignored up
to the next SOF. A frame that ends, or is cut off, before its second data
word (SOF, W0, Idle for example) has passed no header word to the core. It is
dropped by the front end, counted nowhere, and its R_RDY is sent as usual.

A frame can also be discarded by the core at its header, for a sequence
error or a full exchange table (section 3). A discarded frame takes no
pages, is counted in ``x_DISCARD`` only, whatever its end (a line reset
after its lookup included), and gets its R_RDY as usual.

2.5  Credits and R_RDY
----------------------

After a line reset the sender on each port holds 3 credits (BB_credit).
Each SOF that the front end receives uses one of them, and exactly one R_RDY
is sent for it, whether the frame is committed, rolled back, cut off,
discarded or dropped. The one exception is an SOF that arrives while 3
R_RDYs are already owed on that port. It is a sender protocol error, and
that frame is dropped whole, gets no R_RDY and is counted nowhere.

An R_RDY is sent by raising ``pcs_x_r_rdy`` for one line cycle. Pulses can
come in consecutive line cycles, and each pulse stands for one R_RDY.

For a frame that the core sees, the R_RDY is sent once the core releases the
credit. The core releases it when the frame has ended and the store has room
for a further maximum frame (section 3.4). When the conditions of section
3.4 hold at the frame's end, the R_RDY pulse starts at most 32 line cycles
after the EOF (or the word that cut the frame off) is on ``pcs_x_data``,
unless a frame end of the other port takes the only release that the
conditions allow (section 3.4). Otherwise it follows when pages come free.
Credits of one port are counts, so they are released in frame order. Two
releases in adjacent core cycles give two pulses, which are never merged.

For a frame that the front end drops, the front end sends the R_RDY itself,
at most 16 line cycles after the word that ends the frame. As a result, once
every frame has ended and the store has room, each sender is back at 3
credits.

2.6  Frame rate and line FIFO
-----------------------------

Each front end passes its frames to the core through a line FIFO of 16
words. The core keeps up with both ports at full line rate, with frames of
any size back to back, when at least six words (Idles or other primitives)
separate an EOF from the next SOF, as a Fibre Channel transmitter sends
them, and when the host serves descriptors and pages as section 3.7 gives.
The Specification derives the FIFO depth for this gap.

Shorter gaps are a sender error, and the RTL's line FIFO margin assertion
may fail on them in simulation. If a sender keeps to shorter gaps for long,
a line FIFO can fill. The front end keeps one FIFO word for the end of the
frame, so it then cuts the frame off (counted in ``x_ROLLBACK``) and ignores
the rest of it. A frame whose first header word already finds no room is
dropped by the front end and gets its R_RDY from it. Neither happens with
the gaps given above. The core takes a header's row read at most 1 core
cycle after the header is complete, and a segment cut never starts while a
header or the end of a frame is under way. The Specification, section 11.1,
gives the longest time that a word stays in the FIFO, which keeps the FIFO
two words below the limit. In releases 1.1 and 1.2 a header could wait 7
cycles, and the budget counted one word more than the depth.


3  Sequence assembly
====================

3.1  Exchange table
-------------------

The exchange table has ``EXCHANGES`` entries (42 in this build). Each entry
holds one sequence of one port. The key of an entry is
``{port, S_ID, OX_ID, SEQ_ID}``, so each port matches only its own entries.
The same sequence received on both ports is assembled twice, in two entries,
and delivered twice. The port field of the descriptor lets the host drop the
copy it does not need.

An entry is free, open or closed.

* A frame whose key matches no open entry is the first frame of a new
  sequence. It takes a free entry, which becomes open. If no entry is free,
  the frame is discarded and counted in ``x_DISCARD``.
* An open entry matches the later frames of its sequence.
* An open entry is closed when its sequence ends (section 3.6). A closed
  entry matches no frame. Its final descriptor is queued for the host.
* A closed entry is freed when the host accepts the last word of its final
  descriptor.
* An open entry whose first frame does not commit, and which therefore holds
  no committed frame, is freed when that frame ends.

A frame of a sequence whose entry is closed finds no open entry, so it
starts a new sequence in another entry.

3.2  Sequence checks
--------------------

The first frame of a sequence may carry any SEQ_CNT and any relative offset.
Its relative offset becomes the start offset of the sequence's data. Every
later frame is checked against the last committed frame of its entry. The
frame is discarded, and the sequence marked in error, when one of these
holds:

* SEQ_CNT is not the last committed SEQ_CNT plus 1, modulo 65,536,
* the relative offset is not the last committed offset plus that frame's
  byte count, modulo 2^32,
* the relative offset less the start offset is not a multiple of 4.

A rolled-back frame changes nothing in its entry and does not mark an error.
The frames after it are then out of order and are discarded by these checks.
A frame that fails these checks marks the error only if its end is good,
and counts in ``x_DISCARD`` whatever its end.
A frame that passes the checks commits even in a sequence that is marked in
error. The error mark stays until the final descriptor, which reports it.
Note that a frame with fill bytes, other than the last of its sequence,
makes the next frame fail the third check.

3.3  Payload placement
----------------------

The data of an entry starts at byte 0 of its first page. The payload word
with index ``i`` in a frame (from 0) is word ``j = (relative offset - start
offset) / 4 + i`` of the entry's data, with the difference taken modulo
2^32. It is stored unchanged in 64-bit word ``j / 2`` of the entry's chain
of pages, in bits ``[31:0]`` for even ``j`` and ``[63:32]`` for odd ``j``.
The chain page is ``(j / 2) / 8`` and the word in that page is ``(j / 2) mod
8``.

As a result, byte ``b`` of a descriptor's data is in chain page ``b / 64``,
64-bit word ``(b mod 64) / 8``, at bits ``[8 x q + 7 : 8 x q]`` of
``host_rd_data``, where ``q = 4 x h + 3 - (b mod 4)`` and
``h = (b / 4) mod 2``. Byte 0 is ``host_rd_data[31:24]`` of the first word of
the first page.

3.4  Page backing and credit release
------------------------------------

The core holds back enough free pages for every credit that the senders
hold, 33 pages each, which is one maximum frame. It uses these figures:

* ``F``, the free pages (never used, or freed and not yet taken again),
* ``H``, the credits held by the senders as the core counts them, that is
  3 per port less the frames of that port that the core has seen and whose
  credit it has not yet released,
* ``R = 33 x H + sum over frames in flight of (33 - pages the frame has
  taken)``, the reserve,
* ``W``, the credits withheld on both ports (frames that have ended and
  whose credit is not yet released),
* ``E``, the free exchange entries.

A frame is in flight from the cycle its first word reaches the core until
its end is processed. A frame in the line FIFO that the core has not yet
seen counts in ``H``. Every credit is held by a sender, used by a frame in
flight, or withheld, so ``H`` plus the frames in flight is ``6 - W``.

A frame that has ended has its credit withheld until both conditions hold:

* ``F - R >= 33``,
* ``E >= 7 - W``, that is one free entry beyond every credit that is held or
  in flight, but only while a final descriptor is queued and not yet fully
  accepted by the host. With no final descriptor waiting, entries do not
  hold back credits.

Each release raises ``H`` by one. When both ports have a withheld credit and
the conditions allow only one release, the port that was not served last is
served first.

After a line reset the senders hold 3 credits each whatever the store holds,
so ``F`` can be below ``R``. The core then still never hands out a page that
is not free. A frame that needs a page when none is free is cut off and
rolled back, and credits are withheld until the conditions above hold again.

3.5  Segments
-------------

A long sequence can fill the store before its last frame arrives. The core
then delivers its committed data in parts. Let ``D`` be the pages in
descriptors that are queued, being sent, or held by the host and not yet
returned, and ``P`` the pages that the frames in flight have taken. A
segment is cut when

* ``F + D < 231 - P``, and
* an open entry has no frame in flight and holds at least one full page of
  committed data.

Of those entries, the one with the most committed pages is cut (between
equal entries the choice is free). The cut takes every full page from the
head of the chain. A page that is part filled stays as the first page of the
entry's chain, and the start offset of the entry moves on by 64 bytes for
each page cut. The cut pages go out in a segment descriptor (``last`` low),
and ``D`` grows by their number. Cuts are made one at a time and the
condition is tested again after each. No segment is cut in HOLD (section
9.3). From release 1.5 a cut gives way to every header, and it waits while a
final descriptor that may go first is sent, for 2 core cycles after each
frame end and each segment, and while a port carries the frame after one
whose end a cut delayed. A wanted cut is made within 48 core cycles of the
cycles in which only frames hold it, and at most one final descriptor is
sent ahead of it. Where its entry has a frame in flight by then, the cut
waits until that frame ends (section 3.7 gives the waits).

Releases 1.3 and 1.4 start a cut at least 64 core cycles after the
previous one, and not while either port is inside a frame header or holds
the end of a frame.

Release 1.1 cut a segment when ``(F - R) + D < 33``. The two rules agree
while no credit is withheld. With withheld credits the rule of release 1.1
waits for 33 pages more per credit, and the present rule does not. Since
``F``, ``D``, ``P`` and the committed pages of open chains add up to 256, a
segment is wanted whenever the open chains hold more than 25 committed
pages. While long sequences arrive on both ports, segment descriptors
therefore come sooner and more often than in release 1.1, and each is
shorter. The host must read and return their pages as section 3.7 gives, or
the ports fall below line rate.

3.6  End of a sequence
----------------------

A sequence ends, and its entry is closed, in one of three ways.

* A frame with End_Sequence commits. The final descriptor holds the data
  committed since the last segment, and its error flag shows whether the
  sequence was marked in error.
* A frame with End_Sequence that has a good end (EOFn or EOFt, CRC good, 6
  header words) is discarded for a sequence error. The final descriptor has
  the error flag set and covers the committed data.
* The entry sees no frame activity for the idle timeout. The final
  descriptor has the timeout flag set, and the error flag if the sequence was
  marked in error. It covers the committed data, which can be 0 pages.

Frame activity is a frame of the entry starting or ending. The tick period
``T`` is set by the ``TIMEOUT`` register in core cycles (0 turns the timeout
off). An open entry with no frame past its lookup times out between ``3 x
T`` and ``4 x T`` core cycles after its last activity. Closed entries never
time out.

The host returns every page of every descriptor, error and timeout
descriptors included.

3.7  Host service and line rate
-------------------------------

The senders keep line rate only while the host reads and returns pages fast
enough, because pages that the host holds back cannot back credits (section
3.4). Both ports of maximum frames at line rate need 528 reads in the 611
core cycles of one frame on each port, 86% of the read port. The line rate
that the cycle model of the block gives for both ports sending back to back,
in sequences of 1 to 16 frames, is given below for three kinds of host
service (runs 028 and 035). For releases 1.2 to 1.4 port B started 0 to 540
line cycles after port A, in steps of 5 and 10, and each figure is the
lowest over those phases. For release 1.5 the first kind of host was run
at every phase from 0 to 542 line cycles at both sampling phases of the
FIFO pointers, and the other two with the ports in step only.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Frames and host service
     - Release 1.2
     - Releases 1.3 and 1.4
     - Release 1.5
   * - Minimum frames (no payload), any of the three kinds of host service
       below
     - 100%
     - 100%
     - 100%
   * - Maximum frames, every descriptor taken as soon as it is offered, one
       read every cycle, each page returned once read
     - 100%
     - 98% to 100%
     - 100%
   * - Maximum frames, every page of a descriptor read before the next
       descriptor is taken, each page returned once read
     - 86% to 87%
     - 84% to 87%
     - 86% to 87% (in step)
   * - Maximum frames, every page of a descriptor read before the next
       descriptor is taken, the pages returned once the whole descriptor is
       read
     - 77% to 79%
     - 70% to 79%
     - 77% to 79% (in step)

The first kind is the host of the testbench. With release 1.5 it keeps line
rate at every phase of the two ports, and no descriptor holds more than two
maximum frames of one port (66 pages). Where the frame ends of the two
ports fall within a few cycles of each other, only one chain is cut at that
pair and the other at the next, so descriptors alternate between one and
two frames.

With releases 1.3 and 1.4 the host of the testbench keeps line
rate with the ports in step and with frame ends more than about 55 line
cycles apart. In between (port B 5 to 50 line cycles behind port A, or 13 to
43 ahead of it, in the phases tried) the trigger wants both chains cut
within a few cycles, and the spacing of 64 core cycles holds the second cut
until the next frame of that port is in flight. That chain is cut only after
one or more further frames, so its descriptors are longer and the releases
fall behind. With port B 5 to 50 line cycles behind, the workload run of the
testbench gives 99% in the model, against 100% with release 1.2 and the 100%
that run 023 measured on the RTL.

A host that reads every page of a descriptor before it takes the next
leaves the read port idle while the chain walk of the next descriptor runs,
3 core cycles a page beyond its first 8 pages, so it reaches at most 8 reads
in 11 cycles. The host then sets the line rate, and the spacing of release
1.3 takes up to 3 points more at the phases above. A host that must keep up with long sequences on both ports should therefore
take each descriptor as soon as it is offered, read a word every cycle and
return each page as soon as it has read it.

In releases 1.3 and 1.4, besides the spacing, a wanted cut waits while a
header is open or an end word is held on either port (section 3.5). The hold of a cut counts the
cycles of its wait in which no other descriptor was under way or pending
and the spacing had run out, so that only the frames kept it back: open
headers, held end words, frame ends and lookups in the slot, and the 2
cycles after a frame end. For minimum frames an open chain of one maximum
frame is left on port A, which the trigger wants cut while both ports send,
with port B 0 to 14 line cycles behind port A. The RTL moves a port to its
end state before it takes the end word, which the model adds only as an
option. The next table gives the hold in core cycles in both forms.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Frames on both ports
     - End word taken at once
     - With the end state
   * - Maximum frames, sequences of 1 to 16 frames
     - 9
     - 9
   * - Minimum frames, sequences of 2 to 16 frames
     - 6
     - 24
   * - Minimum frames, sequences of one frame
     - 6
     - no bound

With the end state, one-frame sequences of minimum frames on both ports, port
B 10 line cycles behind port A, hold the cut for as long as they arrive: in
192 frames a port the cut never started, and the chain was delivered with its
sequence's end. Headers and end words held it in 1,138 of those cycles, and
the final descriptors of the one-frame sequences took the cycles between
them. Minimum frames take no pages, so line rate is kept while the cut waits.
With release 1.5 the hold is at most 4 core cycles in every case above and
at every phase, and at most 2 where one port sends one-frame sequences of
minimum frames against long sequences of maximum frames on the other, with
or without the end state (run 035).

A descriptor holds at most the committed chain of one entry. A segment is
cut once the open chains hold more than 25 committed pages, and a maximum
frame adds at most 33 pages, so a chain that is cut at the frame end that
takes it past 25 pages holds at most 58 pages. A cut that is delayed until
the entry's next frame has started waits for that frame's end, and the chain
then holds that frame as well. In the cycle model the largest descriptor is
66 pages with releases 1.2 and 1.5 and 165 pages, five maximum frames, with
releases 1.3 and 1.4 and the first kind of host.


4  Descriptor stream
====================

4.1  Handshake
--------------

A descriptor is a sequence of 64-bit words on ``host_dsc_data``, each passed
when ``host_dsc_valid`` and ``host_dsc_ready`` are both high at a rising edge
of ``core_clk``. Once ``host_dsc_valid`` is high it stays high, with the data
and ``host_dsc_last`` unchanged, until the word is taken. It can be low
between two words of one descriptor. Words of different descriptors are
never interleaved. The host can hold ``host_dsc_ready`` low for as long as it
needs. ``host_dsc_valid`` stays low during a core reset and in the HOLD state
(section 9.3). ``host_dsc_data`` and ``host_dsc_last`` are undefined while
``host_dsc_valid`` is low.

A descriptor has two header words and ``ceil(page count / 8)`` page-list
words, so it has 2 to 34 words. ``host_dsc_last`` is high on every word of a
final descriptor and low on every word of a segment descriptor.

4.2  Word layouts
-----------------

Word 0 identifies the sequence, as the table below gives.

===========  =====================================================
Bits         Field
===========  =====================================================
``[23:0]``   S_ID
``[39:24]``  OX_ID
``[47:40]``  SEQ_ID
``[48]``     Port, 0 for A and 1 for B
``[49]``     Last, equal to ``host_dsc_last``
``[50]``     Sequence error, in final descriptors only (0 in segments)
``[51]``     Timeout, in final descriptors only (0 in segments)
``[63:52]``  0
===========  =====================================================

Word 1 gives the size and place of the data, as the table below gives.

===========  ====================================================================
Bits         Field
===========  ====================================================================
``[15:0]``   Byte count of this descriptor, 0 to 16,384
``[24:16]``  Page count, 0 to 256, equal to ``ceil(byte count / 64)``
``[31:25]``  0
``[63:32]``  Relative offset of byte 0 of the first page (the start offset)
===========  ====================================================================

Page ``i`` of the descriptor (``i`` from 0) is in page-list word
``2 + i / 8``, at bits ``[8 x (i mod 8) + 7 : 8 x (i mod 8)]``, so page-list
word ``2 + k`` is laid out as the table below gives. Unused slots of the last
page-list word are 0.

===========  ===============================================
Bits         Field
===========  ===============================================
``[7:0]``    Page ``8 x k``
``[15:8]``   Page ``8 x k + 1``
``[23:16]``  Page ``8 x k + 2``
``[31:24]``  Page ``8 x k + 3``
``[39:32]``  Page ``8 x k + 4``
``[47:40]``  Page ``8 x k + 5``
``[55:48]``  Page ``8 x k + 6``
``[63:56]``  Page ``8 x k + 7``
===========  ===============================================

The data of a descriptor starts at byte 0 of its first page and runs for the
byte count through its pages in list order. A segment descriptor always has a
byte count of 64 times its page count. Bytes past the byte count in the last
page are undefined.

4.3  Order and ownership
------------------------

The descriptors of one sequence are sent in data order: its segments as
they are cut, then its final descriptor. The order between sequences is
free. Final descriptors go before segments, lowest exchange entry first,
but once a final has started while a segment is wanted, that segment goes
before any further final (section 3.5). The pages of a descriptor
become host-owned when its last word is accepted, and stay host-owned until
the host returns them. The core never writes a host-owned page.


5  Read port
============

The host reads the store in 64-bit words. The address is
``host_rd_addr = {page[7:0], word[2:0]}``. A request is taken when
``host_rd_valid`` and ``host_rd_ready`` are both high at a rising edge of
``core_clk``. ``host_rd_ready`` is high in every cycle outside a core reset,
so one request can be taken each cycle. The read data has no back-pressure.

If a request is taken at rising edge ``n``, ``host_rd_data_valid`` is high
and ``host_rd_data`` holds the word in the cycle that ends at rising edge
``n + 4``. In every other cycle ``host_rd_data_valid`` is low and
``host_rd_data`` is undefined.

The host must read only host-owned pages. A read of a page that is not
host-owned still gets its response at the same latency, with undefined data,
and sets ``STATUS.READ_ERR``.

A request whose response would fall in a core reset gets no response, and
``host_rd_data_valid`` is low during a core reset.


6  Page return
==============

The host gives each page of a descriptor back once it has read it, one page
per transfer on ``host_ret_page``. A transfer is taken when
``host_ret_valid`` and ``host_ret_ready`` are both high at a rising edge of
``core_clk``. ``host_ret_ready`` can be low for a few cycles while the page
link table is busy, but never for more than 16 core cycles in a row outside
a core reset.

The outcome of a return is given below. A page is not host-owned when it was
returned before, was never delivered, or is in a descriptor whose last word
has not yet been taken.

======================  ============================================================
Returned page           Outcome
======================  ============================================================
Host-owned              Becomes free and is no longer host-owned
Not host-owned          Ignored, sets ``STATUS.RETURN_ERR``
Any page in HOLD        Ignored, no error
======================  ============================================================


7  Interrupt
============

``host_irq`` is a level output on ``core_clk``. It is high while any enabled
cause is set:

``host_irq = (IRQ_ENABLE.HOLD & STATUS.HOLD) | (IRQ_ENABLE.READ_ERR &
STATUS.READ_ERR) | (IRQ_ENABLE.RETURN_ERR & STATUS.RETURN_ERR)``

A read or return that sets ``READ_ERR`` or ``RETURN_ERR`` sets it at most 2
core cycles after it is taken.

It is low during a core reset. A change of ``STATUS`` shows on ``host_irq``
within 2 core cycles, and a write to ``IRQ_ENABLE`` within 16 ``apb_clk``
cycles after the access completes.


8  Registers
============

8.1  Access
-----------

The registers are 32 bits wide at word addresses. Bits ``[1:0]`` of
``apb_paddr`` are ignored. Unmapped addresses read as 0 and ignore writes,
without an error. Bits not listed read as 0 and ignore writes.

Registers of the APB domain (``ID``, ``CTRL``, ``TIMEOUT``, ``IRQ_ENABLE``)
complete without a wait state. Registers of the core domain, marked "core"
in the map, are read through a request and acknowledge crossing.
``apb_pready`` stays low until the value arrives, with at most 15 wait
states. All fields of one core register are sampled in the same core cycle.
Writes to core registers are ignored at once, without an error.

While the core is in reset, a read of a core register completes with
``apb_prdata`` 0 and ``apb_pslverr`` high, also with at most 15 wait states.
A read that is under way when the core reset starts completes either with
the value or with this error. ``apb_pslverr`` is low for every other access
except the ``CTRL`` write below.
``apb_prdata`` is defined only in the cycle in which a read completes.

``CTRL`` writes and changes of ``TIMEOUT`` and ``IRQ_ENABLE`` cross to the
core and take effect there within 16 ``apb_clk`` cycles after the access
completes. Writes take effect in the order in which they complete. Reads
cross separately, so a read of a core register sees the effect of a write
only if it starts 16 ``apb_clk`` cycles or more after that write completed.
A ``CTRL`` write during a core reset, or before the APB side sees the core
out of reset (section 9.5), completes without a wait state with
``apb_pslverr`` high and has no effect. A ``CTRL`` write whose setup phase
is the last cycle before the APB side sees a core reset completes without
the error, and has no effect either.

8.2  Register map
-----------------

The register map is given below. Offsets are byte addresses. Reset values of
core registers are the values after a core reset.

==========  ===============  ======  ===============  ================================================
Offset      Name             Access  Reset            Description
==========  ===============  ======  ===============  ================================================
``0x000``   ``ID``           RO      ``0x4643_5258``  Block identifier ("FCRX")
``0x004``   ``CTRL``         WO      0                Commands, reads as 0
``0x008``   ``TIMEOUT``      RW      ``0x0010_0000``  Idle timeout tick
``0x00C``   ``IRQ_ENABLE``   RW      ``0x0000_0007``  Interrupt enables
``0x010``   ``STATUS``       RO      see fields       Core state and sticky errors (core)
``0x014``   ``RESOURCES``    RO      see fields       Free pages and free entries (core)
``0x018``   ``CREDITS``      RO      0                Withheld credits (core)
``0x020``   ``A_GOOD``       RO      0                Frames committed on port A (core)
``0x024``   ``A_ROLLBACK``   RO      0                Frames rolled back on port A (core)
``0x028``   ``A_DISCARD``    RO      0                Frames discarded on port A (core)
``0x030``   ``B_GOOD``       RO      0                Frames committed on port B (core)
``0x034``   ``B_ROLLBACK``   RO      0                Frames rolled back on port B (core)
``0x038``   ``B_DISCARD``    RO      0                Frames discarded on port B (core)
``0x040``   ``SEQUENCES``    RO      0                Final descriptors accepted by the host (core)
``0x044``   ``SEGMENTS``     RO      0                Segment descriptors accepted by the host (core)
``0x048``   ``TIMEOUTS``     RO      0                Entries closed by the idle timeout (core)
==========  ===============  ======  ===============  ================================================

8.3  Fields
-----------

The fields of ``CTRL`` are listed below. Each bit acts when written as 1.
Bits written together act in the same core cycle.

=====  ===================  ==============================================================
Bit    Name                 Action
=====  ===================  ==============================================================
0      ``RESUME``           Leaves the HOLD state. No effect outside HOLD
1      ``CLEAR_STATUS``     Clears ``STATUS.READ_ERR`` and ``STATUS.RETURN_ERR``
2      ``CLEAR_COUNTERS``   Clears every counter register
=====  ===================  ==============================================================

The fields of ``TIMEOUT`` and ``IRQ_ENABLE`` are listed below.

==============  ==========  =============  ==========================================================
Register        Bits        Reset          Field
==============  ==========  =============  ==========================================================
``TIMEOUT``     ``[23:0]``  ``0x10_0000``  Idle timeout tick ``T`` in core cycles, 0 turns it off
``IRQ_ENABLE``  ``[0]``     1              Enable for ``STATUS.HOLD``
``IRQ_ENABLE``  ``[1]``     1              Enable for ``STATUS.READ_ERR``
``IRQ_ENABLE``  ``[2]``     1              Enable for ``STATUS.RETURN_ERR``
==============  ==========  =============  ==========================================================

The fields of the core registers are listed below.

=============  ===========  =================  =============================================================
Register       Bits         After core reset   Field
=============  ===========  =================  =============================================================
``STATUS``     ``[0]``      1                  ``HOLD``, the core sends no descriptor until ``CTRL.RESUME``
``STATUS``     ``[1]``      0                  ``READ_ERR``, sticky, a read of a page that was not host-owned
``STATUS``     ``[2]``      0                  ``RETURN_ERR``, sticky, a return of a page that was not host-owned
``STATUS``     ``[3]``      0                  ``LINK_UP``, the line domain is out of reset as the core sees it
``RESOURCES``  ``[8:0]``    256                Free pages ``F``, 0 to 256
``RESOURCES``  ``[21:16]``  ``EXCHANGES``      Free exchange entries ``E``
``CREDITS``    ``[1:0]``    0                  Port A frames ended with their credit withheld, 0 to 3
``CREDITS``    ``[9:8]``    0                  Port B frames ended with their credit withheld, 0 to 3
counters       ``[15:0]``   0                  Count, wrapping at 65,536
=============  ===========  =================  =============================================================

A frame is counted in exactly one of ``x_GOOD``, ``x_ROLLBACK`` and
``x_DISCARD`` when the core processes its end. A frame discarded at its
header counts only in ``x_DISCARD``, whatever its end. ``SEQUENCES`` and
``SEGMENTS`` count when the last word of the descriptor is accepted.
``TIMEOUTS`` counts when the entry is closed. If an error occurs in the core
cycle in which ``CLEAR_STATUS`` acts, its bit stays set. If a counted event
occurs in the cycle in which ``CLEAR_COUNTERS`` acts, the order is free, so
the counter reads 0 or the events of that cycle afterwards. ``TIMEOUTS``
adds every entry that closes in a cycle.


9  Resets
=========

9.1  Reset pulse and clocks
---------------------------

Each reset must be held low for at least 160 ns, which is 8 cycles of the
slowest clock (``apb_clk``), so that the other domains see it. All three
clocks must run while any reset is low and after it is released. The resets
can be asserted and released in any order and can overlap. At power-on all
three are asserted together. After a core reset the core is in HOLD, so
software configures ``TIMEOUT`` and ``IRQ_ENABLE`` and then writes
``CTRL.RESUME``.

The link between a front end and the core is open while the line domain and
the core are both out of reset. While it is closed, the front ends drop whole
frames and send their R_RDYs themselves (section 2.5). A frame whose SOF came
while the link was closed is dropped to its end, even if the link opens
meanwhile. ``STATUS.LINK_UP`` shows the core's view of the link.

9.2  Line reset alone
---------------------

During a line reset both front ends ignore their words and hold
``pcs_a_r_rdy`` and ``pcs_b_r_rdy`` low, and both line FIFOs are emptied.
The core sees the link close, rolls back the frames past their lookup
(counted in ``x_ROLLBACK``, or in ``x_DISCARD`` for a frame discarded at its
header) and drops the others uncounted. It forgets the credits it was
withholding and keeps everything it has committed. Open entries stay open
and can time out. Descriptors, reads, page returns and the registers go on
as usual, and ``STATUS.LINK_UP`` reads 0 until the link opens again.

After the line reset each sender holds 3 credits again. The store may then
hold fewer than ``R`` free pages, and section 3.4 gives what follows.

9.3  Core reset alone
---------------------

A core reset empties the store, the exchange table and the descriptor queue.
Every page becomes free and no page is host-owned. ``STATUS``, ``RESOURCES``,
``CREDITS`` and the counters take their reset values. The core's copy of
``TIMEOUT`` and ``IRQ_ENABLE`` returns to the reset values. The APB side sends
its current values again once it sees the core out of reset, and the core has
them at most 16 ``apb_clk`` cycles after ``core_rst_n`` rises.

During the reset ``host_dsc_valid``, ``host_rd_ready``,
``host_rd_data_valid``, ``host_ret_ready`` and ``host_irq`` are low. The link
is closed, so the front ends drop whole frames and send the R_RDYs for every
credit that they owe, those of frames that the core had seen included. Each
sender gets all 3 of its credits back within 16 line cycles after the reset
starts.

After the reset the core is in HOLD. It takes frames and assembles
sequences, but queues its descriptors without sending them until
``CTRL.RESUME`` is written, and cuts no segment, so the first descriptor of
a long sequence after RESUME can hold up to 256 pages. While in HOLD the
core ignores page returns without an error, and a read sets
``STATUS.READ_ERR``, because no page is host-owned. With the default
``IRQ_ENABLE``, ``host_irq`` is high during HOLD. Pages that the host held
before the reset belong to no descriptor after it, and the host must drop
them before it writes ``RESUME``.

9.4  APB reset alone
--------------------

An APB reset returns ``TIMEOUT`` and ``IRQ_ENABLE`` to their reset values.
The core takes these values at the latest 16 ``apb_clk`` cycles after the APB
domain leaves reset, and it may take them earlier, during the reset. Traffic, the store, the core registers
and the counters are not affected. During the reset ``apb_pready`` and
``apb_pslverr`` are low and ``apb_prdata`` is 0. A read of a core register
that was under way when the reset started is abandoned.

9.5  First cycles after a reset
-------------------------------

The first transfers after each reset have the outcomes below.

=================  ============================================================================================
Reset              First transfers after its release
=================  ============================================================================================
Line reset         Words in the first 4 line cycles after ``line_rst_n`` rises may be ignored, so the sender
                   must not send an SOF in them. From the 5th cycle every word is decoded. The link opens at
                   most 16 line cycles after ``line_rst_n`` rises (with the core out of reset). A frame whose
                   SOF comes before that is dropped and gets its R_RDY from the front end. Every later frame
                   is taken.
Core reset         ``host_rd_ready`` and ``host_ret_ready`` rise at most 4 core cycles after ``core_rst_n``
                   rises. A read or return offered in the first cycle that they are high is taken (the read
                   sets ``READ_ERR``, the return is ignored). ``host_dsc_valid`` stays low until
                   ``CTRL.RESUME``. The link opens at most 16 line cycles after ``core_rst_n`` rises (with the
                   line domain out of reset). The APB side sees the core out of reset at most 6 ``apb_clk``
                   cycles after ``core_rst_n`` rises. A core register read that starts earlier may complete
                   with ``apb_pslverr``, and a ``CTRL`` write before then completes with ``apb_pslverr`` and
                   has no effect.
APB reset          The APB domain leaves reset at most 3 ``apb_clk`` cycles after ``apb_rst_n`` rises. An access
                   whose setup phase is in the 4th cycle or later is served as usual. The master must not start
                   an access earlier. The core has the reset values of ``TIMEOUT`` and ``IRQ_ENABLE`` within
                   16 ``apb_clk`` cycles after the APB domain leaves reset.
=================  ============================================================================================


10  Requests that meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource. Transfers on the host ports that are taken in the same
core cycle act in this order: reads, then page returns, then descriptor
words. A page therefore becomes host-owned in the cycle after the last word
of its descriptor is taken.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One key on both ports
     - Two entries, one per port. Both sequences are assembled and delivered,
       each with its port bit. The order of the two headers in the core is
       free.
   * - Both ports start a sequence with one entry free
     - Which port gets the entry is free. The other frame is discarded as
       table full.
   * - Read of a page that is not host-owned
     - Undefined data at the usual latency, ``READ_ERR`` set.
   * - Read and return of one page in the same cycle
     - The read comes first. It returns the stored data and sets no error.
   * - Read of a page in the cycle after its return
     - Undefined data, ``READ_ERR`` set.
   * - Read of a page in the cycle in which its descriptor's last word is
       taken
     - The page is not yet host-owned. Undefined data, ``READ_ERR`` set.
   * - Return of a page twice
     - The second return is ignored and sets ``RETURN_ERR``, unless the page
       was delivered again between the two.
   * - Return of a page never delivered
     - Ignored, ``RETURN_ERR`` set.
   * - Return of a page in the cycle in which its descriptor's last word is
       taken
     - The page is not yet host-owned. The return is ignored and sets
       ``RETURN_ERR``, and the page then becomes host-owned.
   * - Read and store write on one store address
     - Undefined read data. In correct use they never meet, because the host
       reads only host-owned pages and the core never writes those.
   * - Two credit releases in adjacent core cycles
     - Two R_RDY pulses, never merged (section 2.5).
   * - A frame's lookup and the idle timeout of its entry
     - The order is free. A lookup in the timeout's cycle or earlier
       continues the sequence. A later one finds the entry closed, and the
       frame starts a new sequence.
   * - Segment cut and a new frame of the same entry
     - A cut is made only while the entry has no frame in flight. A frame that
       arrives after the cut continues the shortened chain.
   * - Read of a core register during a core reset
     - ``apb_prdata`` 0 with ``apb_pslverr`` high (section 8.1).
   * - ``CTRL`` write during a core reset
     - ``apb_pslverr`` high, no effect (section 8.1).
   * - Error and ``CLEAR_STATUS`` in one core cycle
     - The error bit stays set.
   * - Counted event and ``CLEAR_COUNTERS`` in one core cycle
     - The order is free, so the counter reads 0 or the events of that cycle.

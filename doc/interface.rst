RBF cluster interface
=====================

This document gives what is seen at the ports and registers of the cluster
(``rbf_cluster``) and of the slice partition (``rbf_slice``). It is complete
enough to build a testbench and a reference model from. Sizes that are not
stated here come from the package ``rbf_pkg`` (``LANES`` = 8,
``CHANNEL_CREDITS`` = 32, ``SLOT_LEAD`` = 3).

Every port is synchronous to the clock named in its table and is sampled on
the rising edge. A transfer on a valid and ready pair happens on an edge where
both are high.

Line addressing
---------------

Each slice holds two caches, color (cache 0) and depth (cache 1), of 256 lines
of 64 bytes. A line is named by its cache, its index (8 bits) and its tag
(16 bits). Its words are 32 bits wide, word ``k`` being bits ``32k+31:32k`` of
the line. Half 0 of a line is words 0 to 7 and half 1 is words 8 to 15.

==================  ==========================================
Quantity            Value
==================  ==========================================
DRAM bank           ``index[3:0]``
Write channel       ``index[1:0]`` (the bank's two low bits)
Line byte address   ``{1'b0, cache, tag, index, 6'b0}``
Beat byte address   ``{1'b0, cache, tag, index, half, 5'b0}``
==================  ==========================================

Cluster ports
-------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=======================  ======  ===========  ================================================
Port                     Dir     Clock        Description
=======================  ======  ===========  ================================================
``clk``                  in                   Core clock, 1.35 GHz
``rst_n``                in      async        Core reset, active low
``reg_clk``              in                   Register port clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``            in      async        Register port reset, active low
``test_mode``            in      static       1 in scan shift and capture; enables every clock gate
``test_scan_en``         in      both         Scan shift enable
``test_scan_in[36:0]``   in      both         Chain inputs
``test_scan_out[36:0]``  out     both         Chain outputs
=======================  ======  ===========  ================================================

Chain ``4s+k`` (``k`` = 0 to 3) runs through slice ``s``. Chains 32 to 35 are the
top's ``clk`` chains and chain 36 its ``reg_clk`` chain. The chains are
stitched in the layout. In the RTL, ``test_scan_out`` is driven low and
``test_scan_in`` is unread. Functional tests hold ``test_mode``,
``test_scan_en`` and ``test_scan_in`` at 0.

Fill ports (one per slice, ``N`` = 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ===  =====  ====================================================
Port                      Dir  Clock  Description
========================  ===  =====  ====================================================
``fillN_valid``           in   clk    Beat present
``fillN_ready``           out  clk    Beat accepted on this edge if valid is high
``fillN_addr[25:0]``      in   clk    ``{cache, tag[15:0], index[7:0], half}``
``fillN_data[255:0]``     in   clk    Half line, word 0 (or 8) in bits 31:0
========================  ===  =====  ====================================================

A line is filled as two beats, half 0 then half 1, with no beat of another line
between them on that port. A beat writes its half of the line and marks the
line dirty, and half 0 also writes the tag. A line counts as dirty from the
classification of its half 0 in the slice, two edges after acceptance, also
while that beat waits in the fill queue. Beats of one port are written in the
order in which they were accepted, and a later beat to the same line overwrites
an earlier one. ``fillN_ready`` is registered and is low while the core is in
reset, while the slice's memory BIST is closing or running, and when the
slice's fill queue is nearly full.

Context port
~~~~~~~~~~~~

====================  ===  =====  =========================================================
Port                  Dir  Clock  Description
====================  ===  =====  =========================================================
``ctx_valid``         in   clk    Preemption command present
``ctx_ready``         out  clk    Command accepted on this edge if valid is high
``ctx_id[7:0]``       in   clk    Context number, held in register ``CTX_ID``
``ctx_done``          out  clk    One-cycle pulse when the flush of the accepted command ends
====================  ===  =====  =========================================================

Accepting a command starts a flush. Every line that is dirty at that moment is
written back to DRAM exactly once, together with its metadata record, and the
dirty state of those lines is cleared. ``ctx_ready`` is low from the acceptance
through the cycle in which ``ctx_done`` is high, while the core is in reset,
and while any slice's memory BIST is closing or running. ``ctx_done`` rises
only when every line of the flush and every record beat has left on the write
channels and every channel credit has come back. A flush in which no line is
dirty still ends with a ``ctx_done`` pulse.

A fill beat accepted on the same edge as the command belongs to the flushed
context. Its line is in the snapshot and is flushed with that beat's data. A
fill beat accepted on any later edge belongs to the new context. If it
addresses a line of the flush whose read has not yet issued, it waits until
that read has issued, so the flush carries the old data. The one exception is
the second half of a line whose first half was accepted before the command
(see Hazards).

Write channels (``N`` = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ===  =====  ====================================================
Port                      Dir  Clock  Description
========================  ===  =====  ====================================================
``wchN_valid``            out  clk    Beat present, for one cycle; no ready
``wchN_addr[31:0]``       out  clk    Byte address, 32-byte aligned
``wchN_data[255:0]``      out  clk    Beat
``wchN_strb[31:0]``       out  clk    Byte enables, bit ``b`` for ``data[8b+7:8b]``
``wchN_credit``           in   clk    One pulse returns one beat of receiver space
========================  ===  =====  ====================================================

After a core reset the cluster holds ``CHANNEL_CREDITS`` (32) credits for each
channel, so the receiver must be able to take 32 beats. Each beat sent uses one
credit, and each cycle with ``wchN_credit`` high returns one. A channel sends no
beat while it has no credit, and beats then wait inside the slices; nothing is
dropped. A receiver may return credits in any cycle after the beat, including
the next one.

Every beat goes on the channel given by bits 7:6 of its own address, so that a
memory interleaved by address finds it there. Channel ``N`` therefore carries
the data beats of every line with ``index[1:0]`` = ``N`` and the record beats
of every group whose bank has ``bank[3:2]`` = ``N``. Beats of one line keep
their order (half 0 before half 1). The order between lines, and between a
line and record beats, is free.

Register port
~~~~~~~~~~~~~

=====================  ===  =======  ====================================================
Port                   Dir  Clock    Description
=====================  ===  =======  ====================================================
``csr_req``            in   reg_clk  Request, held high until ``csr_ack`` rises
``csr_ack``            out  reg_clk  Acknowledge
``csr_write``          in   reg_clk  1 for a write; held with ``csr_req``
``csr_addr[15:0]``     in   reg_clk  Byte address of a 32-bit register; held with ``csr_req``
``csr_wdata[31:0]``    in   reg_clk  Write data; held with ``csr_req``
``csr_rdata[31:0]``    out  reg_clk  Read data, valid while ``csr_ack`` is high
=====================  ===  =======  ====================================================

The port is a four-phase handshake: the requester raises ``csr_req`` with
address, data and direction, the cluster performs the access and raises
``csr_ack``, the requester lowers ``csr_req``, and the cluster lowers
``csr_ack``. A new request may start once ``csr_ack`` is low. An access to an
address that is not mapped completes normally, reads 0 and writes nothing. An
address whose bits 1:0 are not 0 is not mapped.

Output data
-----------

Data beats
~~~~~~~~~~

A line is sent either compressed, as one beat at the address of its half 0, or
raw, as two beats at the addresses of its halves. Data beats have every strobe
bit set. Each lane computes ``delta_i = word_i - word_0`` (32-bit wrapping
subtraction) for words 1 to 15. A delta fits ``W`` bits when it equals the
sign extension of its own low ``W`` bits; a delta fits 0 bits when it is zero.
The line takes the smallest ``W`` of 0, 4, 8 and 12 that every delta fits.

=============  ======  =======  ============================================================
Format         Code    Beats    Beat contents
=============  ======  =======  ============================================================
raw            0       2        Half 0, then half 1, unchanged
delta0         1       1        Bits 31:0 word 0, every other bit 0
delta4         2       1        Bits 31:0 word 0, delta ``i`` in bits ``32+4(i-1)`` upward
delta8         3       1        The same with 8-bit deltas
delta12        4       1        The same with 12-bit deltas (212 bits used)
=============  ======  =======  ============================================================

Unused bits of a compressed beat are 0.

Record beats
~~~~~~~~~~~~

Every flushed line has an 8-bit metadata record, ``{1'b1, 3'b000, size - 1,
format[2:0]}``, where size is the number of beats (1 or 2). Its byte address is
``{META_BASE[31:25], cache, tag, index[3:0], index[7:4]}``, so the 16 records of
one (cache, tag, bank) group lie in 16 adjacent bytes and a tile's record never
moves. A record beat carries records of one group only. Its address is
``{META_BASE[31:25], cache, tag, index[3:1], 5'b0}``; the group takes bytes 0 to
15 of the beat when ``index[0]`` is 0 and bytes 16 to 31 when it is 1, byte
``index[7:4]`` (plus 16) holding the record of that line. Strobe bits are set
exactly for the records that the beat carries, so records of lines that were not
flushed keep their earlier value in DRAM. Other data bits are 0.

Each line's record is sent once per flush. A group's records may be split over
several beats (the group is closed when its slice moves to other tags or
banks), but no record is sent twice and none is lost. A record beat goes on the
write channel of its own address, ``bank[3:2]``, which is in general not the
channel of the lines whose records it carries.

Example: color line tag 0x0100, index 0x29 is flushed in format delta4. Its
record 0x82 is written to byte ``{META_BASE[31:25], 0, 0x0100, 0x9, 0x2}``. Its
record beat has address ``{META_BASE[31:25], 0, 0x0100, 3'b100, 5'b0}``, and the
byte sits at offset 16 + 2 = 18 with ``strb[18]`` set.

Flush order and rate
--------------------

Bank slots
~~~~~~~~~~

A flush runs in slots ``t`` = 0 to 15, starting at 0. In slot ``t`` slice ``s``
reads only lines of bank ``(s mod 4 + 8 (s div 4) + t) mod 16``. Within a bank a
slice reads color lines before depth lines, each in increasing ``index[7:4]``.
A line whose half 1 is not yet written when its turn comes is passed over and
read once it is written, ahead of the lines of its bank still unread then. For
example, take a bank that holds the color lines with ``index[7:4]`` = 2 and 8,
and half 1 of line 2 accepted on the command's edge. Line 8 is read on edge 4
and its first beat leaves from edge 15, and line 2 then goes out from edge 17
(edges as in Latency and rate).
The cluster moves to the next slot once every slice has at most ``SLOT_LEAD``
lines left in its bank; a slice finishes the lines of its old bank before it
starts on its new one. Slots in which no slice holds a pending line are
skipped, and slots repeat until every pending line has been read.

Latency and rate
~~~~~~~~~~~~~~~~

Edges are counted from the edge on which ``ctx_valid`` and ``ctx_ready`` are
both high (edge 0 here). For a slice whose slot-0 bank holds a line that can be
read, that line's read issues on edge 4. At eight lanes, when the channel is
free, its first beat is driven on ``wchN_valid`` from edge 15 (the receiver
takes it on edge 16), and no later than edge 17. With fewer lanes it is later
by the hold of the first-beat request (RBF cluster specification, section
Write channel grants), from edge 21 at two lanes and edge 17 at five. When two
slices that share a channel both have such a line, one of them is a
cycle later.

A slice reads one line every ``16/LANES`` cycles on average while its egress
has room, so at eight lanes it flushes a line every 2 cycles. Each write
channel takes one beat a cycle. With all eight slices flushing raw lines the
four channels bound the cluster at four beats a cycle.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill beat accepted on the command's edge
     - Belongs to the flushed context. Its line is in the snapshot and is flushed with that beat's data.
   * - Fill beat after the command, to a line of the flush
     - Waits until that line's read has issued; the flush carries the old data. Later beats on that port wait behind it.
   * - Fill beat after the command, to a line not in the flush
     - Written at once (at the first cycle in which its macros are free) and marks the line dirty for the next flush.
   * - Half 1 after the command, whose half 0 was before it
     - Does not wait. The line is read only once half 1 is written, so both halves go out in this flush, and the line is left clean.
   * - Fill write and flush read on one macro in one cycle
     - The read wins, and the fill is written in the next free cycle.
   * - Two fills to one line
     - Written in order; the later wins.
   * - Context command during a flush
     - ``ctx_ready`` is low through the cycle in which ``ctx_done`` is high.
   * - Context command while a BIST closes or runs
     - ``ctx_ready`` is low; the command waits at the port.
   * - BIST start with a dirty or pending line, a fill in flight,
       or a context command accepted during the closing window
     - Refused: ``BIST_STATUS.refused`` is set, no memory is touched, and the fill port reopens.
   * - Channel with no credit
     - Its beats wait in the slices, and nothing is dropped. A slice whose queues fill with them stops reading, and then the slot cannot advance, so in time every channel waits. The flush goes on when the credits return.
   * - Credit pulse when the channel already holds 32 credits
     - A receiver fault. The count is not raised beyond 32.
   * - Register access to an unmapped address
     - Reads 0, writes are ignored, the access completes.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` low (core reset)
     - Dirty and pending state, queues, credits and slots are cleared, so every line becomes clean. Tags and data stay in the macros. Registers in the core domain return to their reset values. ``fillN_ready``, ``ctx_ready``, ``ctx_done`` and ``wchN_valid`` are low from the moment ``rst_n`` falls until the core is out of reset, so no clock edge during a core reset transfers anything.
   * - ``reg_rst_n`` low (register reset)
     - The core keeps running, and fills, flushes and BIST go on.
   * - Either reset low, register port
     - ``csr_ack`` is low from the moment ``reg_rst_n`` or ``rst_n`` falls. The port is reset in both clock domains at once, and each domain is released two edges of its own clock after both resets are high. A request whose acknowledge had not been given when the reset fell is carried out once both domains are out of reset. For a write, the value is then in the register when ``csr_ack`` rises.
   * - ``rst_n`` rises
     - Inputs are ignored until the core's reset synchronizer releases, two ``clk`` edges after ``rst_n`` rises. After that the ports behave as after power-up, and the first accepted beat or command is handled like any other.

Each reset is asserted asynchronously and released on the second rising edge of
its own clock after the reset input rises. A reset pulse of any width has its
full effect. Either clock may stop while its own reset is held low.

Registers
---------

Addresses are byte addresses on the register port. ``0x0000`` to ``0x00FF`` are
the top's registers; ``0x1000 + 0x100 s`` to ``0x10FF + 0x100 s`` are slice
``s``'s. Reserved bits read 0 and are ignored on writes. Write-only registers
read 0.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 7 11 62

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``ID``
     - RO
     - 0x52424601
     - Design identifier
   * - ``0x04``
     - ``CONFIG``
     - RO
     -
     - ``[3:0]`` lanes, ``[7:4]`` slices (8), ``[13:8]`` channel credits (32)
   * - ``0x08``
     - ``META_BASE``
     - RW
     - 0x80000000
     - ``[31:25]`` high bits of every record address, other bits read 0. A write applies to the record beats that leave after it, so write it only while no flush runs.
   * - ``0x0C``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` flush running, ``[1]`` any slice's BIST busy, ``[7:4]`` current slot; it returns to 0 one cycle after ``[0]`` falls
   * - ``0x10``
     - ``CTX_ID``
     - RO
     - 0
     - ``[7:0]`` id of the last accepted command
   * - ``0x14``
     - ``CREDITS``
     - RO
     - 0x20202020
     - Byte ``N``: credits held for channel ``N``. A credit counts as used from its grant, nine edges before its beat leaves.
   * - ``0x18``
     - ``FLUSHES``
     - RO
     - 0
     - ``[15:0]`` completed flushes, wrapping

Slice registers
~~~~~~~~~~~~~~~

=========  ================  ======  =====  ================================================================================
Offset     Name              Access  Reset  Contents
=========  ================  ======  =====  ================================================================================
``0x00``   ``BIST_CTRL``     WO             Writing 1 to ``[0]`` requests a BIST run
``0x04``   ``BIST_STATUS``   RO      0      ``[0]`` busy, ``[1]`` done, ``[2]`` pass, ``[3]`` refused, ``[7:4]`` first failing macro, ``[15:8]`` address of its first failing read
``0x08``   ``TAG_READ``      WO             ``[8]`` cache, ``[7:0]`` index: reads that line's tag and state word
``0x0C``   ``TAG_DATA``      RO      0      ``[31]`` done, ``[16]`` valid, ``[15:0]`` tag
``0x10``   ``LINE_STATUS``   RO      0      ``[0]`` any line dirty, ``[1]`` any line pending, ``[2]`` flush path busy, ``[3]`` fill queue not empty
=========  ================  ======  =====  ================================================================================

The tag array word of a line is ``{state[15:0], tag[15:0]}``, with
``state[0]`` the valid bit and the other state bits 0. Half 0 of a fill writes
``{16'h0001, tag}``. ``TAG_READ`` starts a read that waits for a free cycle of
the tag array. A ``TAG_READ`` written while a BIST runs is carried out after
the run. ``TAG_DATA[31]`` clears when ``TAG_READ`` is written and sets
when the word is in; ``TAG_DATA`` then holds the tag in bits 15:0 and
``state[0]`` in bit 16, other bits 0.

Memory BIST
~~~~~~~~~~~

Writing ``BIST_CTRL[0]`` = 1 starts this sequence in the slice:

1. Closing. ``BIST_STATUS`` becomes busy (every other field clears), the
   fill port closes and the top stops accepting context commands. Beats and
   commands already in flight land.
2. After 16 cycles, the check. If any line is dirty or pending, the fill queue
   or the flush path holds anything, or a context start reached the slice while
   closing, the run is refused: ``BIST_STATUS`` shows refused and not busy, and
   the ports reopen. No memory is touched.
3. Run. March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) runs on
   all ten macros in parallel at the core clock. The first failing macro
   (0 to 3 color data, 4 to 7 depth data, 8 color tags, 9 depth tags) and
   address are kept. The address is that of the first read in march order that
   returns a wrong bit, and if several macros fail on that read, the lowest
   number is kept. For example, a bit of color macro 1 stuck at 1 at address
   0x9C fails the first r0 there, and ``BIST_STATUS`` ends as 0x9C12.
4. End. Every macro holds zeros, so every tag array word reads as invalid
   (state 0). ``BIST_STATUS`` shows done, and pass if nothing failed; busy
   clears and the ports reopen.

A write to ``BIST_CTRL`` while busy is ignored. A BIST run lasts about 10 x 256
cycles plus the closing window.

Slice partition ports
---------------------

The slice has only ``clk``. Every port is registered inside the slice, and the
top registers each slice signal beside the slice, so every signal below crosses
one register on each side. The timing of the fill and flush paths below
includes those registers.

=============================  ===  ============================================================================
Port                           Dir  Description
=============================  ===  ============================================================================
``clk``, ``rst_n``             in   Clock and core reset (``rst_n`` is the cluster's, synchronized in the slice)
``fill_valid``                 in   Beat forwarded by the top; the slice must take it
``fill_ready``                 out  The top may forward beats; beats can arrive up to 3 cycles after it falls
``fill_addr[25:0]``            in   As ``fillN_addr``
``fill_data[255:0]``           in   As ``fillN_data``
``ctx_start``                  in   One-cycle pulse: take the snapshot and start flushing
``flush_busy``                 out  Pending lines, lines in flight, open record groups or beats not yet sent
``bist_busy``                  out  BIST closing or running
``slot_bank[3:0]``             in   This slice's bank in the current slot
``slot_done``                  out  At most ``SLOT_LEAD`` readable lines left in bank ``slot_done_bank``
``slot_done_bank[3:0]``        out  The bank that ``slot_done`` refers to
``slot_pending[15:0]``         out  Bit ``b``: bank ``b`` holds a pending line
``flush_req[2:0]``             out  Beats newly requested this cycle (any channel)
``flush_head_mask[3:0]``       out  Bit ``c``: the oldest data beat or the oldest record beat that no grant already received will take is for channel ``c``
``flush_grant``                in   A grant for the channel in ``flush_grant_channel``
``flush_grant_channel[1:0]``   in
``flush_valid``                out  Beat sent
``flush_record``               out  The beat is a record beat
``flush_addr[31:0]``           out  Data beats: byte address. Record beats: bits 24:0 of the address
``flush_data[255:0]``          out  Beat
``flush_strb[31:0]``           out  Byte enables
``rbus_req``                   in   One-cycle register access request
``rbus_write``                 in
``rbus_addr[7:0]``             in   Register offset
``rbus_wdata[31:0]``           in
``rbus_ack``                   out  One-cycle pulse, with read data
``rbus_rdata[31:0]``           out
``test_mode``                  in
``test_scan_en``               in
``test_scan_in[3:0]``          in
``test_scan_out[3:0]``         out
=============================  ===  ============================================================================

The eight slices are one hardened block, so a slice does not know its own
number. The top computes each slice's bank for the current slot and sends it on
``slot_bank``.

Grant timing. The crossbar issues at most one grant per channel per cycle and
at most one per slice, on a channel that the slice names in
``flush_head_mask``. A slice names at most two channels, one for its data beats
and one for its record beats. A grant issued at the crossbar on edge ``g``
reaches the slice's input register on edge ``g+2``. The slice uses it on edge
``g+5`` by registering a beat into its output register: its oldest data beat if
that beat is ready and belongs to the granted channel, or else its oldest
record beat if that one belongs to the granted channel. Otherwise it sends
nothing, and the grant is returned. The beat reaches the crossbar register on
edge ``g+8`` and the write channel on edge ``g+9``. A returned grant gives its
credit back and counts as a request again. ``flush_req`` counts every beat
once, data and record beats alike, and the sum of ``flush_req`` always covers
the beats that the slice will send.

RBF cluster specification
=========================

The RBF cluster holds the render-target caches of one half of a GPU render
backend and writes them back to DRAM when a context is preempted. It consists
of eight slices and a top level. Each slice is the hardened partition
``rbf_slice`` and holds 16 KB of color and 16 KB of depth data in 64-byte
lines, a 512-bit dirty bitmap and the flush datapath that compresses lines on
their way out. The top level ``rbf_cluster`` sits in a spine east of the slice
column. It carries the register port, starts flushes, schedules DRAM bank slots
and crossbars the eight slice streams onto four 256-bit write channels. The
GPU carries two clusters.

Ports, registers, beat layouts and hazard outcomes are given in the RBF
cluster interface document. This document explains how the design produces
them, and derives the sizes and margins of the implementation.

Operation
---------

Fills
~~~~~

A fill beat enters a slice on the west as half of a line (256 bits), written
into two of the cache's four data macros. Half 0 also writes the line's tag
word. The beat marks the line dirty. A line is always filled as half 0 then
half 1, with no other line's beat between them, so a slice has at most one
half-written line at a time.

Each fill port has one register in the top's west strip and one input
register in the slice. There is no handshake between them: the slice sends a
registered ``fill_ready`` that the top registers once more, and the slice keeps
room in its fill queue for every beat that can still arrive after it lowers
``fill_ready`` (three beats). Because nothing can stall a beat before the slice
classifies it, the time from acceptance at the cluster port to classification
is fixed at two edges. This is what orders fills against a preemption (see
Preemption ordering).

After classification a beat enters an in-order fill queue of eight entries and
is written when its macros are free.

Flush
~~~~~

Accepting a context command starts a flush. The top registers the command,
broadcasts a start to all slices, and each slice moves its dirty bitmap into a
pending bitmap (the snapshot) and starts reading pending lines bank by bank.
Each line read goes through the lanes and the packer into the slice's egress
FIFO, crosses the spine to the crossbar and leaves on one of four write
channels. A flush ends with ``ctx_done`` once every line and record beat has
left and every channel credit has come back.

Edges count from the read issue (edge 0, on which the macros sample their
enables).

====  ===========================================================  ==========================================
Edge  Stage                                                        Place
====  ===========================================================  ==========================================
-4    context command accepted                                     top input register
-3    start broadcast register                                     spine
-2    slice start register                                         slice east edge
-1    snapshot taken; walker read request register                 slice
0     read issues; first-beat request register                     macros
1     read capture register of the cache read                      pin channels beside the macros
2     line buffer                                                  lanes
3-4   deltas, eight words a cycle at eight lanes                   lanes
5     fit flags, format and size, raw copy of the line             packer
6     egress FIFO entry, which is the beat register                egress
7     slice output register                                        slice east edge
8     ingress register                                             spine beside the slice
9     transport register                                           spine
10    crossbar register                                            spine centre
11    write channel output register                                cluster east edge
====  ===========================================================  ==========================================

So at eight lanes a line's first compressed beat leaves the east edge 11
cycles after its read issues, against the requirement of 13, and 15 cycles
after the command's acceptance. The testbench measures from the acceptance,
for a line in its slice's slot-0 bank, against a goal of 17 cycles. The four
edges from acceptance to read issue are held by an assertion in the slice,
valid when the slice's slot-0 bank holds a readable line and its fill queue is
empty.

Compression
~~~~~~~~~~~

The lanes work on one stream of 32-bit words, ``LANES`` words a cycle, one word
a lane. Lines follow each other in the stream with no gap, across cycle
boundaries, so with ``LANES`` = 5 a cycle can carry the last word of one line
and the first four of the next. Two line buffers and the capture register of
the cache read feed the stream, so the walker can keep three lines in flight. Each lane has
its own registered copy of the stream selection, which keeps the fan-out of the
selection small. Each lane subtracts the base (word 0 of its line) from its
word and registers the 32-bit delta; the packer then finds whether each delta
fits in 0, 4, 8 or 12 signed bits, because the selection, subtraction and fit
check do not fit one cycle together. The packer takes the smallest width
that every delta of the line fits and builds one beat, or two raw beats when
no width fits. A slice therefore compresses a line every ``16/LANES`` cycles on
average for every ``LANES`` from 2 to 8, and exactly every ``16/LANES`` cycles
when ``LANES`` divides 16.

``LANES`` is set in the package ``rbf_pkg``. It is planned at 8 and accepted
from 2 to 8.

Metadata records
~~~~~~~~~~~~~~~~

Each flushed line has an 8-bit record (format and size in beats) at a byte
address given by its own DRAM line number, in bank-major order, so a tile's
record never moves and a restore computes its address from the tile's address.
The 16 records of one (cache, tag, bank) group lie in 16 adjacent bytes and
are written with byte strobes, so records of tiles that were not flushed keep
their earlier values.

Records are merged in the slice by ``rbf_meta``, which keeps two open groups.
A line whose group is open adds its record to it. Otherwise it opens a free
group, or closes the least recently used one as a record beat. A line that is
the last pending line of its bank closes every open group. In a flush whose
color and depth lines of a bank share one tag each, this adds two record beats
for every 32 lines. In the worst case, every line with a new tag, it adds one
record beat a line.

A record beat goes out on the channel of its own address, ``bank[3:2]``, while
the lines it describes go out on ``bank[1:0]``. In slot ``t`` slices 0 to 3
read banks ``t`` to ``t+3``, so at the end of a bank they mostly close their
groups onto one channel at once, and slices 4 to 7 onto another. Record beats therefore wait in a
queue of their own in ``rbf_meta`` and never in the egress FIFO, where a record
at the head would hold up the data beats behind it until its channel had a
free cycle. We first had both in one FIFO, and the rate run fell from a line
every 2.00 cycles to 2.06.

The walker reserves room in both queues for each line it reads: two entries in
the data FIFO, and one in the record queue, or three for the last line of a
bank, which can evict a group and then close both open groups. So every beat
has a place to wait, and none is overwritten. The data FIFO keeps its 16
entries. The record queue has eight: at a line every two cycles about four
lines sit between their pick and their record count, the last line of a bank
holds three, and the bank's two record beats wait some eight cycles for their
grants while the next bank's lines are picked. With four entries the walker
stalled at every bank end and the rate run took 2.37 cycles a line.

Bank slots
~~~~~~~~~~

In slot ``t``, slice ``s`` flushes only lines of bank ``(s mod 4 + 8 (s div 4) +
t) mod 16``. The eight slices then address eight different banks, two per
write channel, and channel ``c`` is shared by slices ``c`` and ``c + 4``. The
slices are one hardened block and do not know their number, so the top sends
each slice its own bank for the slot.

A slice reports ``slot_done`` when at most ``SLOT_LEAD`` (3) readable lines
remain in its bank; a line held out as half-written does not count. The walker
keeps its working bank's dirty and pending bits in registers of their own,
loaded when it moves to a bank, so the pick does not select among 512 bits in
the cycle of the read request. The top moves to the next slot once every slice has
reported done for its current bank, and a slice finishes its old bank's lines
before it starts on the new bank. The round trip of the report and the new
bank is six cycles, because the bank passes a stage of its own on its way
from the slot register to the register beside each slice. Three lines take
six cycles at eight lanes, so a slot change costs no SRAM cycle. During the change two slices can address one bank
for at most those last lines, which costs DRAM bandwidth only. Each slice also
reports which banks still hold pending lines, and the top skips a slot in which
no slice has work, so a sparse flush does not wait through empty slots.

Write channel grants
~~~~~~~~~~~~~~~~~~~~

The spine holds no beat buffers. A beat moves from a slice to its channel only
on a grant, and every grant has the same latency for every slice, so two beats
never meet at one channel in one cycle.

Each slice requests one grant for each beat it will send. It requests a
line's first beat when the read issues, a raw line's second beat when its
format is known, and each record beat when ``rbf_meta`` closes it. It also
shows the channels of its oldest data beat and its oldest record beat that no
grant already received will take (``flush_head_mask``), so the crossbar can
start on a slice's next channel while the last grants of the old one are still
on their way. The crossbar keeps a request count per slice and a credit count
per channel. Each cycle, for each channel, it picks one slice that names that
channel and whose request count is above zero, in round-robin order, if the
channel has a credit. A slice that two channels pick in one cycle keeps one of
the grants, the lower and the higher channel in turn, and the other channel
grants nothing that cycle. The choice follows the four round-robin picks,
which stay in parallel, so it adds only a few gates in front of the grant
register, and a slice receives at most one grant a cycle.

A grant issued at the crossbar on edge ``g`` reaches the slice on ``g+2`` and is
used on ``g+5``: the slice puts its oldest data beat into its output register
if that beat is ready and is for the granted channel, or else its oldest
record beat if that one is for the granted channel. A record queued on the
same edge waits for a later grant, which keeps the record queue off the late
pop decision. The beat reaches
the crossbar register on ``g+8``, where the crossbar expects it, and the write
channel on ``g+9``. If no beat arrives, the grant is returned: the channel gets
its credit back and the slice its request. At eight lanes a first-beat request
leaves the slice on edge 0 and its grant is issued on edge 2, so the beat leaves
the slice on edge 7, exactly when the packer delivers it.

A line whose words take longer than two cycles in the stream, or that waits
behind other lines, reaches the packer later, so the slice holds its
first-beat request back to match. A read that finds the lanes free is held
``ceil(16/LANES) - 2`` cycles. A read that queues behind a read not yet in a
line buffer entry finds about three lines of stream ahead of it and is held
``ceil(48/LANES) - 5`` cycles, and one behind two reads a cycle more. The
holds are rounded up because a grant that comes a cycle late costs its beat
that cycle, while one that comes early is returned and issued again, a round
trip of about ten cycles. That round trip is what the last beat of a flush
would pay, with no later grant on its channel to take instead.

================================  ==  ==  ==  ==  ==  ==  ==
``LANES``                         2   3   4   5   6   7   8
================================  ==  ==  ==  ==  ==  ==  ==
Hold, lanes free (cycles)         6   4   2   2   1   1   0
Hold, behind one read (cycles)    19  11  7   5   3   2   1
================================  ==  ==  ==  ==  ==  ==  ==

The holds follow the read-to-FIFO times of the rate run at each lane count. A
grant that still arrives before its beat is returned, which costs channel
cycles but no data. A line that will not produce a second data beat gives its
reserved FIFO entry back when its format is known.

Because grants follow the channels of the oldest beats and not the current
slot, beats that wait in a slice at a slot change still drain on their own
channel.

End of a flush
~~~~~~~~~~~~~~

``ctx_done`` rises when every slice reports that it holds no pending line, no
line in its pipeline, no open record group, no beat in its FIFO or record queue
and no request without a sent beat, when the spine and crossbar hold no beat
and no grant is in flight, and when every channel's credit count is back at
``CHANNEL_CREDITS``.
The top ignores the slices' reports for the first eight cycles after the start,
the loop latency of those reports.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on the ten macros of a slice in parallel at the core clock,
started and read through the register port. A start first closes the fill
port and, through the slice's ``bist_busy``, the context port, and waits 16
cycles so that beats and a command already in flight land. The run goes ahead
only if no line is dirty or pending, the fill queue and the flush path are
empty and no start arrived meanwhile; otherwise it is refused and the ports
reopen. A context start that reaches the slice in the check cycle also refuses the
run. This rules out both a BIST that erases lines of a running flush and one
that erases a fill acknowledged just before the start. March C- ends with a
read of zeros, so every tag word reads invalid afterwards. The final read
element runs upward, and a run lasts about 2,700 cycles.

BIST reads go through the same capture registers as flush reads. Each macro's
word is compared with the expected value one edge after the capture, in the
macro's own pin channel, and only one mismatch bit a macro travels to
``rbf_mbist``. A macro output would otherwise have to cross the slice in the
cycle of its read.

Preemption ordering
-------------------

A fill beat accepted on the same edge as the command belongs to the flushed
context. The command path (acceptance, broadcast, slice start register) and the
fill path (acceptance, slice input register, classification) have equal
length, so the slice classifies such a beat before the snapshot, and its
dirty bit is in the snapshot. A beat accepted one edge later is classified in
the snapshot cycle itself, against the bitmap that the snapshot takes.

=================================================  ============================================
Beat, at classification                            Handling
=================================================  ============================================
before the snapshot                                sets dirty; included in the snapshot, flagged ``pre`` in the queue
after, line pending or in the snapshot             waits in the queue until that line's read issues
after, half 1 of the half-written line             does not wait, sets no dirty bit
after, any other line                              sets dirty for the next flush
=================================================  ============================================

A ``pre`` beat never waits. The walker issues no read while a ``pre`` beat is
still unwritten, apart from a half 1 at the queue head written on the edge of
the read request, so a read never overtakes a write of its own flush. At the
macros a read beats a fill write, and the fill goes in the next free cycle. A
waiting beat at the queue head sees its line's pending bit through two
registers, so it is written two or three cycles after its line's read is
requested, never before.

Two registers track a half-written line. The first holds the line whose half 0
has been classified but not its half 1; half 1 of that line neither waits nor
sets a dirty bit when its half 0 came before the snapshot. The second holds the
line whose half 0 is in the macros and half 1 is not; the walker never reads
that line. A single register would not do: a half 0 of the new context that
waits on a pending line would hold it and block that line's own read. So a line
whose half 0 came before the command goes out once its half 1 is in, with both
halves and the new tag.

Two consequences follow. A flush cannot end before the half 1 of a line whose
half 0 came on or before the command has been written, so ``ctx_done`` then
waits on the fill port. And a half 0 that waits on its pending line must not
hold the line against the walker, or the line's own read never comes.

The array pipeline model (see Verification) checks these rules in an
equivalent form: one half-written register, set by every half 0 and cleared
when its half 1 is classified, holds the line against the walker from the
snapshot on. The RTL holds it with the ``pre`` flag until half 0 is written and
with the second register until half 1 is written; the testbench's directed
cases check that form.

Clocks and resets
-----------------

``clk`` (740.7 ps) enters at the east edge's centre beside the crossbar.
``reg_clk`` (5 ns) enters on the north and clocks only the register port's own
side. Scan shift runs both at 10 ns.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other register uses a synchronous reset,
because ASAP7's scan flops have none. Each slice synchronizes ``rst_n`` itself.

A synchronous reset acts only on a clock edge, so the port registers alone
could still transfer a beat or a command in a core reset. ``fillN_ready``,
``ctx_ready``, ``ctx_done`` and each ``wchN_valid`` are therefore the AND of
their register with a reset synchronizer beside the port that asserts
asynchronously from ``rst_n``, and the port accepts on the same gated signal.
They fall with ``rst_n`` and stay low until the core is out of reset.

A core reset also clears the dirty, pending and queue state, credits and
slots. A register reset leaves the core running. Either reset resets the
register port. Its ``reg_clk`` side is reset through a synchronizer on
``reg_clk`` whose input is ``reg_rst_n`` AND ``rst_n``, and its ``clk`` side
through one on ``clk`` whose input is ``rst_n`` AND ``reg_rst_n``. Both assert
asynchronously, so a reset of any width resets both sides at once and
``csr_ack`` falls with it. Both sides release two edges of
their own clock after both resets are high, and a request that had not been
acknowledged when the reset fell is then carried out.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The port side registers the request level, which crosses into ``clk`` through a
two-flop synchronizer while address, data and direction are held. The core
side performs one register access, holds the read data, and raises an
acknowledge level that crosses back the same way. Address, data and read data
are qualified by the synchronized levels. The crossings are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period.

A slice access travels up to 600 um of spine each way, more than one cycle
of wire. On its way out it passes a stage of its own for each slice and then
the register beside the slice, and the answer comes back through the
register beside the slice, a stage on the way and the bus's answer register.
The handshake hides these cycles from the requester.

Clock trees
~~~~~~~~~~~

Each slice builds its own tree from its east-edge pin, with a 60 ps skew
target, spread among the macros. The top builds one tree for its own registers
and the eight slice clock pins, balanced against each slice's insertion delay
from its timing view, with a 120 ps skew target across the cluster. Port budgets
count from the mean clock arrival at the port registers, so insertion delay is
not charged to them, but every port register in the slices and the spine must
arrive within 5% of the period (37 ps) of that mean at every corner.

The top's tree is built on placement estimates, which the global routes of
the crowded spine exceed unevenly: branches there came out up to 60 ps later
than those of the west strip. It is therefore evened out again once the
global routes exist, before timing repair. Clock gates sit high in the tree,
so no gate in the top takes its enable from a port or a slice pin: the fill
registers load on every edge, and each ingress stage opens on the edge that
its grant allows.

Design for test
~~~~~~~~~~~~~~~

Full scan is stitched after placement: four chains in each slice, four ``clk``
chains and one ``reg_clk`` chain in the top, each with its own scan-in and
scan-out bit. Chains never mix clocks and never end on a synchronizer's first
stage. Clock gates are instantiated through ``rbf_clock_gate`` with
``test_mode`` on the gate's test enable.

Units
-----

Slice:

====================  ========================================================================
Unit                  Function
====================  ========================================================================
``rbf_fill``          Fill input register, classification, fill queue, fill write requests
``rbf_array``         One per cache: choice between BIST, flush read, fill write and tag read per macro, read capture
``rbf_walker``        Dirty and pending bitmaps, bank-order pick, slot report, read requests
``rbf_lane``          One compressor lane (``LANES`` instances)
``rbf_packer``        Format choice across lanes, beat assembly
``rbf_meta``          Record merging in two open groups, record queue
``rbf_egress``        Data beat FIFO, requests, grant use, slice output register
``rbf_mbist``         March C- over all ten macros
``rbf_slice_regs``    Slice registers on the register bus
====================  ========================================================================

Top:

====================  ========================================================================
Unit                  Function
====================  ========================================================================
``rbf_csr_port``      Four-phase register port in ``reg_clk``, handshake synchronizers into ``clk``
``rbf_regbus``        Register bus from the port to the eight slices and the top's registers
``rbf_context``       Context command port, start broadcast, end of flush
``rbf_slot``          Bank-slot schedule and slot skipping
``rbf_xbar``          Ingress and transport stages, grants, credits, crossbar, write channel registers
====================  ========================================================================

Wrappers: ``rbf_sram_256x128`` (``fakeram_256x128``), ``rbf_sram_256x32``
(``fakeram7_256x32``), ``rbf_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``rbf_sync``
and ``rbf_reset_sync``.

Memories
~~~~~~~~

=====================  ==========================  ====================================================
Array                  Macros                      Organization
=====================  ==========================  ====================================================
color data             4 x ``fakeram_256x128``     256 lines of 512 bits, read together, half-line writes to macros 0-1 or 2-3
depth data             4 x ``fakeram_256x128``     the same
color tag and state    1 x ``fakeram7_256x32``     one word per color line: ``{state, tag}``
depth tag and state    1 x ``fakeram7_256x32``     one word per depth line
=====================  ==========================  ====================================================

Ten macros a slice, eighty in the cluster.

Floorplan
---------

Slice
~~~~~

The slice's outline is 1.5:1 wide at 63% utilization, counting standard cells
and macros over the core. The macros take 11,940 um2 (eight of 16.72 x 84 um
and two of 8.36 x 42 um). The plan's first estimate, 38,000 cells or about
6,300 um2 after clock tree and repair, gives a core of about 210 x 140 um; the
outline is fixed from the first synthesis.

The ten macros stand in one row along the south edge, in R0 and MY only, so the
grid lands on every macro's supply pins. Mirrored pairs face each other across
four pin channels of about 12 um (color 0-1, color 2-3, depth 0-1, depth 2-3),
which hold each macro's request logic and read capture registers. The two tag
arrays are stacked at the row's east end, pins facing east. The logic band
along the north holds the fill path at its west end, the walker, BIST and
registers in the middle, and the lanes, packer and egress at the east end, so
data runs west to east. Fill pins are on the west edge; flush, slot, context
and register bus pins on the east, with ``clk`` and ``rst_n`` at mid-height; test
pins on the north edge's eastern quarter. The slice routes on M1 to M6.

Cluster
~~~~~~~

The eight slices stand in one column on the west, all R0, ``u_slice_0`` at the
bottom, with channels of at most 12 um between them. A slice's pins lie on its
own M4 and M5 tracks (0.048 um), so every slice origin must lie on the top's
tracks as well as on its rows: y on a multiple of 2.16 um and x on a multiple
of 0.432 um. The channels are therefore 10.26 um, the margins 10.80 um and the
west strip 20.304 um wide. The registers that drive a slice's east inputs
stand in a 10 um band of the spine beside it. The spine east of the
column holds the ingress registers beside each slice, the transport stages, and
the crossbar at mid-height, where the write channels leave. A strip along the
west edge holds the fill registers. The cluster's height is eight slice die
heights, seven channels and two margins, about 1,240 um for a 140 um slice core,
and its width about 300 um. The top routes signals up to M7.

Power
-----

Slices have M1 and M2 rails and M5 and M6 straps, with M5 straps over every
SRAM landing on its M4 supply pins; the slice's supply pins are its M6 straps.
The top lands M7 straps on the slices' M6 pins and carries M8 and M9 straps
over the whole die. Bumps at a 50 um pitch in both directions, VDD and VSS in a
checkerboard, feed M9; each is modelled as the M9 strap segments under a 20 x
20 um pad.

The IR target is 3% per rail at 1.25 times the virus power. Static drop scales
with current, so at the virus power the budget is 3% / 1.25 = 2.4%, shared as
0.5% inside a slice and 1.9% from the bumps to the slice pins. The macros are
counted at 3.0 mW (256x128) and 1.2 mW (256x32) each, 26.4 mW a slice.

Verification
------------

The ordering and grant rules were model-checked while the RTL of the units
they cover was written (``make model``, about thirteen minutes). The message model
has two slices sharing one write channel, small credit counts, fills before and
after the command, returned grants, record eviction and slot changes; the array
pipeline model has one slice's tables, fill queue and walker cycle by cycle. A
first set of ordering rules, with one half-written register cleared when half
1 is written, was found unsound: a waiting half 0 held its own line against the
walker (deadlock), a newer half 0 replaced a straddling half 1 that was still
queued, and a half 0 on the command's edge could be read in the snapshot cycle
before its half 1. The corrected rules avoid all three, and each counterexample is
a directed case of the testbench's ``split`` run. The models leave out cycle
timing of the grants (model of the messages), slots and credits (array
pipeline model), BIST, resets, the register port, addresses and compression
contents; their ``SLOT_LEAD`` is 1 and their record unit has one open group. The reference model and this specification come
before the RTL. The self-checking cluster testbench is written from the
interface document and tests each slice where it stands; its runs, including
the rate, latency and power workloads, are listed in the design review table
and in the README.

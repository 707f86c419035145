Design review
=============

The plan was reviewed before any design work by reviewers who had taken no part
in it and had only the requirements and the plan. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards)
and reported only faults that they could show with a failing case. A second
review, also on the plan alone, added cases S1 to S5, and the changes that they
caused were reviewed the same way (the architecture-change rows at the end).
Case S6 was added to that table when the specification put every beat on the
channel of its own address. Each row names the test or run that covers it. Runs
are those of the cluster testbench (``+test=NAME``) unless another script is
named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slice accepts half 0 of a line, the command is accepted before half 1, and the flush sends the new half 0 and tag with the old occupant's half 1.
     - high
     - A line is sent as half 0 then half 1; the walker skips a pending line whose half 1 is missing, and that beat does not wait.
     - ``split``; array pipeline model
   * - R2
     - Records placed by cache slot: tile A (tag 0x0100, index 0x29) flushed compressed, tile B (tag 0x0200) raw in the same slot later, and restoring A reads raw.
     - high
     - Each record sits at its tile's own DRAM line number, bank-major, written with byte strobes; only flushed tiles' records are written.
     - ``retag``
   * - R3
     - ``slot_done`` three lines early closed a record beat on the slot change, so those lines' records were lost.
     - high
     - A line that is last in its bank closes the record groups; groups are never closed by the slot change.
     - ``rate``, ``retag``
   * - R4
     - ``ctx_done`` rose when the pending bitmap emptied, while beats, records and withheld credits were still in the cluster.
     - high
     - ``ctx_done`` waits for empty pipelines, FIFOs, spine and crossbar, sent record beats and every credit back.
     - ``credits``
   * - R5
     - BIST started with 40 dirty lines wrote zeros to DRAM lines on the next flush; a command during BIST made BIST fail.
     - high
     - BIST start is refused unless the slice is clean and idle; the context and fill ports are closed while it runs; afterwards every tag word reads invalid.
     - ``bist``
   * - R6
     - Lanes fed word ``j``, ``j+L``, ... of one line miss the line rate for ``LANES`` = 3, 5, 6, 7.
     - medium
     - The lanes take a continuous word stream across line boundaries from two line buffers.
     - ``tests/lane_rate.sh`` (every ``LANES`` from 2 to 8)
   * - R7
     - A single line in bank 5 of slice 0 waits about 50 cycles for slot changes, so the latency goal and the four-edge rule held only for the slot-0 bank.
     - medium
     - The latency figure uses a line in the slice's slot-0 bank, the four-edge assertion applies only then, and slots without work are skipped.
     - ``latency``, ``sparse``; slice assertion
   * - R8
     - West-edge outputs charged with the east clock root's insertion delay.
     - medium (partly upheld)
     - Budgets count from the mean arrival at port registers; every port register within 37 ps of the mean at every corner; the top's tree allows for the slices' insertion delay.
     - sign-off clocks check at both levels; flat timing script
   * - R9
     - Eight 140 um cores and seven 12 um channels need 1,204 um against 1,200, before margins.
     - medium
     - Cluster height derived from the slice's die height, channels and margins (about 1,240 um).
     - ``tests/floorplan_check``
   * - R10
     - Beat buffers for raw lines in the spine, a round trip deep for eight slices, would be about 14,000 flops.
     - low
     - The spine holds no beat buffers; beats move only on grants.
     - top synthesis cell count (runs table); ``credits``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Line X is dirty; the command is accepted, and one cycle later a fill to X is checked against a pending bitmap that the snapshot has not yet written, so it overwrites X before its flush read.
     - high
     - The fill path from the port to classification is as long as the command path to the snapshot; a beat accepted on the command's edge is flushed with it, and a later one is checked against the snapshot.
     - ``sharing``, ``split``; array pipeline model
   * - S2
     - Slices 0 and 4 hold credits for channel 0 and send in one cycle; both beats reach the crossbar together and one is lost.
     - high
     - Timed grants: one per channel per cycle, equal latency to every slice, used on arrival or returned.
     - ``sharing``; crossbar assertion; message model
   * - S3
     - At a slot change a slice's queued beats need their old channel, whose credits went back; its FIFO stays full and the flush hangs.
     - high
     - Grants follow the channel of each slice's oldest beat, not the slot.
     - ``sharing``, ``rate``; message model
   * - S4
     - Every line in a bank has its own tag, record beats outnumber their free channel cycles and an open record is overwritten.
     - high
     - Records are merged in the slice and wait in its record queue, where the walker reserves room for them; they are granted like data beats.
     - ``retag``; meta queue assertion
   * - S5
     - BIST started during a flush (dirty bitmap already empty) or with a fill just acknowledged erases lines.
     - high
     - BIST start closes the fill and context ports, waits 16 cycles, and starts only if dirty and pending bitmaps, the fill queue and the flush path are empty.
     - ``bist``
   * - S6
     - A record beat is addressed in one channel's memory but sent on another, so a memory interleaved by address never sees it.
     - high
     - Records go on the channel of their own address, ``bank[3:2]``, and wait in a queue of their own so that they do not block data beats.
     - ``retag``, ``rate`` (record channel check on every record beat); crossbar assertion

Changes after the second review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - Id
     - Case checked
     - Result
     - Note
     - Covered by
   * - C1
     - Record merging moved from the top into the slice (``rbf_meta``): a record beat closed by a line of another bank goes on that line's channel, not its own bank's.
     - replaced by S6
     - The channel of a record beat was then free in the specification. It is now the channel of the beat's own address.
     - ``retag``
   * - C2
     - A grant issued before its beat exists (fewer than eight lanes) is wasted.
     - holds
     - It is returned with its credit and request; the cost is channel cycles only.
     - ``tests/lane_rate.sh``
   * - C3
     - The slices do not know their number, so they cannot compute their bank for a slot.
     - fixed
     - The top sends each slice its own bank (``slot_bank``).
     - ``rate``, ``sparse``

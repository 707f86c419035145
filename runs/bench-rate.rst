Line rate of the rate run
=========================

The rate run (``test=rate``) flushes 512 lines from each of slices 0 to 3
while slices 4 to 7 take fills, and prints the worst flushing slice's cycles
per line times 100. The goal is ``line_interval_x100 * lanes`` at most 1600,
so 200 at eight lanes.

First runs
----------

The rate run first gave each bank three tags in turn. That workload closed a record group with
every line, so each data beat was followed by a record beat and the channel,
not the lanes, set the rate. The run was changed to flush the workload that
the goal is stated for, one color and one depth tag in each bank, and the
three-tag case is printed as ``line_interval_three_tags_x100`` without a goal
(commit "Judge the rate run on one tag a cache in each bank").

With one tag a bank the rate was 266. At each slot change the last
line's record beats interleaved with the new bank's first beats, so the egress
head changed channel three times and each change cost a grant round trip.
Record beats now take the first FIFO slot ahead of a data beat of the same
cycle, the walker leaves a bank one cycle after its last read, the pop is
decided a cycle ahead and credits return a cycle early (commit "Keep a bank's
record beats ahead of the next bank's data").

=========================  ======  =====
Figure                     Before  After
=========================  ======  =====
``line_interval_x100``     266     203
three tags                 n/a     224
=========================  ======  =====

Last cycle
----------

Three losses were left: the last line of
each bank waited a cycle for FIFO room, the egress head named its old channel
until the last record beat had left, and first-beat grants arrived a cycle
early and were returned. Packed lines now release their unused FIFO entry when
the format is known, the head channel skips beats that grants already on their
way will take, and a first-beat request waits one cycle for each read ahead of
it in the line buffer (commit "Reach one line every two cycles at eight
lanes").

=========================  ======  =====
Figure                     Before  After
=========================  ======  =====
``line_interval_x100``     203     200
three tags                 224     218
``flush_latency_cycles``   16      16
=========================  ======  =====

``tests/lane_rate.sh`` then met 1600/L at every L from 2 to 8.

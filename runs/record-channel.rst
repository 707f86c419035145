Record beats on their own address's channel
===========================================

The specification now puts every beat on the write channel given by bits 7:6
of its own address, so that a memory interleaved by address finds it there.
For a record beat that is ``bank[3:2]`` of its group, while its lines go on
``bank[1:0]`` (case S6 of the design review table). The RTL used to send a
record beat on the channel of the line that closed its group. The bench now
checks the channel of every record beat. On the earlier RTL all twelve runs
fail that check, for example ``retag`` with "record beat at 80010080 sent on
channel 1".

First change
------------

Marking each record beat with its own channel in the shared egress FIFO
passed every run but the rate run, which fell to 206 against the goal of
200. Slices 0 to 3 close their record groups at the same bank ends, and their
records all need the same channel. A probe of the rate run showed each
flushing slice with 120 to 127 cycles of a record at the FIFO head and data
beats waiting behind it, and 91 to 105 cycles in which the walker could have
read a line but found no FIFO room.

Fix
---

Record beats now wait in the record queue of ``rbf_meta`` (eight entries)
until a grant for their own channel arrives, and the egress FIFO holds data
beats only. The slice shows the crossbar both heads on ``flush_head_mask``, a
grant is used for the data head when its channel matches and for the record
head otherwise, and the walker reserves data and record room apart. With four
queue entries the walker stalled at every bank end (rate 237). Below eight
lanes the first-beat request hold was set to each lane count's own stream
time, since two and seven lanes missed by one unit after the first change.

==================================  ===========  ===================  =====
Figure                              Before S6    First change         Fix
==================================  ===========  ===================  =====
``line_interval_x100``              200          206                  200
three tags (reported only)          218          894                  564
``flush_latency_cycles``            16           16                   16
``shared_beats_per_cycle_x100``     324          268                  311
virus cycles                        2582         3184                 2861
slice cells (synthesis)             39,990       39,615               36,646
==================================  ===========  ===================  =====

``tests/lane_rate.sh`` gives 800, 533, 400, 319, 266, 228 and 200 for two to
eight lanes, each within 1600/L. The three-tag case cannot return to 218:
with a record for every line, most of four slices' records share one
channel. The message model was updated to the new rule (records on the
channel of their bank's high bits, a queue of their own, a grant taking
either head) and passes with every cover reached; ``make model`` now takes
about 13 minutes.

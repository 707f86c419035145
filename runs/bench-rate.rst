Line rate of the rate run
=========================

The rate run (``test=rate``) flushes 512 lines from each of slices 0 to 3
while slices 4 to 7 take fills, once with one color and one depth tag in each
bank and once with three tags a bank in turn. It prints each workload's worst
flushing slice's cycles per line times 100, and the worse of the two as
``line_interval_x100``, which the cluster's goal reads. The goal is
``line_interval_x100 * lanes`` at most 1600, so 200 at eight lanes.

Current figures
---------------

``tests/lane_rate.sh`` on the RTL of ``a84e9c1`` (the rate logic is that of
the RTL freeze, ``1ab5611``):

=====  ========  ==========  ======================  =======  =======
Lanes  One tag   Three tags  ``line_interval_x100``  Product  Verdict
=====  ========  ==========  ======================  =======  =======
2      800       800         800                     1600     met
3      533       623         623                     1869     missed
4      400       586         586                     2344     missed
5      319       571         571                     2855     missed
6      266       569         569                     3414     missed
7      228       567         567                     3969     missed
8      200       567         567                     4536     missed
=====  ========  ==========  ======================  =======  =======

With one tag a bank the goal is met at every lane count. With three tags a
bank it is met only at two lanes, where the lanes set the rate.

Cause of the three-tag miss
---------------------------

A slice keeps two open record groups. With three tags a bank in turn, every
line opens a group and closes the least recently used one, so every line adds
a record beat. A record beat goes on the channel of its own address, which is
``bank[3:2]``, and in slot ``t`` slices 0 to 3 read banks ``t`` to ``t+3``, so
most of the four slices' record beats need the same channel at once. One
channel takes one beat a cycle, so four slices that each add a record beat a
line cannot get below about four cycles a line, before the data beats that the
same channel also carries. The run gives 5.67. The record layout, the slot
schedule and the two open groups a slice are those of the plan, so meeting
the goal on this workload needs a change of the plan, not of the RTL alone.
The miss is listed in ``signoff/pending`` under the cluster's goal.

Earlier runs
------------

The rate run first judged the three-tag workload. When records still went on
the channel of the line that closed their group, it gave 224 and then 218, and
the run was changed to judge one tag a bank only. Putting each record beat on
its own address's channel (``record-channel.rst``) took the three-tag case to
564. The one-tag figure reached 200 in these steps:

=========================  =====  ===================================================
``line_interval_x100``     Value  Change
=========================  =====  ===================================================
first run                  266    a bank's record beats interleaved with the next
                                  bank's first beats, and each head change cost a
                                  grant round trip
record beats first         203    record beats ahead of the next bank's data, the
                                  walker leaves a bank one cycle after its last read,
                                  credits return a cycle early
last cycle                 200    early release of a packed line's unused FIFO entry,
                                  head channel skips beats already granted, first-beat
                                  request waits for reads ahead of it
=========================  =====  ===================================================

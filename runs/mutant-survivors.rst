Slice mutant survivors
======================

The slice's whole sign-off run on the build of d63d613 caught 26 of 30
mutants and 18 of 20 in control logic (``signoff-rbf_slice.txt``), which
meets the limits, and left six survivors. The sign-off's mutant replaces the
``rbf_slice`` module, so every one of the eight slices of the bench carries
it at once. We worked through each survivor in the simulator, with the
mutation applied by hand to a copy of the RTL, both in one slice at a time
and in all eight.

=========  ==========================================  =================================================
Survivor   Mutation                                    Result
=========  ==========================================  =================================================
25         ``occupied[head]`` bit 1 stuck at 0 in      Caught by a new case in the split run, in every
           ``u_fill.head_checked``                     slice and with all eight mutated
102        ``release_entry == write_pointer``          Caught in the latency run when one slice carries
           inverted in ``u_line_buffer.entry_free``    it, and still survives with all eight mutated
93         Refusal branch of ``u_mbist.step``          Not visible at the ports
           never taken
17         ``line_valid`` stuck at 1 in                Not visible at the ports
           ``u_meta.closing``
8          ``deltas[59]`` bit 11 inverted at the       Not visible at eight lanes
           register's output
7          ``pre[1]`` stuck at 0 in ``u_fill``         Not seen with legal fills; open
=========  ==========================================  =================================================

New cases
---------

Survivor 25. A line's half 0 is sent twice before its half 1, which the
interface allows (a later beat to the same line overwrites an earlier one),
and four lines of the slot-15 bank are then filled again just after the
command. Refills that wait for their line's read then take odd places of the
fill queue, which paired beats never reach. With the mutant the refill at
place 1 is never written and the fill port stays closed:

.. code-block:: text

   ERROR cycle 14474: fill_ready is 11111011 with no flush, BIST or reset

Survivor 102. The mutant delays a line's move from the capture register into
its entry by one cycle, which changes when beats leave and nothing else. The
latency run compared slice 0 with slice 6, whose banks pair on the channels.
It now also compares slices 1 and 7, 4 and 2, and 5 and 3, in later slots and
with a slot change inside each run of lines, so a mutant in any one slice
shows:

.. code-block:: text

   mirrored flush of 8 and 8 lines: beat 9 left slice 5 on cycle 44 (kind 2)
   and slice 3 on cycle 45 (kind 2)

With every slice mutated both sides of each pair move together. The
interface fixes no cycle for these beats, so no port rule fails, and this
survivor remains.

Survivors that the ports do not show
------------------------------------

Survivor 93. The mutant never takes the branch that clears ``step`` on a
refused start. ``step`` returns to 0 at the end of every march element and on
reset, so it is already 0 when the closing window ends, and the clear that
the mutant removes never changes it.

Survivor 17. ``line_last`` changes only on an edge that a ``line_valid``
cycle always follows, and a last line closes both record groups, so the
mutated term never meets an open group.

Survivor 8. The inverted register output also feeds its own hold path, so
the register toggles every cycle. At eight lanes words 0 to 7 of a line
reach the packer exactly one edge before words 8 to 15, so the word is read
one toggle later and comes out right. At five lanes the bench catches it in
the retag run (``slice 5 line 1/d6``), but the sign-off builds eight lanes
only.

Survivor 7. With paired beats, place 1 of the fill queue holds a half 1,
which either waits behind its own half 0 or is written at once from the
head. The flag that the mutant clears then makes no difference. This rests
on reasoning only, and no case has caught it.

The sign-off's mutant check has not been run again on these cases. The bench
passes all twelve runs with them, in 28.1 s of processor time (about 27 s
before).

Cluster survivors
-----------------

The cluster's mutant check left two survivors on the RTL of a84e9c1, in the
whole run on the build of a42d504 and again in CI on 26f3d0f (29 of 30
caught, 19 of 20 in control logic):

.. code-block:: text

   survivor 5 (all): rtl/top/rbf_xbar.sv:206: u_xbar.prefer_high[1] stuck at 0
   survivor 101 (control): rtl/slice/rbf_fill.sv:286: u_slice_1.u_fill.half_open stuck at 0

We applied each to a copy of the RTL by hand and ran the bench on it.

Survivor 5. A slice that two channels pick in one cycle keeps the lower and
the higher grant in turn, and the mutant makes slice 1 keep the lower one
every time. Beats still arrive whole and in order, so only their cycles
change, and the latency run's mirrored flushes compare those cycles. Its
flushes of slices 1 and 7 were too short to give slice 1 a second double
pick. A mirrored flush of 16 and 16 raw lines in slots 3 and 4 now does:

.. code-block:: text

   mirrored flush of 16 and 16 lines: beat 32 left slice 1 on cycle 67 (kind 0)
   and slice 7 on cycle 65 (kind 0)

The same mutation in each of the other seven slices, one at a time, fails
the latency run too, and the unmutated RTL passes it at 2, 5 and 8 lanes.

Survivor 101. The flag is one of the BIST refusal terms and has no other
load. With the mutation in ``u_slice_1`` alone, and in all eight slices, all
twelve bench runs pass. It does not show at the ports. A half 0 marks its
line dirty when it is classified, so from then on the line is dirty or
pending until a flush reads it. While the beat waits in the queue,
``fill_busy`` is high. Once it is written, ``written_valid`` keeps the walker
off the line until its half 1 is written too, so a flush that took the line
can't end before that, and ``flush_busy`` stays high. Whenever
``half_open`` is high at the BIST check, another refusal term is high too,
and the start is refused either way. A probe in the copy's ``rbf_mbist``
printed every check cycle of the twelve runs on the unmutated RTL: 31
checks, 3 with ``half_open`` high, each with a dirty line, and none with
``half_open`` as the only term.

=========  ==========================================  =================================================
Survivor   Mutation                                    Result
=========  ==========================================  =================================================
5          ``prefer_high[1]`` stuck at 0 in            Caught by a new mirrored flush in the latency run
           ``u_xbar``
101        ``half_open`` stuck at 0 in                 Not visible at the ports; survives the bench in
           ``u_slice_1.u_fill``                        one slice and in all eight
=========  ==========================================  =================================================

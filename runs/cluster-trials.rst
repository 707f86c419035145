Cluster trials on the flow of 2893aa6
=====================================

Five trial builds started from the clean build of 2893aa6 (the flow of
685b047), and each changed one or two things. None of them landed. Their
figures are the flow's own: setup at SS on estimated wires after the clock
tree and on extracted wires after the ECO, and hold as the worst of SS and
FF after the ECO. The builds ran at four threads beside the cluster's whole
sign-off.

=====  ===========================================  =========  ==============  ===============  ====
Trial  Change from 2893aa6                          Tree skew  Clock tree WNS  ECO WNS / TNS    Hold
=====  ===========================================  =========  ==============  ===============  ====
none   (2893aa6 as built by CI)                     77.3 ps    -41.4           +6.2 / 0         +8.2
A      slice: 30% slew margin on nets over 100 um   n/a        -2.3            -2.4 / -4        +5.6
A2     A, and enabled registers in the slice bands  n/a        -87.9           -41.7 / -39,075  +2.9
B      cluster: ``cts_max_skew`` 40 instead of 120  26.1 ps    0.0             -10.7 / -15      +3.0
C      A and B                                      33.8 ps    -51.6           -30.7 / -1,011   -1.5
D      enabled registers in the slice bands         82.1 ps    -41.6           -19.5 / -637     +7.1
=====  ===========================================  =========  ==============  ===============  ====

Slack is in ps. The tree skew is the tree builder's own figure for the top's
registers; it was not kept for A and A2.

Slice: margin on long nets
--------------------------

The slice's one sign-off miss is a clock-gate enable at the far end of a
200 um net (``slice-closure.rst``). Trial A gives the 438 signal nets
longer than 100 um a 30% slew margin in the ECO, in a second design repair
with every other net held. That repair added one buffer and resized one
cell. The slice's own figures did not move (setup +12.3 ps, hold +10.5 ps
after the ECO), and its LEF came out the same. A sign-off run of the
electrical check alone on that slice passed and reported that nothing
failed under the pending row:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 955 s
           fail pending/*: nothing fails under the pending row rbf_slice:electrical: remove the row

Its timing views differ from those of 2893aa6 by about 0.01 ps in their
tables, and the cluster's synthesis gave a different netlist from them.

Cluster: what moves the top's slack
-----------------------------------

Every trial ended worse than 2893aa6, although none touched the paths that
then failed. The worst endpoints came from five families, all single-cycle
paths from a slice's east pins to registers in the middle of the spine:

=====  ===========================================================================
Trial  Worst endpoint after the ECO
=====  ===========================================================================
none   ``u_xbar.grant_side[6]`` (+6.2), then fill inputs of slice 7 (+6.5)
A      ``u_regbus.rdata_side[10]`` from slice 0: 547 ps inside the slice, 420 ps of
       wire and five buffers to a register placed by the register port
A2     ``u_xbar.g_channel[2].crossbar_q[107]`` from slice 6's transport register:
       launch clock 815.7 ps, capture 688.0 ps
B      ``u_xbar.ingress_head[26]`` from ``u_slice_6/flush_head_mask[2]``, 440 ps of
       wire after 549 ps inside the slice
C      ``u_regbus.rdata_side[125]`` from slice 3, and slice 6's transport registers
D      ``u_xbar.request_count[23]`` and ``u_slot.pending_q`` bits
=====  ===========================================================================

Trial D moved the register bus's read-data registers into the band beside
each slice: they take a slice output through the hold gate of their load
enable, which the band's search did not follow, and it found 32 more
registers for each slice (403 against 371). The placement read +24.6 ps
instead of -6.3 ps and routing left a TNS of -1.3 ns instead of -17.5 ns,
but after the ECO the slot and crossbar counters missed by up to 19.5 ps.

Trial B bounds the top's tree at 40 ps, about the 37 ps window that every
port register must keep around the mean arrival. The builder then reached
26.1 ps instead of 77.3 ps, and the clock tree stage met setup, but routing
opened hold to -5.8 ps and the ECO ended at -10.7 ps.

So the top's result after the ECO moves over about 50 ps with changes that
leave the failing paths alone, and 2893aa6 sits near the best end of that
spread. The paths that decide it run the whole way from a slice's pin to the
spine's middle in one cycle, after about 550 ps of the slice's own
insertion delay and output path, and each is fed by a single register in
the slice. A settings change cannot hold all five families at once. They
need their own stage beside each slice, or a bound that the RTL allows, and
that is an RTL change for which these reports are the reason. The slice's
margin on long nets stays out of the flow until the cluster can take new
slice views without losing its timing.

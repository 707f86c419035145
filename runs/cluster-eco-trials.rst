ECO trials on the cluster of a42d504: flat hold and the slices' clock pins
==========================================================================

Two of the project's own checks miss on the cluster of a42d504: flat hold at
FF (-3.99 ps, TNS -380 ps) and the spread of the port registers' clock
arrival at SS (174 of 11,656 beyond 37 ps of the mean). Both were traced to
their cause on that build, and two ECO-only changes were tried on it. Neither
was kept: each fixed one figure and broke another. The build of a42d504 is
what the sign-off judged.

Both trials ran the whole flow at ``THREADS=8`` on main at 63ed5bb with the
patch ``runs/trials/eco-hold-margin-and-slice-clock-pins.patch`` (trial 2;
trial 1 is the same without its ``eco_balanced_clock_pins`` and
``eco_clock_delay_cell`` settings), in a build folder of their own, and the
flat checks with ``make flat-timing clock-skew``. The routed DEF before the ECO came out
byte-identical to that of a42d504 in both, so only the ECO differs.

Causes
------

Flat hold at FF. The top's constraints give every fill and context input a
budget against the mean clock arrival (``at_mean_arrival``), which picks the
register whose arrival lies nearest the mean of the registers that the timer
sees. In the top's own timing the slices are views, so that mean counts only
the top's registers; timed flat, it counts all 119,682 registers of the
cluster, 107,408 of them inside the slices. On a42d504 the top's reference
(``u_xbar.g_slice[3].transport_q[173]``) arrives at 411.2 ps at FF, the flat
one at 405.5 ps, so every input launches 5.7 ps earlier flat. The worst
input, ``fill1_data[29]`` into ``g_fill[1].u_fill_stage.data_q[29]``, reads
+1.6 ps in the top's sign-off and -3.99 ps flat. The fill stages of slices 0
and 1 take their clock 17 to 29 ps after the port mean at FF and 4 to 22 ps
after it at SS, so their inputs need hold delay at FF that setup at SS can
barely afford.

Port registers at SS. The top's tree reaches the eight slice clock pins at
(the flow's timer on the routed database, latest arrival at SS, earliest at
FF):

=====  =========  =========
Slice  SS (ps)    FF (ps)
=====  =========  =========
0      437.8      231.6
1      437.1      231.0
2      399.3      208.2
3      425.2      224.7
4      436.5      231.4
5      437.3      231.9
6      432.7      225.0
7      439.0      233.3
=====  =========  =========

Slice 2's pin is 38 ps ahead of the latest at SS, and all 174 port registers
that lie outside the window are slice 2's (worst
``u_slice_2/u_egress.flush_data[69]`` at -46.5 ps). The top's own port
registers span 719.4 to 794.3 ps at SS (``u_slot.bank_q[28]`` to
``u_xbar.g_slice[4].ingress_q[282]``), 75 ps, which is already wider than the
74 ps that a window of 37 ps either side of the mean allows.

Trials
------

- Trial 1, a hold margin of 10 ps in the ECO alone (``eco_hold_margin``),
  the 3 ps of the block elsewhere.
- Trial 2, trial 1 and the slice clock pins brought to the latest pin in the
  ECO (``eco_balanced_clock_pins``): a BUFx12f beside the pin at a time, kept
  while it brings the pin nearer the latest. Slice 2 took two (399.3 to
  445.5 ps at SS) and slice 3 one (425.2 to 447.3 ps).

================================  ===============  ==============  ==============
Figure                            a42d504          trial 1         trial 2
================================  ===============  ==============  ==============
flow after the ECO, setup / hold  +14.27 / +3.08   +5.49 / +3.89   +5.49 / +3.90
standard cells                    98,239           99,150          99,141
router violations after the ECO   0                0               0
flat setup at SS (WNS / TNS)      +13.41 / 0       +7.08 / 0       -3.20 / -7.12
flat hold at FF (WNS / TNS)       -3.99 / -380     -3.13 / -17.96  +0.25 / 0
cluster skew SS / FF              86.2 / 69.6      not run         74.9 / 52.7
port registers outside 37 ps, SS  174              not run         20
worst port register, SS           -46.5 (slice 2)  not run         -43.1 (u_slot)
================================  ===============  ==============  ==============

(The clock check of trial 1 did not run: ``make`` stopped at the failing
flat timing check.)

The wider hold margin could not be met where setup bounds it: the ECO's
repair stopped with "unable to repair all hold checks within margin", and
the hold buffers that it added on the fill inputs of slices 0 and 1 took
their setup at SS from +14.3 to +5.5 ps in the flow. In trial 2 the later
slice 2 moved the flat mean 6.8 ps later at SS and 3.8 ps at FF, which closed
flat hold and cost flat setup the same amount: the worst setup endpoint is
``g_fill[1].u_fill_stage.data_q[243]`` at -3.20 ps. The port registers of
slice 2 came within the window (-8.9 to +20.9 ps), and the top's earliest
port registers, which the later mean left behind, fell out of it.

What this leaves
----------------

Flat hold and the port-register window both come back to the top's tree: the
fill stages of slices 0 and 1 sit late in it, the top's own port registers
span 75 ps at SS, and slice 2's pin is early. An ECO on the routed top can
shift a whole slice but not reshape the top's tree, so both misses stay
listed; the next step is the clock tree stage (the slice pins' insertion
delay and the port registers' placement in the tree), which redraws the top
and needs the whole sign-off again.

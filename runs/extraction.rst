Extraction of the routed stages
===============================

Up to 2893aa6 each routed stage timed itself on the layout tool's own
extraction. The cluster's whole sign-off run of 2893aa6 then read setup at
SS 0.04 ps short at ``u_xbar.grant_side_channel[15]``, where the flow read
+7.96 ps, and 3.7 ps at ``u_xbar.ingress_request[7]`` from
``u_slice_7/flush_req[0]``, where the flow read +17.1 ps. Over the 2,494
register endpoints that sign-off read within 50 ps of failing, the flow read
1.0 ps better on average, with a spread of 4.2 ps and single endpoints from
18 ps worse to 29 ps better. The ECO aims at 15 ps on the flow's reading, so
it repaired endpoints that sign-off did not see failing and left some that
it did.

Cause
-----

We timed the flow's filled cluster of 2893aa6 in the flow's own timer on
each set of parasitics:

=========================================  =========  ==============  ==============
Endpoint at SS (setup slack, ps)           Sign-off   Flow, its own   Flow, on
                                                      parasitics      sign-off's
=========================================  =========  ==============  ==============
``u_xbar.grant_side_channel[15]``          -0.04      +7.96           +0.04
``u_xbar.ingress_request[7]``              +3.69      +17.07          +3.45
``u_slot.pending_q[5]``                    +8.39      +25.68          +8.31
=========================================  =========  ==============  ==============

The timer agrees with sign-off once it has sign-off's parasitics, so the
difference lies in the extraction. On the spine's long nets the two
extractors part by a few percent of capacitance (the last net into
``grant_side_channel[15]``: 26.8 fF in the flow, 27.9 fF in sign-off), and
on the paths from the slices' pins to the crossbar, which are mostly wire,
that made 13 to 17 ps.

The slice's slew miss has another cause. On sign-off's parasitics of the
slice, the flow's timer reads setup +18.78 ps (sign-off +18.8 ps), but the
clock gate's enable ``g_array[0].u_array.u_capture_gate.u_icg/SE`` still
reads 228 ps there against sign-off's 320.8 ps. At the far end of a 200 um
net of 6 kOhm the two timers part on the slew itself.

Fix
---

Commit dae7b47 has each routed stage (route, ECO, fill) write its DEF and
extract it in OpenROAD, with the platform's rules and the platform's via
resistances (``setRC.tcl``), because the technology LEF gives the cut
layers none. The ECO repairs on the route stage's parasitics, so it now
works on the endpoints that sign-off sees. The own flat timing check takes
the same files.

For the slice, the ECO repairs the slew of each net whose pins span more
than 100 um a second time with a 30% margin, while every other net is held
(270 nets, one buffer and one resized cell).

Results
-------

Each build is one run of the flow at eight threads. dae7b47 started from the
slice's synthesis of 2893aa6, which the change does not touch. d63d613 adds
one ECO change (below) and is the build of 35a3a38's clean-clone CI, which
gave the same figures. Sign-off figures come from partial runs
(``--only electrical,slack`` on the slice of dae7b47, ``--only
slack,electrical`` on the cluster of dae7b47, ``--only
slack,electrical,clocks,sdc,constrained,exceptions,power,ir`` on the
cluster of d63d613) and from the slice's whole run on d63d613
(``slice-closure.rst``).

================================  =================  =================  =================
Figure                            2893aa6            dae7b47            d63d613
================================  =================  =================  =================
Slice, flow after the ECO         +12.3 / +10.5 ps   +18.8 / +10.2 ps   +18.8 / +10.2 ps
Slice, sign-off setup / hold      +18.8 / +10.2 ps   +18.8 / +10.2 ps   +18.8 / +10.2 ps
Slice, worst slew (sign-off)      320.8 ps           239.2 ps           239.2 ps
Slice, sign-off verdict           OPEN (slew)        not run whole      PASS
Cluster, flow after the ECO       +6.2 / +8.2 ps     +0.4 / +3.1 ps     +0.4 / +3.0 ps
Cluster, sign-off setup at SS     -0.04 ps           +2.8 ps            -0.8 ps
Cluster, sign-off hold at FF      +8.5 ps            +3.2 ps            +3.2 ps
Cluster, worst slew (sign-off)    219.5 ps           335.5 ps           251.5 ps
Own check ``flat-timing``         -2.0 ps            -3.2 ps            -2.8 ps setup,
                                                                        -0.2 ps hold
Own check ``clock-skew``          4 registers out    all inside         all inside
================================  =================  =================  =================

The flow now reads setup 2.0 ps worse than sign-off on average, and within
0.8 ps of that at nearly every one of the 2,493 endpoints that sign-off read
within 50 ps of failing on the cluster of dae7b47 (before: 1.0 ps better,
spread 4.2 ps).

*Port net of the register port's reset.* On dae7b47 the cluster's one slew
miss was ``rebuffer14577/A`` at 335.5 ps, on the net from ``reg_rst_n``,
whose buffer the placer had drawn 228 um from its pin. The flow holds every
port net from placement on, so that timing repair keeps the port buffers,
and so the ECO's design repair did not see it either. From d63d613 the ECO
frees the held port nets for its design repair alone. The flow's reports
then showed no slew violation, and sign-off's electrical check passed.

*Fill inputs.* The cluster's worst endpoints are fill inputs
(``g_fill[2].u_fill_stage.data_q[4]`` from ``fill2_data[4]``) and
write-channel outputs, where the ECO's setup repair stops and reports that
further steps cost more area than they gain. A fill input carries three
hold cells, which the FF corner needs (+3.2 ps there), so setup at SS has
no room left. Between dae7b47 and d63d613 that path is the same, cell for
cell and to 0.1 ps, and sign-off's budget reference for the inputs (the
register nearest the mean clock arrival) arrives 3.3 ps later, which took
the endpoint from +2.8 to -0.8 ps. The flow reads it at +0.4 ps on both.
A trial with the layout tool's area price for speed raised to 20 stopped at
the same endpoint with the same slack, and was not kept.

*Flat timing.* ``wch0_data[192]`` reads -2.8 ps flat against +0.6 ps in
the cluster's own timing. Its data arrives at the same time in both, and its
required time is 3.4 ps earlier in flat timing. Hold reads -0.2 ps flat at
five ``fill7_data`` inputs, which the cluster's own timing reads at +3.2 ps.

Not run on d63d613: the cluster's whole sign-off, and among its checks
routing, DRC and LVS. A run of the LVS check alone was stopped after 30
minutes, when its process held 26.7 GB and the machine had 2 GB left, so
that the partial timing run beside it would not be ended as the whole run
of 2893aa6 was.

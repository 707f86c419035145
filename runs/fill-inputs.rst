Setup and hold at the fill inputs
=================================

The cluster's partial sign-off run of d63d613 missed setup at SS by 0.8 ps at
one endpoint, ``fill2_data[4]`` to ``g_fill[2].u_fill_stage.data_q[4]``, where
the flow read +0.4 ps. Its data path is the input buffer and three hold cells:

.. code-block:: text

   0.3000    1.1410 v input external delay
   0.0438    1.1859 v input22705/Y (BUFx4_ASAP7_75t_R)
   0.0808    1.2667 v hold39921/Y (HB3xp67_ASAP7_75t_R)
   0.0802    1.3469 v hold39922/Y (HB3xp67_ASAP7_75t_R)
   0.0578    1.4047 v hold39923/Y (HB2xp67_ASAP7_75t_R)
  -0.0008   slack (VIOLATED)

Cause
-----

A fill input has little room at either corner, because the 5% derates act on
the whole clock latency of the reference register and of the fill register
(about 780 ps at SS and 455 ps at FF). At SS the reference arrives 132 ps
after the fill register once derated, at FF the fill register of slice 7
arrives 82 ps after the reference. The hold cells that FF needs are about
three times slower at SS (HB3xp67: 27 ps at FF, 80 ps at SS).

The three cells were more than FF needed. We timed the routed cluster of
d63d613 in the flow's timer on OpenROAD's parasitics, at both corners in one
session:

=====================  ============  ==========  ==========
Input                  Setup SS      Hold FF     Hold cells
=====================  ============  ==========  ==========
``fill2_data[4]``      +0.4 ps       +30.7 ps    3
``fill2_data[11]``     +1.4 ps       +30.1 ps    3
``fill4_data[34]``     +1.9 ps       +18.0 ps    3
``fill7_data[254]``    +2.4 ps       +13.8 ps    4
=====================  ============  ==========  ==========

Of the 2,048 fill data inputs, 688 had less than 15 ps of setup at SS, and
665 of those had more than 15 ps of hold at FF. The hold cells are put in at
the clock tree stage on estimated wires, against that stage's reference
register. After routing the clock arrivals have moved, and no later stage
takes delay back out.

Fix
---

The ECO now steps each hold cell on a path within its setup margin down a size
(HB4 to HB3 to HB2 to HB1), for as long as the hold slack at that cell stays
above the hold margin (``flow/eco.tcl``, ``hold_cell_sizes`` in
``flow/rbf_cluster.tcl``). It runs ahead of the ECO's setup and hold repair.
Tried on the routed cluster of d63d613 first, it took ``fill2_data[4]`` to
+77.4 ps of setup with +4.2 ps of hold. In the flow of e9a7d32 the ECO
stepped 3,025 sizes down:

=================================  ===========  ===========
Figure                             d63d613      e9a7d32
=================================  ===========  ===========
Flow setup at SS after the ECO     +0.39 ps     +2.09 ps
Flow hold after the ECO            +3.02 ps     +2.90 ps
Router violations                  0            0
Flat timing, setup at SS           -2.80 ps     +4.14 ps
Flat timing, hold at FF            -0.20 ps     -0.33 ps
Own check ``clock-skew``           pass         pass
=================================  ===========  ===========

The worst setup endpoint is now ``fill3_data[238]``, whose hold delay is a
chain of plain buffers from the ECO's hold repair, which the step down does
not touch. The write channel outputs that flat timing failed at d63d613
(``wch0_data[192]``) meet there with the rest.

The flat hold miss stays. Flat timing reads hold at the fill inputs of slice 7
about 3.2 ps worse than the cluster's own timing, because the slices' port
registers take the mean clock arrival about 4 ps earlier at FF there. A hold
margin of 6 ps for the whole cluster (5bb991f) was tried and reverted: the
tree stage then put hold cells into the context and fill paths, and the ECO
ended at -21.6 ps (``u_context.id_q[6]``) with -10.9 ps at a fill7 input.

Not yet run on e9a7d32: the sign-off's timing checks of the cluster. The
flow read +0.4 ps where sign-off read -0.8 ps at d63d613, so the flow's
+2.09 ps is not proof that sign-off passes. From 072ae42 on the slice's
abstract changed, and with it the top's placement and tree
(``cluster-signoff.rst``). At e3422a1 the step down still runs (1,124 sizes),
and the worst fill input reads -0.4 ps (``g_fill[5].u_fill_stage.data_q[196]``)
behind the crossbar paths from slice 0.

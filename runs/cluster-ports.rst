Cluster closure with the gated ports
====================================

The gated port outputs (``port-resets.rst``) and the slice views read from
the slice's own extraction gave the top a new draw. Built at a2539d7, its
flow read setup -25.0 ps and TNS -11.35 ns after the ECO, with hold +3.7 ps
and no router violation.

Failing paths
-------------

Of the 1,093 endpoints that failed at SS, 1,028 were fill inputs, for
example:

::

   fill3_data[84] (in)             300.0  input external delay
   hold51868 .. hold51873 (BUFx4, BUFx2)  6 buffers, 164 ps
   hold34917 .. hold34919 (BUFx2)         3 buffers,  53 ps
   g_fill[3].u_fill_stage.data_q[84]/D       -17.5 ps setup at SS,
                                             +41.0 ps hold at FF

The tree stage padded these inputs with three hold buffers and the global
route stage with six more, on estimated wires. Once routed and extracted,
the endpoint kept 41 ps of hold slack at FF, which those buffers cost three
times over in setup at SS. The others were spine paths of one cycle with
low-leakage BUFx2 on wires of 400 um (70 to 90 ps each) and ``fill0_ready``:

::

   g_fill[0].u_fill_stage.ready_q   placed at x = 193.6 um, y = 165.0 um
   11 buffers to the output gate     197 ps
   fill0_ready (out)                 -25.0 ps

The placer had drawn the ready and valid registers of fill 0 about 170 um
east into the top, away from their port and their slice pin.

Fixes
-----

- ECO (ca281d4): on paths within the setup margin a hold buffer is removed
  while the hold slack through it exceeds the hold margin by its own fastest
  delay (2,772 of 13,439 taken out). In the second round each buffer of a
  failing path is tried in faster sizes and kept where its endpoint gains
  and keeps the hold margin. On the routed top of a2539d7 this gave -25.4 ps
  and TNS -28 ps, all but ``fill0_ready`` within 2 ps.
- Placement (a42d504): after the first timed placement, registers that drive
  an output port directly or through one gate, and those that a fill or
  context input reaches through one gate, are moved to their port when they
  lie more than 40 um from it, and held there through the incremental
  placement. Eight registers move.

=====================  ==========  ==========  ==========
Stage                  a2539d7     ca281d4     a42d504
=====================  ==========  ==========  ==========
groute setup / hold    -73.7/-0.1  same        +1.0/+2.9
eco setup              -25.0       -25.4       +14.3
eco TNS                -11,352     -28         0
eco hold               +3.7        +3.6        +3.1
standard cells         108,994     n/a         98,239
router violations      0           0           0
=====================  ==========  ==========  ==========

Tried and not kept
------------------

- The fill stages' registers in a region of the west strip beside each slice.
  The placer keeps every other cell out of such a region, so the hold
  buffers of the fill inputs had no room: with all 286 registers of each
  stage in it the global route stage read -163 ps, and with only the four
  control registers the top's tree came out at -207 ps and the global route
  left an overflow of 8,919. Both runs were stopped.
- A higher price of period against area in the ECO's repair: -25.4 ps
  against -25.2 ps without it.

The top's slack after the ECO still depends on the draw, which every change
of the netlist, the views or the placement settings redraws. The figures
above are the flow's own; the sign-off's figures are in
``cluster-signoff.rst``.

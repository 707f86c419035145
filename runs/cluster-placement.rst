Cluster placement at full size
==============================

Run: ``make ci`` at commit 9035d74, after the slice stages of the same run.
The top reads the slice as an abstract (LEF and SS and FF Liberty written
from the placed slice, one corner a session). Figures are from
``build/rbf_cluster/reports/*.rpt``.

Synthesis of the top's own logic gave 28,425 cells (11,520 registers) against
the plan's 20,000. The eight slices stand in one column on the west, all R0,
``u_slice_0`` at the bottom, and the spine east of them holds the fill
stages, ingress and transport registers beside each slice and the crossbar
and metadata logic at mid-height beside the write channels.

.. code-block:: text

   stage 2_floorplan
   core 299.32 x 1248.48 um, 373698 um2
   standard cells 52436, 6324 um2; macros 246535 um2; utilization 67.7%
   worst slack max -484.92

   stage 4_place
   core 299.32 x 1248.48 um, 373698 um2
   standard cells 67739, 7716 um2; macros 246535 um2; utilization 68.0%
   worst slack max 29.42
   worst slack min -5.45
   tns max 0.00

The worst path at the floorplan is the start broadcast from ``rbf_context``
to all eight slices' ``ctx_start`` pins, unbuffered over the column's height;
placement buffers it. After placement the worst setup path ends in the
crossbar's request flags (+29.4 ps), and hold (-5.5 ps) is left for the
repair after the clock tree.

The channels between slices measure 11.84 to 11.89 um (at most 12 um). The
power grid has 150 bumps at a 50 um pitch, VDD and VSS in a checkerboard,
written as 1,650 source points a rail under their pads. Scan has four
``clk`` chains of 2,869 and 2,870 flops and one ``reg_clk`` chain of 38. The
early sign-off run on the placed DEF passed its placement, exceptions,
constrained-endpoint and SDC checks, and the project's floorplan check passed
all 40 items.

First clock tree and routing
----------------------------

Earlier tries of the top's clock tree and routing, on the same RTL with the
flow as it was before its first commit, did not converge:

* Setup after the tree was -98 to -542 ps. The grant registers at the
  crossbar drive slices up to 600 um away within one cycle, and the register
  bus read data has no register beside each slice.
* Hold at the fill inputs was -120 ps, and repair inserted about 12,900 hold
  buffers.
* Detailed routing ran more than 20 minutes and left 92 to 109 violations at
  the slices' pin edges.

The next changes are a grant stage and a read-data register beside each
slice, and a clock tree balanced against each slice's insertion delay from
its routed timing view.

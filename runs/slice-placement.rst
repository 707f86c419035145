Slice placement at full size
============================

Run: ``make ci`` at commit 9035d74 (the slice stages ``synth`` to ``route``,
eight threads). Figures are from ``build/rbf_slice/reports/*.rpt``.

Synthesis gave 39,990 cells (12,465 registers, 18,165 um2) with ideal clocks
and fan-out wires. The floorplan sets the core from that area at 63%
utilization, standard cells and macros counted together, with the outline
1.5:1 wide:

.. code-block:: text

   stage 2_floorplan
   core 215.35 x 143.10 um, 30817 um2
   standard cells 44438, 7508 um2; macros 11938 um2; utilization 63.1%

The ten macros stand on the south edge in R0 and MY (``N`` and ``FN`` in
DEF), mirrored pairs facing each other across four 12 um pin channels, the two
tag arrays at the east end. Scan flops are swapped in after the floorplan and
the four chains (3,115 and 3,116 flops) are stitched by location after the
first global placement. At the floorplan the worst path is the fill write
data into the color macros (-236 ps), which the placer's repair then closes.

.. code-block:: text

   stage 4_place
   core 215.35 x 143.10 um, 30817 um2
   standard cells 48512, 7895 um2; macros 11938 um2; utilization 64.4%
   worst slack max 31.31
   worst slack min -6.91
   tns max 0.00

The worst setup path ends in lane 0's delta register (+31.3 ps). Hold at
placement is measured with ideal clocks and is repaired after the clock
tree. The early sign-off run on the placed DEF passed its placement,
exceptions, constrained-endpoint and SDC checks, and the project's floorplan
check passed all its items (utilization, outline, macro orientation and
place, pin channels, pin sides, keep-outs, chains, routing layers). The same
check failed, as it must, on a copy with one macro turned to R180 and on a
copy with the clock pin moved to the west edge.

Clock tree and first route
--------------------------

The same run went on through the clock tree and routing, which are not yet
closed:

=============  =======  ======  ======  =========  ======
Stage          WNS ps   TNS ps  Hold    Overflow   DRC
=============  =======  ======  ======  =========  ======
5_cts          +6.6     0       +6.8    n/a        n/a
6_groute       -64.3    -388    +6.5    13,663     n/a
6_route        n/a      n/a     n/a     n/a        85
=============  =======  ======  ======  =========  ======

The tree from the east-edge pin has 339 to 363 ps of latency and 24 ps of
skew. Global routing left overflow in the depth pin channels near the south
edge (``6_congestion.rpt``: horizontal capacity 6, usage 9 at x = 105 to
120 um, y = 1 um), and the detailed router left 85 violations there, V5 cut
spacing and M6 corner spacing. The worst paths at global route are the SRAM
read data into the BIST compare of the same cycle and the shared read-capture
register, whose 512-bit select spans about 90 um. The fixes planned are a
registered BIST compare and one capture register for each cache, inside its
pin channels.

Slice clock tree, routing and sign-off
======================================

These runs took the slice from its first clock tree and route (85 router
violations, -64.3 ps at global route) to a clean routed and filled GDS. Each
run is the slice flow from placement to GDS at eight threads (about three
minutes); the sign-off runs are partial (``--only``) unless stated. Setup is
the worst slack at SS, hold at FF, in ps.

Read data crossing the slice
----------------------------

In the first run (RTL of commit 9035d74) the SRAM read data crossed the slice
in the cycle of the read:

.. code-block:: text

   6_groute  WNS -64.3 TNS -388  hold +6.5
   u_mbist.mismatch[6]/D  -64.3  fakeram rd_out[71] 239.8 ps, then 28 fF and 26.6 fF of wire to the compare tree
   u_line_buffer.capture_data[324]/D -7.1  depth g_data[2] rd_out[68] -> 35.6 + 47.4 fF (capture mux of both caches)
   6_route   85 DRC violations after 8 rounds, most over g_array[1].g_data[0]

Each cache now has its own capture register in ``rbf_array``, BIST reads load
it too, and the BIST compare of each macro's word sits beside it one edge
later, so a single mismatch bit a macro reaches ``rbf_mbist``. Left free, the
placer pulled the capture registers out of the pin channels and global
routing overflowed by 2,242 tracks (-127 ps). An inclusive region down the
middle of each channel holds them there; a region over the whole channel
left the clock tree no room (skew 150 ps, 209 ps clock slew), so the regions
are 4 um strips.

Hold on the scan links
----------------------

Hold repair after the first tree inserted 7,115 buffers, and 5,109 of the
repaired paths ended on a scan input: the chains mixed flops of 31 gated
clock branches. Chains are now stitched one clock gate at a time, and no SRAM
clock pin hangs on a clock gate's leaf; the hold buffers fell to 3,087, then
to about 1,050 once each SRAM clock pin had a buffer of its own (its 25 fF
had put 125 clock pins over the 60 ps slew limit).

Ports, scan outputs and the ECO
-------------------------------

Sign-off's electrical check found 20 ports that met logic without a buffer,
and after port buffering the tree stage's repair removed the buffer of
``ctx_start``; every port now has a buffer and its net is kept. The first
whole sign-off run failed its netlist simulations on every run ("test_scan_out
is 0011c7371f outside scan"): the stitched chains drive the last flop onto
``test_scan_out``, which the specification holds at 0 outside scan, so each
chain now leaves through an AND with ``test_scan_en``. The ECO stage first
repaired on global-route estimates and resized 5,594 cells, which took setup
from +16.1 to +6.5 ps; it now repairs on extracted parasitics.

IR drop inside the slice
------------------------

.. code-block:: text

   FAIL ir: drop/VDD 0.548 % (3.84 mV) and drop/VSS 0.588 % (4.12 mV), limit 0.5 %, worst at clock_sram10670

In the pin channels two of three M5 straps fell inside the macro halos,
where the grid places no M2 to M5 via, so each channel's rails reached M5 at a
single strap. With M5 straps every 2.7 um instead of 5.4 um, every channel
keeps three or four:

================  ========  ========
M5 strap pitch    VDD drop  VSS drop
================  ========  ========
5.4 um            0.548%    0.588%
2.7 um            0.290%    0.302%
================  ========  ========

Figures by run
--------------

=====  ======================  =============  =============  =============  ===  ==============
Run    Change                  CTS            Global route   Routed         DRC  Cells (util)
=====  ======================  =============  =============  =============  ===  ==============
1      as at 9035d74           +6.6 / +6.8    -64.3 / +6.5   n/a            85   58,657 (67.2%)
2      capture per cache       +5.1 / +7.9    -127.3 / +4.2  n/a            n/a  54,826 (66.5%)
3      capture regions         +2.1 / +7.3    +30.3 / +6.7   n/a            0    53,241 (65.7%)
7      port buffers kept       +21.3 / +6.9   +19.0 / +9.4   +28.8 / +8.7   0    52,251 (65.5%)
10     M5 pitch 2.7 um         +21.5 / +6.0   +23.5 / +9.2   +21.7 / +9.6   0    52,175 (65.3%)
=====  ======================  =============  =============  =============  ===  ==============

On run 10 the tree has 336 to 361 ps of insertion delay and 25 ps of skew,
and the partial sign-off passed slack (+25.2 / +9.5 ps), electrical, grid,
routing, drc, power (79.1 mW on the virus run, TT) and ir. The whole run on
run 7 (27 minutes, about 30 GB) had passed 22 checks, among them lvs, drc,
equiv, rtl, clocks (port register skew 14.8 ps against 37 ps) and coverage.
These runs used the slice RTL before the record queue; the run table has the
same flow on the current RTL.

Core sized for the routed cells (685b047)
-----------------------------------------

The floorplan sized the core at 63% of the cells that synthesis and scan
give, with the taps. Routed and filled, the slice of ed9fe43 then read 65.7%
in the own check ``partition-outline``, above its band of 61 to 65%:

.. code-block:: text

   FAIL utilization 65.7% within 61-65% (cells 8269 um2, macros 11938 um2, core 30755 um2)

The cells had grown 10.7% from the floorplan's figure (7,469 um2) to the
filled block, from the clock tree, repair and hold cells. The core is now
sized for 9% of that growth (``routed_growth`` in ``flow/rbf_slice.tcl``),
which keeps the floorplan check's figure at placement inside its band as well.

===============================  ================  ================
Figure                           ed9fe43           685b047
===============================  ================  ================
Outline                          214.92 x 143.10   218.65 x 145.26
Utilization at the floorplan     63.0%             61.0%
Utilization routed and filled    65.7%             63.8%
Setup / hold after the ECO (ps)  +23.8 / +10.2     +12.3 / +10.5
===============================  ================  ================

The floorplan check reads 61.0% against its lower bound of 61%, so the
floorplan figure has no room left on that side. The cluster grows with the
slice: its core is 302.94 x 1255.50 um, and the bump map was written again
(``make BLOCK=rbf_cluster power-sources``).

Whole sign-off of d63d613: SIGNOFF PASS
---------------------------------------

``signoff run signoff/rbf_slice.toml --record -j 5`` on one build of the
flow of d63d613 (the routed stages extracted as sign-off extracts them, and
the ECO's 30% slew margin on nets longer than 100 um, ``extraction.rst``),
with the pending file of 35a3a38. It took 65 minutes beside a clean-clone
CI and a partial run of the cluster, and ended in SIGNOFF PASS: all 27
checks that apply pass. The lines are in ``signoff-rbf_slice.txt`` and the
recorded figures in ``signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2077 s
   PASS  slack        42 of 42 items passed, 2085 s
   PASS  mutants      2 of 2 items passed, 3918 s
   SIGNOFF PASS rbf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  =======================  =======================
Figure                      2893aa6                  d63d613
==========================  =======================  =======================
Verdict                     SIGNOFF OPEN             SIGNOFF PASS
Worst slew at SS            320.8 ps (limit 320)     239.2 ps
Setup / hold (ps)           +18.8 / +10.2            +18.8 / +10.2
Cells (synthesis / placed)  35,847 / 45,058          35,847 / 45,077
Utilization                 63.8%                    63.8%
Power on the virus run      78.4 mW (TT)             78.4 mW (TT)
IR drop                     0.34% (2.39 mV)          0.34% (2.39 mV)
Coverage                    100% / 99.3%             100% / 99.3%
Mutants                     26 of 30, 18 of 20       26 of 30, 18 of 20
Clock skew / port skew      39.9 ps / 17.6 ps        39.9 ps / 17.6 ps
==========================  =======================  =======================

The flow's own reports now read the slice as sign-off does (+18.8 ps and
+10.2 ps after the ECO). The slew miss went with one buffer on the
``test_mode`` branch. The six mutants that the bench lets through (four of 30
drawn over the slice, two of 20 in its control logic) are those of 2893aa6,
listed in ``signoff-rbf_slice.txt``; they still want better tests.

Whole sign-off of 2893aa6
-------------------------

``signoff run signoff/rbf_slice.toml --record -j 8`` on a clean clone of
2893aa6, whose flow is that of 685b047, built by its own ``make ci`` and
``make BLOCK=rbf_cluster gds``. It took 46 minutes beside other runs and
ended in SIGNOFF OPEN: 26 checks pass and electrical is open, as listed in
``signoff/pending``. The verdict lines are in ``signoff-rbf_slice.txt``.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 492 s
           fail slew/func/SS: 1 pins over; worst g_array[0].u_array.u_capture_gate.u_icg/SE 0.3208 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst g_array[0].u_array.u_capture_gate.u_icg/SE 0.3208 ns (at most 0.32)

==========================  =======================================
Figure                      2893aa6
==========================  =======================================
Setup / hold (ps)           +18.8 (func, SS) / +10.2 (func, FF)
Cells (synthesis / placed)  35,847 / 45,058
Utilization                 63.8%
Power on the virus run      78.4 mW (TT), 64.2 mW of it in the macros
IR drop                     2.39 mV, 0.34% of 0.63 V (share 0.5%)
Coverage                    100% of lines, 99.3% of branches
Mutants                     26 of 30, and 18 of 20 in control logic
Clock skew / port skew      39.9 ps / 17.6 ps
==========================  =======================================

The slew miss is on net ``net5278``, which ``rebuffer5278`` (BUFx3) drives
from the north-east of the logic band to seven clock-gate enables, the
farthest about 200 um away at the first color capture gate. The two
extractions of this net nearly agree (30.2 fF of wire and 6.0 kOhm in the
sign-off's, 32.6 fF and 6.0 kOhm in the flow's). The flow's timer reads
238 ps at that pin, and the sign-off's timer reads 320.8 ps, 35% more. The
ECO's 15% margin repairs a pin only above 272 ps by the flow's reading, so
it left this one alone.

A 30% margin on the slice's nets longer than 100 um clears the miss with
one buffer, but the cluster built on the new views came out 8.6 ps worse
(``cluster-trials.rst``, trial A). Once the cluster's ECO worked on the
sign-off's parasitics, the margin went in at d63d613 (above).

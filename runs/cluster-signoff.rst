Cluster whole sign-off
======================

Whole run of b124189
--------------------

The whole run, ``signoff run signoff/rbf_cluster.toml --record -j 12``, took
a clean-clone build of 35a3a38, whose flow is that of d63d613 (main at
b124189), and shared the machine with the layout trials below, of up to
3.5 GB each. Its own process held up to 33 GB during the LVS check and about
19 GB after it. After 4 h 34 min, while it ran its routing and timing-audit
checks, a clean-clone CI run was started beside it, and the kernel ended the
sign-off process for lack of memory. By then it had printed 23 verdicts and
two N/A lines (``signoff-rbf_cluster.txt``); the routing, clocks, SDC,
constrained-endpoint, exception, level, goal, fault and record checks had not
printed. It failed three checks that no earlier run had judged on this flow:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 5334 s
           fail shorts: 56 shorts: _13790_ to _13796_, _13404_ to _13410_, _13581_ to _13785_, ...
   FAIL  drc          3 of 5 items passed, 11684 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (20.37, 291.74)
           fail rule/V4.S.1-2-3: 10 of 'Min. spacing between V4 : 33nm' at (238.88, 122.70), ...
   FAIL  ir           1 of 2 items passed, 12725 s
           fail drop/VDD: 1.9824 % (at most 1.9), 13.9 mV at u_slice_6 (170.344, 1027.67)

Setup at SS missed by 0.8 ps at ``fill2_data[4]``, as the partial run had
found, and every other timing, crossing, power, grid and macro check passed.

LVS shorts at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``_13790_`` and ``_13796_`` are ``slot_pending[5]`` and ``slot_pending[11]``
of slice 3, and each slice had the same seven pairs. Inside the slice, the
wire of ``slot_pending[11]`` runs on the M4 track of the ``slot_pending[5]``
pin up to 72 nm from that pin's own stub, then climbs to M5 and comes down on
its own track. The raw abstract merged both pieces into one obstruction, and
``flow/abstract_pins.py`` grew the ``slot_pending[5]`` pin over all of it:

.. code-block:: text

   raw abstract   PIN slot_pending[5]   RECT 218.562 132.912 218.646 132.936
                  OBS M4                RECT 218.405 132.912 218.646 132.936
   abstract       PIN slot_pending[5]   RECT 218.405 132.912 218.646 132.936

The sign-off traces the top's metal to the slice's pins from the abstract,
so the pin joined the other net's metal under it. A top router may also
connect anywhere on a pin, so the abstract was wrong for any user.

The view step now writes the metal of every net within 2 um of the slice's
edges, and the abstract script grows a pin over its own wire only. An
obstruction that also holds other nets' metal is replaced by that metal,
which keeps the gap that the slice's router left, and the script stops if a
grown pin overlaps another net's metal (072ae42). It split exactly seven
obstructions, one at each of the seven pins of each slice:

.. code-block:: text

   731 signal pin shapes, 236 grown along their own wire, 700 obstructions dropped, 7 split between nets

A run of the LVS check alone on the build of 680005f (``signoff run
signoff/rbf_cluster.toml --only lvs -j 4``, 35 minutes) passed every item; its
only failure was the pending row itself:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 2115 s
           fail pending/*: nothing fails under the pending row rbf_cluster:lvs: remove the row

The row has left ``signoff/pending``.

With a wire of a made-up net planted in the edge metal under the
``slot_pending[5]`` pin, the script stopped as it should:

.. code-block:: text

   pin slot_pending[5] grew over metal of planted_net on M4

DRC at the slice edges
~~~~~~~~~~~~~~~~~~~~~~

The ten V4 spacing markers lie at the slices' east edges (x = 238.8 to
238.9 um, the edge at 238.95 um), where the top's router drops its V4 vias on
the slice pins. The abstract holds no cut layers, so the router could not see
the slice's own V4 cuts beside them. The abstract now also holds the slice's
cuts within 1 um of its edges as obstructions on V2 to V5, 10,351 of them
(d049845). The M3 corner marker at (20.37, 291.74 um) lies 0.07 um inside
slice 1's west edge and has not been looked at yet. The deck ran on 782 of
3,906 windows, so more of both kinds may lie in the others.

Routing check
~~~~~~~~~~~~~

The routing check runs the router's own checker on the whole die in strips,
one at a time, after the DRC windows. Its first strip (x under 14.4 um, the
fill pins) had 9 markers and its second (14.4 to 102.8 um) 94: 76 end-of-line
keep-outs, most at the slices' west pins (``u_slice_0`` at x = 20.7 um, as
in the first run of 578c2f2 at the east pins), 14 metal spacing and 3
end-of-line spacing near x = 15 um, one corner spacing and one minimum width
at the fill pin ``fill1_data[189]``. The flow's own router reported no
violation after routing and after the ECO, and the difference has not been
looked into yet. The third strip had not been judged when this record was
made, and the run ended before it.

IR drop
~~~~~~~

At the virus power the top's grid drops 1.98% of VDD at slice 6, against its
share of 1.9%. The own check at 1.25 times the virus power reads 2.43% at
d63d613 against the whole limit of 3%, so the split of the limit between the
levels, not the total, is what fails. The straps over slice 6 are the next
change.

What the fixes cost
~~~~~~~~~~~~~~~~~~~

Each change to the abstract moves the top's placement and tree, and the
cluster's closure did not hold:

==================================  =========  =========  =========  =========  =========
Figure                              e9a7d32    072ae42    d049845    e3422a1    680005f
==================================  =========  =========  =========  =========  =========
Flow setup at SS after the ECO      +2.09 ps   -9.17 ps   -24.44 ps  -8.66 ps   +12.68 ps
Flow hold after the ECO             +2.90 ps   +3.79 ps   +3.77 ps   +3.77 ps   +3.65 ps
Router violations after the ECO     0          0          0          0          0
Flat timing, setup at SS            +4.14 ps   -9.65 ps   not run    -2.74 ps   -11.97 ps
Flat timing, hold at FF             -0.33 ps   -14.08 ps  not run    -12.12 ps  -6.43 ps
Port registers outside 37 ps (SS)   0          305        not run    310        0
==================================  =========  =========  =========  =========  =========

At 072ae42 the tree put slice 0's port registers 33 ps after the other
slices' at SS, so its output paths into the crossbar failed setup
(``u_slice_0/flush_req[1]`` to ``u_xbar.ingress_request[0]``, -9.2 ps) and
hold at the top's inputs from it failed in flat timing. A tree skew target of
40 ps in place of 120 ps (bf74901) left the builder no skew for timing and
gave -41.4 ps after the ECO, so it was reverted. At d049845, where the cuts
changed only the detailed routes, the ECO's own repair read +15 ps on the
global routes of the nets that it changed and -24.4 ps once those were routed
and extracted, at ``u_xbar.g_channel[3].crossbar_q[177]``. A second round
of the ECO now resizes cells on the extracted wires of the first round and
routes again (e3422a1). It resized seven cells and took the cluster to
-8.66 ps (TNS -13.0 ps), with ``u_slice_0/flush_req[1]`` to
``u_xbar.ingress_request[0]`` the worst path again. Its flat hold miss lies
at the write channel outputs (``wch2_data[112]``, -12.1 ps), whose hold counts
from the mean arrival that slice 0's late registers pull later. Each column is
one ``make BLOCK=rbf_cluster gds`` run of its commit, and the flat and skew
figures come from ``make flat-timing clock-skew`` on the same build.

The M3 corner marker lay where the top's router had run M2 and M3 up to
90 nm into slice 1, in a gap between the drawn shapes at its west edge, and
left an M3 corner 20 nm from the slice's own. Every signal pin of the slice is
on M4 to M6, so the abstract now closes M1 to M3 over the whole slice
(680005f). That moved the top's placement once more, and this time the tree
came out balanced: every port register lies within 30.1 ps of the mean arrival
at SS and 29.1 ps at FF, the flow reads +12.68 ps of setup after the ECO, its
worst endpoints being fill inputs at +12.7 to +14.0 ps, and the first global
routing pass left an overflow of 25. Flat timing still fails, at the
write channel outputs (-12.0 ps) and at the fill2 inputs (-6.4 ps hold), and
the cause of its difference from the cluster's own timing is not yet found.

The slice's own layout did not change in any of these builds: its filled DEF
is byte for byte that of the build of b124189.

Second whole run of 2893aa6
---------------------------

A second whole run, ``signoff run signoff/rbf_cluster.toml --record -j 11``,
took the same build with only the routing row taken out of pending. The
machine ran out of memory 2 h 12 min into it and the kernel ended the
command, whose own process then held 18.7 GB, while a trial layout, a
clean-clone CI and two partial sign-off runs took the rest. It had judged
393 of the 782 DRC windows and printed no verdict for DRC or routing. Its
other lines were those of the first run below, and then:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 2462 s
   PASS  crossings    9 of 9 items passed, 5273 s
   PASS  power        4 of 4 items passed, 5960 s
   PASS  grid         7 of 7 items passed, 7255 s

So the cluster has still no whole run that ended. The next one gets the
machine to itself.

Runs of 2893aa6
---------------

Both runs below used the clean-clone build of 2893aa6 (``make ci``, then
``make BLOCK=rbf_cluster gds``), whose flow is that of 685b047, and followed
the slice's whole run on the same build (``slice-closure.rst``).

The whole run, ``signoff run signoff/rbf_cluster.toml --record -j 8``, was
stopped after 1 h 40 min in its DRC check, which would not have ended in the
time that was left: it had cut the merged GDS into 782 windows and judged
127 of them in 42 minutes, so the check alone needs about four and a half
hours here. Its routing check had ended the first of its strips, the 3 um
along the west edge where the fill ports' pins stand, with no marker, and
the other strips were waiting. It had printed these lines:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 200 s
   PASS  structure    6 of 6 items passed, 212 s
   PASS  design       14 of 14 items passed, 214 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  rtl          6 of 6 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 1771 s
           note: survivor 101 (control): rtl/slice/rbf_fill.sv:286: u_slice_1.u_fill.half_open stuck at 0

Its timing sessions at SS and FF in the functional mode had ended, and their
reports give the figures that its slack check would have judged:

==========================  ==========================================================
Figure (func)               2893aa6
==========================  ==========================================================
Setup at SS                 -0.04 ps at one endpoint, from the core reset's synchronizer
                            (``u_core_reset.stage2_q``) to
                            ``u_xbar.grant_side_channel[15]``; then +3.7 ps from
                            ``u_slice_7/flush_req[0]`` and +7.6 ps on fill inputs
Hold at SS / FF             +27.2 ps / +8.5 ps (``fill3_data`` inputs)
Setup at FF                 +200.7 ps
Worst slew at SS            219.5 ps against 320 ps
==========================  ==========================================================

The flow's own extraction reads these two worst endpoints at +8.0 and
+17.1 ps, so the sign-off reads them 8 and 13 ps worse, which is the gap
that the ECO's 15 ps margin was set for (``Setup margin in the ECO`` below).
The ECO's repair stopped with the reset path at +8.0 ps, short of that
margin, while its worst path read +6.2 ps.

The partial run, ``signoff run signoff/rbf_cluster.toml --only`` with every
layout and timing check but DRC (``-j 10``), then took the same build. Its
timing sessions ran one at a time, about 12 minutes each. By the time of
this record (2 h 6 min) it had printed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 715 s
   PASS  crossings    9 of 9 items passed, 4552 s
   PASS  grid         7 of 7 items passed, 5287 s
   PASS  macros       7 of 7 items passed, 5950 s
   PASS  electrical   13 of 13 items passed, 6578 s
   PASS  parasitics   3 of 3 items passed, 6588 s
   OPEN  slack        41 of 42 items passed, 6591 s
           fail setup/func/SS: -4.2e-05 ns (at least 0), u_core_reset.stage2_q$_DFF_PN0_/QN
           to u_xbar.grant_side_channel[15]$_SDFF_PP0_/D; 1 of 27009 endpoints miss
   PASS  corners      11 of 11 items passed, 6591 s
   PASS  power        4 of 4 items passed, 7366 s

Setup at SS in the functional mode is the one open item so far, and
``signoff/pending`` lists it. Setup and hold are met in the shift mode at
every corner, and at TT and FF in the functional mode (setup +132.9 and
+200.7 ps, hold +16.1 and +8.5 ps). The crossing entries that were added
after 578c2f2 all hold. In the power check each slice instance draws the
78.2 mW of its configuration, and the top's own cells draw 38.7 mW by the
check's instance table. The routing, LVS, IR, clocks, SDC, constrained and
exceptions checks had not printed yet, and DRC was left out, so none of
them is judged on 2893aa6.

Run on 578c2f2
--------------

Run: ``signoff run signoff/rbf_cluster.toml --record -j 10`` on the routed and
filled cluster of commit 578c2f2 (``make BLOCK=rbf_cluster final``), with the
slice database whose own whole run passed at ed9fe43. It ran for
3 h 19 min at ten cores, with up to 19 GB for the command itself and 11 GB
for each timing session, and was stopped in its routing check, the last one
left. The verdict lines are in ``signoff-rbf_cluster.txt``.

Results of 578c2f2
------------------

Passed: lock, rebuilt (the bump map), size, structure, design, bench (16
items), equivalence, RTL comparison, coverage, gate-level simulation (24
runs), placement, grid, macros, LVS (metal traced to the cells' and the
slices' pins), power, DRC (744 of 3,720 windows, no rule beyond those that
stock blocks break), parasitics and corners. The timing audits passed as well:
exceptions, clocks (16 items), constrained endpoints, SDC and IR (0.89% on
VDD and 0.77% on VSS against 1.9%, but see below).

Open or failed:

.. code-block:: text

   OPEN  mutants    25 of 30 caught (at least 26); the bench of 1ab5611 catches 30 of 30
   OPEN  slack      setup/func/SS: -6.9 ps, fill5_addr[4] to g_fill[5].u_fill_stage.addr_q[4];
                    433 of 27,009 endpoints miss, by 930 ps in all
   FAIL  electrical slew, every mode and corner: rebuffer14746/A 462 ps, rebuffer14743/A 383 ps
                    at SS (at most 320)
   FAIL  crossings  117 crossings with no entry (register port, resets, scan data);
                    rst_n reaches u_slice_N.rst_n, which is no flip-flop
   stopped routing  the router's checker, on tiles of 17 um in eight strips, found
                    9,716 end-of-line keep-out markers at the slices' M4 and M5 pins and
                    about 240 markers on the spine's signal wires (end-of-line, spacing,
                    minimum width); the passes on other tile sizes, which drop markers
                    that only a tile's edge makes, had not ended after 2 h 43 min

Causes and fixes on 578c2f2
---------------------------

*Setup at SS.* Every one of the worst paths runs from a fill port into its
fill register in the west strip: 300 ps of input budget from the mean clock
arrival, then the port buffer, the wire and the hold cells that the fast
corner needs on each of the 2,272 fill bits. The flow's own extraction read
-11.6 ps on the same database, on the register bus read data from slice 2,
and the sign-off read that path as met. Nothing was changed for it yet.

*Slew on two scan inputs.* ``test_scan_in[4]`` and ``test_scan_in[6]`` enter
on the north edge and cross 360 um of the spine to their slices. The flow
holds every port net from placement on, so that no repair takes a port
buffer out, and the placement's repair had already moved both port buffers
next to their loads. Commit 71fb420 leaves the ``test_scan_in*`` nets to
the later repairs, as it already did for the register port. The flow's own
report on that database has no pin over a limit, setup at -1.4 ps (TNS
-11 ps) and hold at +9.7 ps, with 21,000 more buffer and hold cells
(11,602 um2 of cells against 10,575). No sign-off run has judged it yet.

*Crossings.* The cluster's configuration had only the entry for the two raw
resets. The run drafted the rest, and the configuration now names them: the
register port's request and answer levels (two-flop synchronizers), the held
address, write data and read data (qualified by those synchronizers), each
domain's released reset entering a synchronizer in the other, and scan data
into the slices. The raw core reset reaches the slices' own reset pins, and
each slice's synchronizer is checked in the slice's own run; that crossing
now has an entry of its own ahead of the reset entry. None of this has been
run yet.

*Router checker at the slice pins.* The top's wires end on the slices' M4
pins, and the checker holds the end-of-line keep-out of those wire ends
against the pin shapes of the slice's abstract, which the router did not
(0 violations after routing and after the ECO). The KLayout deck on the
merged GDS passed, but it does not judge M4 spacing on ASAP7 (a rule that
stock blocks break too). Whether the markers are real at the merged layout
is open; the abstract's pin shapes and the way the top's wires reach them
are the next thing to look at.

*Mutants.* The draw over the cluster changed with the spine stages, and the
bench of 578c2f2 missed five of thirty. The bench of 1ab5611 adds tag reads
at every clock phase, refills after the command, a lone line of every bank in
every slot, lines with one wide delta and a stuck macro cell under BIST, and
the command's mutant check then catches 30 of 30 and 19 of 20.

Partial run on 71fb420
----------------------

``signoff run signoff/rbf_cluster.toml --only crossings,electrical,slack,power,ir``
on the cluster of commit 71fb420 (the scan input nets freed), with the
crossing entries, and then ``--only crossings`` again once the register
port's held inputs were given the scheme ``other``:

.. code-block:: text

   PASS  crossings   9 of 10 items (the tenth: the pending row it made stale)
         note: listed with a reason, and not verified: other/rst_n, other/csr_write, other/test_scan_in
   PASS  electrical  13 of 14 items (the fourteenth: the pending row it made stale);
                     worst slew at SS 212 ps of 320
   OPEN  slack       setup/func/SS: -12.7 ps, u_xbar.grant_side[7] to u_xbar.idle_q;
                     744 of 27,009 endpoints miss, by 3.7 ns in all; hold at FF +9.5 ps
   PASS  power       the top's own cells 37.2 mW, and still no slice power

The IR check was stopped: without the slices' power its figure means
nothing. The configuration now gives each slice instance the 78.2 mW of the
slice's own run (``macro_mw``), which the next run will use. The flow's own
extraction read -1.4 ps on this database, against -12.7 ps here, so the
freed scan nets cost the crossbar's idle flag more than the flow saw. The
crossing and slew rows left ``signoff/pending``.

Router check markers at the slice pins
--------------------------------------

The router's checker, which the routing check runs on the top with the
slices as abstracts, flagged points at the ends of the slices' pins:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_15515_ inst:u_slice_0
           bbox = (20.3880, 96.9120) - (20.3880, 96.9120) on Layer M4

The abstract listed each pin's metal a second time as an obstruction, and
where the slice's own wire left the pin in line with it, the obstruction ran
on past the pin's end. The checker takes an obstruction for a foreign shape
and held the end-of-line keep-out of the pin's end against it. With the
checker run on small windows of the routed cluster of 578c2f2, an abstract
without those obstructions had no marker left at sample pins on the west,
east and north edges (10, 12 and 8 before).

``flow/abstract_pins.py`` now rewrites the raw abstract: a signal pin grows
along its layer's direction over the obstructions in line with it, and the
obstructions that it then covers are dropped. The abstract merges nearby
shapes, so the first version grew the clock pin over an obstruction that also
covered ``flush_data[59]``, and the route stage's extraction stopped on 16
nets that touched another net's metal (RCX-0577). A piece that reaches
another pin is now left alone, and two pins that overlap stop the script.

Setup margin in the ECO
-----------------------

The partial run of 71fb420 read -12.7 ps where the flow read -1.4 ps. Its
parasitics hold about 6% less capacitance on the same nets, and 10% less on
the clock nets, so the clock arrivals move unevenly; 723 of the 744 failing
endpoints were fill inputs, 8 ps worse than in the flow. The cluster's ECO now
keeps 15 ps of setup in hand (``eco_setup_margin``), in setup repair and as
the floor of hold repair. On the cluster of c66d00d the flow's ECO then ended
at +10.9 ps (TNS 0) instead of -1.1 ps, with hold +4.2 ps and no router
violation.

Reset bound at the slice pins
-----------------------------

The project's flat timing check on that cluster read -291.7 ps from
``rst_n`` to slice 0's reset synchronizer against its bound of one clk
period. The top's constraints end that bound at the synchronizer, which the
top sees only as a slice pin with no check, so the top's flow strung 19
small buffers along the 600 um net. The cluster's constraints now keep 500 ps
of the period for the way to each slice pin, and the flat check on 685b047
reads -2.0 ps on its worst path (an output and four fill inputs).

What the project's own checks read
----------------------------------

``make checks`` on the same databases (``build/checks``):

========================  =================================================  ======
Check                     Result                                             Verdict
========================  =================================================  ======
flat-timing               setup at SS -10.8 ps (TNS -2,349 ps), hold at FF   fail
                          +9.7 ps, every read net with parasitics
clock-skew                cluster 95.7 ps at SS and 61.9 ps at FF; each      fail
                          slice 41.4 and 25.1 ps; 317 of 11,656 port
                          registers beyond 37 ps of the mean at SS (worst
                          42.8 ps, ``u_slice_2/u_mbist.busy``), none at FF
partition-outline         utilization 65.7% (61 to 65%), outline 1.502:1     fail
slice-channels            seven channels of 10.26 um (at most 12)            pass
vt-share                  SLVT 7.2% of the cluster's cells (at most 32%)     pass
========================  =================================================  ======

Not run or not judged
---------------------

The power and IR checks took the slices' power from their timing views,
which carry none: the cluster read 37.5 mW, the top's own cells alone,
against 78.2 mW for each slice in the slice's own run. The drop of 0.89%
therefore leaves out the current that the eight slices draw through the
top's grid, and is no measure of the 1.9% share. The command takes a
hardened block's power from that block's own whole run, which ``make
signoff`` leaves in ``build/signoff/rbf_slice``; this run's slice run had been
written elsewhere. The drop at 1.25 times the virus power has no own script
yet.

The sign-off's clocks check passed, while the project's own skew check
failed on the port registers. The own check counts the slices' port
registers at the cluster's mean arrival (6,080 of the 11,656), the command's
the top's own; the own check's reading is the one listed.

Partial runs on the clean rebuild of fdf17c4
--------------------------------------------

Both levels were rebuilt from a clean checkout of fdf17c4. The flow reads
+12.68 ps setup and +3.65 ps hold after the ECO, as at 680005f. The slice's
whole run gives SIGNOFF PASS in 24 min, with setup +18.8 ps and hold +10.2 ps.

A cluster run of the timing, power and IR checks took 2 h. Setup and hold are
met in every mode at every corner (setup +15.6 ps, hold +4.1 ps), so the
setup row leaves pending. Clocks, SDC, constrained, exceptions, electrical,
corners, parasitics and power pass. VDD drops 1.98% at slice 6 against the
top's share of 1.9%, the same as at b124189, so the straps over slice 6 are
still the next change.

The router's checker, run alone, judged two strips from x = 12.9 um and found
826 markers, 725 of them end-of-line keep-outs at the slices' west pins. Its
next tile was killed by the kernel for lack of memory, because the IR check
ran beside it. A DRC run of its own (782 of 3,906 windows, 1 h 46 min)
found nothing beyond the rules that stock blocks break too, so the V4.S and
M3.S.6 markers of b124189 are gone and the DRC row leaves pending. LVS was
not run on this build; it passed alone on 680005f, whose layout flow is the
same.

Abstract pins, top grid and a second hold round (553b2fc)
----------------------------------------------------------

The clean rebuild of 6936b68 reproduced the flow of fdf17c4 (after the ECO
+12.68 ps setup, +3.65 ps hold). Three changes followed, each from a
reading of that build.

*End-of-line keep-outs at the slice pins.* OpenROAD's router checker, run
on windows of the routed cluster's DEF over the west edges of slices 0 and 1
(x 12 to 75 um, y 0 to 320 um), marked 8 places at slice pins, for example:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_15545_ inst:u_slice_0
           bbox = (20.7440, 97.3440) - (20.7440, 97.3680) on Layer M4

The pin ``fill_data[145]`` ended at x = 0.44 um in the abstract, while the
slice's own M4 ran on to 0.461 um, where the via down to M3 sits. The
abstract had merged that end, and the 90 nm up to a neighbour's wire, into
one obstruction, which the checker takes for a foreign shape against the
pin's end. At ``fill_data[169]`` the merged obstruction filled the 51 nm gap
from the pin's end to a VDD via on M4. ``flow/abstract_pins.py`` now gives
each pin every piece of its own net on its layer that touches it (79 pieces
at 51 pins), and cuts an obstruction that touches a pin back to the other
nets' metal in it. With the top's wires unchanged, the same windows then
had no marker at a slice pin. On the cluster routed with the new abstract
the window x 12 to 75 um, y 0 to 320 um has none either.

The markers that remain in those windows are of another kind: one net's own
two vias 36 nm apart on M3, read by OpenROAD from the DEF as a gap of 8 nm
(``net41183`` at 14.98, 254.94 um). In the merged GDS the metal there is one
piece, and the layout tool's own checker, on the same DEF and LEFs and the
same windows, marks nothing. The slice's DEF, read the same way, shows 83
such places, and the slice passes the sign-off's routing check; whether the
cluster's count there is what the sign-off's run shows below.

*IR drop.* The top's M8 and M9 straps were 1.6 um wide on a 10 um pitch.
The deck allows 2 um (M8.W.5, M9.W.5) at 1 um spacing for long edges, which
gives twice the metal on a 6 um pitch. On a build with only this change, the
own IR check at 1.25 times the virus power read:

=============================  ==============  ==============
Drop (mV, 1.25 x virus power)  6936b68         M8/M9 2 um, 6 um pitch
=============================  ==============  ==============
VDD, top's own cells           12.66           11.90
VDD, at the slices' pins       7.48            3.95
VDD, whole (slice included)    15.67 (2.49%)   14.90 (2.37%)
VSS, top's own cells           9.73            11.67
VSS, at the slices' pins       7.59            4.39
VSS, whole (slice included)    12.97 (2.06%)   14.91 (2.37%)
=============================  ==============  ==============

The drop at the slices' pins, where the sign-off found 1.98% at slice 6,
halves. The top's own worst cell moved with its placement, which the grid
change redrew, and its VSS drop rose.

*Timing.* Each change redrew the top's placement. With the grid alone the
ECO ended at -16.5 ps setup (the core reset's fan-out to ``u_slot``), with
the abstract alone at -15.6 ps, and with both at +9.02 ps setup and -1.41 ps
hold at nine fill inputs of fill6 and fill7. Those inputs' setup lies within
the ECO's 15 ps margin, so its hold repair, which reads global routes for
the nets that it changes, could add no cell there. A second hold repair on
the extracted wires of the first round, down to 5 ps of setup, gives
+5.77 ps setup and +1.10 ps hold after the ECO (``runs/README.rst``, rows of
553b2fc).

The project's own checks on the build of 553b2fc (``make checks``), against
the same checks on the flow of 680005f, which the clean rebuild of 6936b68
reproduces (the IR row of 6936b68 was run on that rebuild):

========================  =========================  =============================
Own check                 680005f / 6936b68          553b2fc
========================  =========================  =============================
flat setup, SS            -12.0 ps (TNS -300)        +0.02 ps
flat hold, FF             -6.4 ps (TNS -319)         -8.77 ps (TNS -1,717), at fill
                                                     inputs (g_fill[6] addr_q[23])
port registers within     all 11,656 inside, worst   5 outside at SS (worst +37.1
37 ps of the mean         30.1 ps                    ps), 47 at FF (worst +38.5 ps,
                                                     g_fill[7] data_q[180])
skew in a partition       39.8 ps SS, 27.9 ps FF     the same
skew across the cluster   63.8 ps SS, 60.8 ps FF     67.9 ps SS, 64.7 ps FF
SLVT share of the top     10.0%                      14.0%
IR at 1.25 x virus power  VDD 2.49%, VSS 2.06%       VDD 1.92%, VSS 1.52%
outline, channels         pass                       pass (the same slice and
                                                     floorplan)
========================  =========================  =============================

The registers outside the bound are fill stage registers (the worst
``g_fill[2]`` at SS and ``g_fill[7]`` at FF), clocked late in the new tree,
and the worst flat hold misses are at fill inputs of fill4, fill6 and fill7.
Both stand in ``signoff/pending``.

Partial runs on the build of 553b2fc
------------------------------------

The whole run was stopped after 37 minutes, in its power check, with its 14
verdicts all passed: lock, rebuilt, size, structure, design, bench, equiv,
rtl, coverage, gatesim, crossings, placement and mutants (30 of 30, and 19 of
20 in control logic; survivor 101, ``half_open`` of ``u_fill`` stuck at 0,
as at the freeze). At its pace the layout checks, which came next, could not
have ended in the time left, so the timing, power and IR checks, DRC and LVS
were started as partial runs, each in its own folder.

The DRC run was stopped after 95 of its 782 windows (30 minutes at eight
processes). It went about 2.5 times slower a window than on the clean
rebuild of fdf17c4 (782 windows in 1 h 46 min at six). Its window files
hold 66,000 markers of V7.M8.AUX.2 in the 95 windows, a rule that stock
blocks break too, at the cuts between M7 and the new M8 straps; the count on
the earlier build was not kept, so whether they slowed it is not shown. DRC
has no verdict on this build.

The first run of the timing, power and IR checks was ended together with the
DRC run after an hour, since both had been started in one process group.
Its timing reports up to then: setup and hold met in the functional mode at
TT and FF (hold +1.4 ps at FF, setup +209.5 ps at TT) and in the shift mode
at SS and TT; the functional mode at SS had not been reported. Those checks
were started again on their own.

LVS alone passes on this build (7 of 7 items, 32 minutes): the pins that
took their own metal short no other net, and the new straps join their
rails.

The second run of the timing, power and IR checks runs one timing session at
a time (about ten minutes each). At the time of this record its power check
had passed (4 of 4; the instance table sums the top's cells to 37.4 mW, with
78.2 mW given to each slice) and its timing reports read:

============  ===================  ==================
Mode, corner  Setup (worst slack)  Hold (worst slack)
============  ===================  ==================
func, SS      +19.1 ps             +28.6 ps
func, TT      +209.5 ps            +16.9 ps
func, FF      +307.7 ps            +1.4 ps
shift, SS     +229.7 ps            +28.6 ps
shift, TT     +289.9 ps            +16.9 ps
shift, FF     not yet reported     not yet reported
============  ===================  ==================

The rows func FF and shift TT come from the first run's reports, the others
from the second's. The flow's own report read +5.77 ps setup and +1.10 ps
hold on the same database. The slack check's verdict, the IR check and the routing check on
this build are still to come.

Gated ports and port registers (a42d504)
----------------------------------------

The cluster of a42d504 has the gated port outputs and the register port's
combined resets (``port-resets.rst``), slice views on the slice's own
extraction, port registers at their ports and the ECO's hold buffer removal
and buffer sizing (``cluster-ports.rst``). It was judged in three partial
runs, one group at a time (``signoff-rbf_cluster.txt``):

- Function, layout and power: lock, size, structure, design, RTL comparison,
  equivalence, coverage (100% of lines, 99.5% of branches), bench (16 of 16),
  gatesim (24 of 24), crossings (8 of 8, with the register port's two new
  reset synchronizers under the reset scheme), grid, mutants (96.7%, 95% in
  control), macros, placement and power (the top's cells 38.5 mW) pass. The
  goal ``flush_line_rate`` fails at 4536 against 1600 and is listed. Levels
  failed because the slice's GDS had been written again after its own run.
- Timing: slack passes in every mode and corner (setup +12.5 ps at func SS,
  hold +1.6 ps at func and shift FF), and so do electrical, clocks (port
  skew 29.9 ps, cluster skew 75.1 ps), SDC, constrained, exceptions, corners
  and parasitics. It took 76 minutes beside the first run.
- Levels passes after the slice's whole run was repeated on the same build
  (SIGNOFF PASS).

Routing, DRC, LVS and IR then ran on the same build, one partial run each
(``--only``, routing, DRC and IR side by side, LVS after DRC):

.. code-block:: text

   PASS  routing      6 of 6 items, 2601 s (the stale pending row aside)
                      0 rule violations, 0 of 79554 signal nets open, 0 shorts
   PASS  drc          3 of 3 items passed, 4971 s (782 of 3906 windows)
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  ir           2 of 2 items, 2602 s (the stale pending row aside)
                      VDD 1.41% (9.9 mV at u_slice_1), VSS 1.32% (9.24 mV
                      at u_slice_7), at most 1.9%

The router's checker, which the routing check runs in strips, found 278
markers on tiles of 17 um and none on tiles of 21 um, and the check reported
no violation; the end-of-line markers at the slices' pins of earlier builds
did not come back. The routing and IR rows left ``signoff/pending``. The
routing check's process held about 5 GB and each of its tiles up to 14 GB;
the DRC check's own process about 11 GB; the IR check's up to 18 GB.

The own checks (``make checks``) pass for outline, channels, SLVT share (top 14.6%) and IR (VDD
1.79%, VSS 1.53% at 1.25 times the virus power), and fail for flat hold at FF
(-3.99 ps, TNS -380 ps) and for the port registers at SS (174 of 11,656
beyond 37 ps, worst a slice egress register at -46.5 ps); both are listed.

Whole run of a42d504
--------------------

The whole run, ``signoff run signoff/rbf_cluster.toml --record -j 8``, took
the same build of a42d504 after the partial runs above, alone on the machine,
and ended after 3 h 17 min in **SIGNOFF OPEN**: 29 checks pass, frozen,
antenna, faults and record do not apply (no frozen database, no antenna
rules in the kit, no project fault listed, and a recording run writes its
figures instead of comparing them), and the only open item is the listed
line-rate goal (4536 against 1600). Its figures match the partial runs: setup
+12.5 ps at SS and hold +1.6 ps at FF, routing with 0 violations, IR VDD
1.41% and VSS 1.32%, power 664.1 mW. Its 25 figures are now the cluster's
rows of ``signoff.csv``. The process held up to about 24 GB; the routing
check's strips waited while the other checks ran, so that check ended last,
after 11,799 s. Every line that it printed is in ``signoff-rbf_cluster.txt``.

Runs
====

Each row is one stage of a run, with the commit that it ran on. Slack is in
ps, with the flow's own estimate of wires up to global routing. Up to
placement the flow loads only the SS corner, so hold is read at SS with ideal
clocks there; from the clock tree on, hold is the worst of SS and FF. Area
counts standard cells, and utilization is over the core with the macros.
Synthesis slack is before any repair, with ideal clocks. The rows of each
commit come from one ``make ci`` run. From commit 1ef277f on, slack after
routing is on extracted parasitics, and the overflow at global routing is
what the first pass left for rerouting.

=======  =======  =========  ======  ========  =====  ========  ===  ===============
Commit   Level    Stage      WNS     TNS       Hold   Overflow  DRC  Area um2 (util)
=======  =======  =========  ======  ========  =====  ========  ===  ===============
9035d74  slice    synth      -167.8  -173,847  n/a    n/a       n/a  18,165
9035d74  slice    floorplan  -236.4  -245,003  -7.1   n/a       n/a  7,508 (63.1%)
9035d74  slice    place      +31.3   0         -6.9   n/a       n/a  7,895 (64.4%)
9035d74  slice    cts        +6.6    0         +6.8   n/a       n/a  8,592 (66.6%)
9035d74  slice    groute     -64.3   -388      +6.5   13,663    n/a  8,783 (67.2%)
9035d74  slice    route      n/a     n/a       n/a    n/a       85   n/a
9035d74  cluster  synth      -518.3  -6,826    n/a    n/a       n/a  n/a
9035d74  cluster  floorplan  -484.9  -3,879    -7.1   n/a       n/a  6,324 (67.7%)
9035d74  cluster  place      +29.4   0         -5.5   n/a       n/a  7,716 (68.0%)
1ef277f  slice    synth      -198.3  n/a       n/a    n/a       n/a  18,023
1ef277f  slice    floorplan  -322.0  -294,148  -7.1   n/a       n/a  7,436 (63.0%)
1ef277f  slice    place      +32.7   0         +20.0  n/a       n/a  7,915 (64.6%)
1ef277f  slice    cts        +8.6    0         +7.4   n/a       n/a  8,210 (65.5%)
1ef277f  slice    groute     +9.2    0         +9.4   791       n/a  8,341 (65.9%)
1ef277f  slice    route      +6.2    0         +10.1  n/a       0    8,341 (65.9%)
1ef277f  slice    eco        +20.3   0         +9.7   n/a       0    8,369 (66.0%)
1ef277f  cluster  synth      -140.6  n/a       n/a    n/a       n/a  n/a
1ef277f  cluster  floorplan  +42.2   0         -7.1   n/a       n/a  6,459 (68.2%)
1ef277f  cluster  place      -28.6   -58.7     +22.8  n/a       n/a  8,006 (68.6%)
2a5e7af  cluster  synth      -143.1  -44,710   n/a    n/a       n/a  164,389
2a5e7af  cluster  floorplan  +44.1   0         -7.1   n/a       n/a  6,692 (68.2%)
2a5e7af  cluster  place      -64.0   -106      +22.9  n/a       n/a  8,224 (68.6%)
2a5e7af  cluster  cts        -161.4  -6,611    +3.1   n/a       n/a  9,141 (68.9%)
2a5e7af  cluster  groute     -71.8   -70,219   +0.8   190       n/a  11,415 (69.5%)
2a5e7af  cluster  route      -69.1   -43,225   +0.6   n/a       0    11,415 (69.5%)
2a5e7af  cluster  eco        -111.2  -5,661    +0.6   n/a       0    11,987 (69.6%)
c7eebc4  slice    synth      n/a     n/a       n/a    n/a       n/a  35,857 cells
c7eebc4  slice    place      +41.0   0         +19.9  n/a       n/a  7,895 (64.5%)
c7eebc4  slice    cts        +2.9    0         +6.9   n/a       n/a  8,158 (65.3%)
c7eebc4  slice    groute     +21.0   0         +9.4   n/a       n/a  8,266 (65.7%)
c7eebc4  slice    route      +23.8   0         +10.2  n/a       0    8,266 (65.7%)
c7eebc4  slice    eco        +23.8   0         +10.2  n/a       0    8,269 (65.7%)
c7eebc4  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,282 cells
c7eebc4  cluster  place      +30.9   0         +22.7  n/a       n/a  8,103 (68.6%)
c7eebc4  cluster  cts        -166.4  -7,715    +6.7   n/a       n/a  8,879 (68.8%)
c7eebc4  cluster  groute     -34.9   -12,145   +3.9   n/a       n/a  10,091 (69.1%)
c7eebc4  cluster  route      -40.3   -4,604    +9.7   n/a       0    10,091 (69.1%)
c7eebc4  cluster  eco        -181.3  -3,012    +9.7   n/a       0    10,205 (69.2%)
578c2f2  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,282 cells
578c2f2  cluster  place      -16.6   -102      +22.8  n/a       n/a  8,390 (68.7%)
578c2f2  cluster  cts        -52.9   -1,130    +6.5   n/a       n/a  9,300 (68.9%)
578c2f2  cluster  groute     -32.4   -8,333    +0.9   70        n/a  10,437 (69.2%)
578c2f2  cluster  route      -26.9   -8,625    +8.0   n/a       0    10,437 (69.2%)
578c2f2  cluster  eco        -11.6   -49       +9.7   n/a       0    10,575 (69.3%)
685b047  slice    synth      n/a     n/a       n/a    n/a       n/a  35,857 cells
685b047  slice    floorplan  -322.0  -294,148  -7.1   n/a       n/a  7,442 (61.0%)
685b047  slice    place      +46.9   0         +19.9  n/a       n/a  7,910 (62.5%)
685b047  slice    cts        +1.4    0         +7.1   n/a       n/a  8,209 (63.4%)
685b047  slice    groute     +10.4   0         +10.4  4         n/a  8,318 (63.8%)
685b047  slice    route      +12.3   0         +9.3   n/a       0    8,318 (63.8%)
685b047  slice    eco        +12.3   0         +10.5  n/a       0    8,336 (63.8%)
685b047  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,260 cells
685b047  cluster  place      -6.3    -6        +22.8  n/a       n/a  8,798 (69.1%)
685b047  cluster  cts        -41.4   -333      +6.2   n/a       n/a  9,733 (69.4%)
685b047  cluster  groute     -59.8   -29,400   +0.8   35        n/a  10,946 (69.7%)
685b047  cluster  route      -53.5   -17,486   +7.4   n/a       0    10,946 (69.7%)
685b047  cluster  eco        +6.2    0         +8.2   n/a       0    11,251 (69.8%)
d63d613  slice    synth      n/a     n/a       n/a    n/a       n/a  35,857 cells
d63d613  slice    floorplan  -322.0  -294,148  -7.1   n/a       n/a  7,442 (61.0%)
d63d613  slice    place      +46.9   0         +19.9  n/a       n/a  7,910 (62.5%)
d63d613  slice    cts        +1.4    0         +7.1   n/a       n/a  8,209 (63.4%)
d63d613  slice    groute     +10.4   0         +10.4  4         n/a  8,318 (63.8%)
d63d613  slice    route      +18.8   0         +8.8   n/a       0    8,318 (63.8%)
d63d613  slice    eco        +18.8   0         +10.2  n/a       0    8,338 (63.8%)
d63d613  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,254 cells
d63d613  cluster  place      -7.2    -7        +22.7  n/a       n/a  8,392 (69.0%)
d63d613  cluster  cts        -62.3   -776      +3.6   n/a       n/a  9,362 (69.3%)
d63d613  cluster  groute     -41.4   -15,942   +0.8   19        n/a  10,956 (69.7%)
d63d613  cluster  route      -48.8   -12,085   +4.7   n/a       0    10,956 (69.7%)
d63d613  cluster  eco        +0.4    0         +3.0   n/a       0    11,027 (69.7%)
e3422a1  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,254 cells
e3422a1  cluster  place      -22.7   -56       +22.7  n/a       n/a  8,775 (69.1%)
e3422a1  cluster  cts        -77.3   -2,188    +5.7   n/a       n/a  9,631 (69.3%)
e3422a1  cluster  groute     -27.0   -27,667   +0.8   3,178     n/a  11,538 (69.8%)
e3422a1  cluster  route      -29.3   -9,262    +3.3   n/a       0    11,538 (69.8%)
e3422a1  cluster  eco        -8.7    -13       +3.8   n/a       0    11,568 (69.8%)
680005f  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,254 cells
680005f  cluster  place      -30.9   -87       +22.8  n/a       n/a  8,740 (69.1%)
680005f  cluster  cts        -0.0    -0        +3.7   n/a       n/a  9,959 (69.4%)
680005f  cluster  groute     -7.4    -971      +2.2   25        n/a  11,054 (69.7%)
680005f  cluster  route      -17.1   -3,056    -7.5   n/a       0    11,054 (69.7%)
680005f  cluster  eco        +12.7   0         +3.7   n/a       0    11,225 (69.8%)
553b2fc  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,254 cells
553b2fc  cluster  place      -18.8   -24       +22.8  n/a       n/a  8,796 (69.1%)
553b2fc  cluster  cts        -44.9   -1,585    +4.3   n/a       n/a  9,107 (69.2%)
553b2fc  cluster  groute     -40.8   -41,167   -0.9   10        n/a  11,051 (69.7%)
553b2fc  cluster  route      -35.7   -3,077    -4.9   n/a       0    11,051 (69.7%)
553b2fc  cluster  eco        +5.8    0         +1.1   n/a       0    11,226 (69.8%)
a2539d7  cluster  synth      n/a     n/a       n/a    n/a       n/a  30,654 cells
a2539d7  cluster  place      -60.0   -382      +22.7  n/a       n/a  8,701 (69.1%)
a2539d7  cluster  cts        -76.3   -1,436    +6.2   n/a       n/a  9,673 (69.3%)
a2539d7  cluster  groute     -73.7   -64,122   -0.1   n/a       n/a  11,674 (69.9%)
a2539d7  cluster  route      -58.5   -24,606   +5.5   n/a       0    11,674 (69.9%)
a2539d7  cluster  eco        -25.0   -11,352   +3.7   n/a       0    11,711 (69.9%)
ca281d4  cluster  eco        -25.4   -28       +3.6   n/a       0    n/a
a42d504  cluster  place      -102.7  -1,066    +22.1  n/a       n/a  8,353 (69.0%)
a42d504  cluster  cts        -103.1  -4,421    +4.4   n/a       n/a  9,266 (69.2%)
a42d504  cluster  groute     +1.0    0         +2.9   2,823     n/a  10,440 (69.5%)
a42d504  cluster  route      -39.0   -24,807   -4.0   n/a       0    10,440 (69.5%)
a42d504  cluster  eco        +14.3   0         +3.1   n/a       0    10,752 (69.6%)
=======  =======  =========  ======  ========  =====  ========  ===  ===============

The rows of commits a2539d7 and a42d504 come from one ``make BLOCK=rbf_cluster
gds`` run each in the main build folder, on the gated port outputs and the
slice views read from the slice's own extraction; the slice's filled DEF is
the same byte for byte in both. The ca281d4 row is the ECO with hold buffer
removal and buffer sizing on the routed top of a2539d7 (a worktree run;
``cluster-ports.rst``). a42d504 adds the port registers placed at their ports.

The rows of commit 553b2fc come from one ``make BLOCK=rbf_cluster gds`` run
of a worktree whose slice build is that of the clean rebuild of 6936b68 (the
slice's filled DEF is the same byte for byte; its abstract is new). The top's
grid has 2 um M8 and M9 straps on a 6 um pitch, and the ECO a second hold
repair (``cluster-signoff.rst``). A clean rebuild of 6936b68 gave the rows
of 680005f again.

The rows of commits e3422a1 and 680005f come from one ``make BLOCK=rbf_cluster
gds`` run each, of a worktree whose slice build is that of d63d613 (the
slice's filled DEF is the same byte for byte). The slice abstract changed at 072ae42 and
d049845 and 680005f (``cluster-signoff.rst``), which moved the top's placement
and tree each time, and the ECO has a second round of cell sizing on its own
routed wires.

The rows of commit d63d613 come from the clean-clone ``make ci`` of 35a3a38,
whose flow is that of d63d613. From this commit on, slack after routing is
on parasitics that OpenROAD extracts from the stage's DEF, which read setup
about 2 ps worse than sign-off on the cluster (``extraction.rst``); the
rows before it read on the layout tool's own extraction. The place, clock
tree and global route rows of the cluster differ from 685b047 because the
cluster was synthesized again on the slice's new views.

The rows of commit 685b047 come from one ``make BLOCK=rbf_cluster gds`` run,
which built the slice first. The slice's core is sized for its routed cells
from this commit on (``slice-closure.rst``), and the cluster's ECO keeps
15 ps of setup in hand (``cluster-signoff.rst``). A clean-clone ``make ci``
of 2893aa6, whose flow is that of 685b047, gave the same figures at every
stage (cluster ECO +6.19 / +8.20 ps, slice ECO +12.27 / +10.45 ps), and the
sign-off runs of 2893aa6 used its build.

The rows of commit 578c2f2 come from one ``make BLOCK=rbf_cluster final``
run. Its slice is the one that passed the whole sign-off at ed9fe43
(``signoff-rbf_slice.txt``): the slice's filled DEF came out byte for byte
the same from this flow, with setup +23.8 ps and hold +10.2 ps by the flow's
own extraction, so its rows are not repeated.

The rows of commit c7eebc4 come from one ``make BLOCK=rbf_cluster final``
run, which built the slice first; at the cluster's ECO the worst path is an
ingress register of slice 6 that the placer drew to the crossbar, seven
buffers of wire from the slice (-181.3 ps against -40.3 ps after routing).
The cluster's utilization counts the eight slices as macros, and its
synthesis area includes them. The rows of commit 2a5e7af come from one
``make BLOCK=rbf_cluster final`` run (``cluster-route.rst``); the cluster's
overflow counts gcell edges over the adjusted capacity, and its route and
ECO slack is on extracted wires.

Records
-------

==========================  ==================================================================
Record                      Decision
==========================  ==================================================================
`bench-rate.rst`_           Rate judged on the worse of one and three tags a bank: 567 at eight
                            lanes against 200, a miss bound by the record channel
`reset-xcheck.rst`_         Write-channel strobes reset to zero
`protocol-models.rst`_      Three unsound ordering rules replaced; counterexamples in ``split``
`synthesis-lanes.rst`_      Eight lanes kept, though four come nearer 38,000 cells
`slice-placement.rst`_      Slice placed at full size within the target; tree and route open
`cluster-placement.rst`_    Cluster placed at full size; the top's tree and route open
`record-channel.rst`_       Records on their own address's channel, in a queue of their own
`slice-closure.rst`_        Capture registers in the pin channels, chains by clock gate, port
                            buffers, gated scan outputs, ECO on extracted wires, M5 pitch 2.7 um
`cluster-route.rst`_        Cluster routed with 0 router violations; ingress band, chain by
                            nearness, ECO order: -75.5 to -11.6 ps
`cluster-signoff.rst`_      Whole sign-off runs of the cluster; at b124189 LVS shorts and V4
                            markers at the slice pins (abstract corrected), IR 1.98% at the top;
                            at 553b2fc pins take their own metal, 2 um M8/M9 straps, hold round;
                            at a42d504 every layout check passes in partial runs
`rtl-freeze.rst`_           RTL frozen at 1ab5611; coverage and mutants at the freeze
`cluster-trials.rst`_       Five trials on 2893aa6, none kept: the top's slack moves over 50 ps
                            without touching its failing paths, slice-to-spine paths need a stage
`extraction.rst`_           Routed stages extracted in OpenROAD as sign-off does; slice
                            SIGNOFF PASS, cluster setup at SS -0.04 to +2.8 ps
`fill-inputs.rst`_          ECO steps the fill inputs' hold cells down; cluster setup +0.4 to
                            +2.1 ps in the flow, flat setup -2.8 to +4.1 ps
`mutant-survivors.rst`_     Cases for slice survivors 25 and 102 and cluster survivor 5; three
                            slice survivors and cluster survivor 101 do not show at the ports
`port-resets.rst`_          Port outputs gated by reset synchronizers, register port reset by
                            either reset; views on the stage's own extraction
`cluster-ports.rst`_        Port registers at their ports, hold buffers out and faster buffers
                            in the ECO: cluster -25.0 to +14.3 ps in the flow
`cluster-eco-trials.rst`_   Flat hold and port-register misses traced to the top's tree; a
                            10 ps ECO hold margin and balanced slice clock pins not kept
==========================  ==================================================================

.. _bench-rate.rst: bench-rate.rst
.. _reset-xcheck.rst: reset-xcheck.rst
.. _protocol-models.rst: protocol-models.rst
.. _synthesis-lanes.rst: synthesis-lanes.rst
.. _slice-placement.rst: slice-placement.rst
.. _cluster-placement.rst: cluster-placement.rst
.. _record-channel.rst: record-channel.rst
.. _slice-closure.rst: slice-closure.rst
.. _cluster-route.rst: cluster-route.rst
.. _cluster-signoff.rst: cluster-signoff.rst
.. _rtl-freeze.rst: rtl-freeze.rst
.. _cluster-trials.rst: cluster-trials.rst
.. _extraction.rst: extraction.rst
.. _fill-inputs.rst: fill-inputs.rst
.. _mutant-survivors.rst: mutant-survivors.rst
.. _port-resets.rst: port-resets.rst
.. _cluster-ports.rst: cluster-ports.rst
.. _cluster-eco-trials.rst: cluster-eco-trials.rst

Pictures
--------

``rbf_slice.4_place.png`` is drawn from the placed DEF of the 9035d74 run by
``make image BLOCK=rbf_slice IMAGE_WIDTH=600``, which runs ``flow/image.tcl``.
``rbf_cluster.4_place.png`` is the placed cluster of the a42d504 build
(``IMAGE_WIDTH=400``): the band of ingress and input registers beside each
slice, and the crossbar at mid-height.
``rbf_slice.6_final.png`` is the routed and filled slice of the d63d613 build
(``IMAGE_STAGE=6_final``); the filled cluster shows only fill at this size.

Sign-off excerpts
-----------------

``signoff-rbf_slice.txt`` holds the lines of the slice's whole sign-off run
on the build of 553b2fc (SIGNOFF PASS), and ``signoff-rbf_cluster.txt``
those of the cluster's runs, each under a comment line that names its build
and how it ended: at 2893aa6 the whole run up to its stop in DRC and a
partial run, at b124189 the whole run up to its end for lack of memory, at
680005f LVS alone, at fdf17c4 partial runs, and at 553b2fc the whole run up
to its stop and the partial runs after it. ``signoff.csv`` is written by
that command's ``--record`` option and holds the figures that later whole
runs are compared with: the slice's of d63d613, and none of the cluster's
yet, because no whole run of the cluster has ended.

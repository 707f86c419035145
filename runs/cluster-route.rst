Cluster clock tree and routing
==============================

Runs: ``make BLOCK=rbf_cluster final`` on the slice closed through its own
flow, with views from its filled block. Figures up to the ECO are the flow's
own (``build/rbf_cluster/reports/*.rpt``), with both corners in one session;
the last rows are from ``signoff run signoff/rbf_cluster.toml --only
slack,electrical,clocks``, one corner a session on its own extraction.

The top now reaches detailed routing with no router violations, in about
seven minutes after synthesis. Run L's sign-off timing was short by 119 ps
at SS on one ingress path and by up to 42 ps on fill paths, with hold at FF
met by 1 ps. Run M, with the ECO on extracted wires, ended at -75.5 ps by
the flow's own extraction (the sign-off's -54.8 ps at SS on the same ingress
path). Runs N to Q kept the ingress registers beside their slices, ordered
the top's scan chains by nearness, freed the register port's input nets and
moved the ECO's slew repair ahead of its timing repair; run Q ends at
-11.6 ps by the flow and -6.9 ps by the whole sign-off.

Causes and fixes
----------------

*Long one-cycle paths through the spine.* At the first global route the
register bus side registers missed by 58 to 60 ps and the slot banks by
56 ps, because each crossed up to 600 um from one register in one cycle. The bus now has a
forward stage for each slice and an answer register, and each slot bank a
stage of its own. The port's handshake hides the bus cycles. The slot round
trip grows from five to six cycles, and the bench's sparse flush takes 55
cycles instead of 53.

*Reference of the port budgets.* The SDC takes the register nearest the mean
clock arrival as the reference when it is read, and every stage read it
before it had wires. At global route the chosen register lay 18 ps ahead of
the mean at FF, which cost hold on every fill bit:

.. code-block:: text

   reference transport_q[105] of slice 3     hold -7.15 ps
   SDC read again on the global routes       hold -0.77 ps (transport_q[101])

Each stage now reads the SDC again once its parasitics are in.

*Clock gates behind ports.* A gate takes its clock well ahead of its
registers. The ingress gate's enable came from the slice's ``flush_valid``
(-32 ps after the tree, -45 ps once the gate was fenced beside the slice),
and the fill stage's from the port's valid (-99 ps). Each ingress gate now
opens on edge g+6 of its grant, from a four-stage chain beside the slice, and
the fill beat registers take the port on every edge, since the slice reads
them only with its valid. An enable in place of the gate was worse (-102 ps),
because the port's valid then drives a tree to all 282 registers, and hold
cells on its trunk delay every bit.

*Arbitration depth.* The request and credit counts added the grant as the
last term (credit count -120 ps at global route). Both are now worked out
with and without the grant, which only chooses.

*Clock tree on the routes.* The tree is balanced on placement estimates. On
the global routes the fill stages came out 39 to 58 ps early and the ingress
stages of slices 3 to 7 up to 59 ps late (SS). The tree is now evened out on
the global routes before repair, by a hook of the layout tool (see
``tools/README.rst``). On the same database the timer's skew fell from 218 to
179 ps and the total negative slack before repair from -68,954 to -6,251 ps.

*ECO on estimates.* The ECO repaired the routed block on global-route
estimates. In run M the top met setup by 0.35 ps and missed hold by 1.0 ps
when routed, and came out of the ECO at -261.5 ps. The ECO now reads the
route stage's own extraction, and the same block comes out at -75.5 ps
(TNS -425 ps) with hold +6.4 ps.

*Scan outputs.* The whole sign-off's gate-level simulation failed every
bench run at cycle 9, since the top's five chains end on a flop's QN and the
testbench expects the outputs that the RTL ties low to read 0 outside scan.
An AND2 with ``test_scan_en`` now stands in front of each of them.

*Slice pins.* The default abstract grows the slice's shapes until they merge,
and over the east pin column it covered the wires that leave the pins inside
the slice. The router then left 65 spacing faults and 4 shorts at the same few
pins of every slice. Blocking every layer to the edge left a short at every
north test pin instead (121 faults), where the router drops a via into the
slice's M6; an M6 blockage over those pins did not stop it. The abstract now
keeps the shapes as drawn within 1 um of the edge, which routes with none.

*Ingress registers beside their slices.* Each ingress data register has one
wire from its slice and one to its transport register, so the placer could
slide it anywhere on that line, and it drew those of slices 1, 6 and 7 up to
400 um toward the crossbar. The 321 single-load registers that take each
slice's outputs now join the registers that drive its inputs in the 10 um
band beside the slice. In the same band the chain order by each gate's mean
x joined the eight ingress gates in any order, and one link ran from slice 7
to slice 0 (-103.8 ps on ``ingress_q[166]/SI`` after the tree). The top now
takes each next gate by nearness to the chain's end, and the slice keeps the
order by mean x, so its database is unchanged.

*Register port inputs.* The port's address, data and write bit reach their
``clk`` registers under a one-period crossing bound that counts ``reg_clk``'s
mean latency (476 ps), which the placer, with ideal clocks, does not see.
With every port net held from placement on, ``csr_addr[9]`` kept a 433 um
unbuffered net:

.. code-block:: text

   csr_addr[9] (in)            71.4 fF  slew 124.5
   rebuffer14450/Y  BUFx3      510.9 ps
   u_csr_port.addr_q[9]/D      slack -310.1 ps (after the tree)

The ``csr_*`` nets are now left to the repairs (+70 ps at the end). Moving
these registers to a region at the north end instead took the bus forward
registers to -146 ps, since those sit beside each slice.

*ECO order.* With the design repair last, the ECO strung six BUFx2 along the
400 um read-data wire from slice 2 to ``rdata_side[83]`` and took the top
from -26.9 ps after routing to -104.3 ps. The ECO now repairs slew and load
first, then setup, then hold. The slice came out of it byte for byte as
before.

*Not kept.* Regions for the fill stages in the west strip and for the core
reset synchronizer at mid-height, with a 60 ps skew target, met at placement
(+26 ps) but spread the fill registers' clock over 130 ps at SS (707 to
836 ps, against 791 to 825 in run M), and the hold repair then cost the fill
inputs up to -143 ps at global route. The run was stopped there.

Runs
----

=====  ===============================================  ========  ========  ========  ===========  ====
Run    Change                                           Stage     WNS ps    TNS ps    Hold ps      DRC
=====  ===============================================  ========  ========  ========  ===========  ====
A      bus and slot stages                              groute    -7.6      -2,230    -9.28        n/a
B      SDC read on wires, gate fence                    groute    -45.3     -39,584   +3.04        n/a
C      ingress gate from the grant chain                groute    -24.5     -10,634   -0.77        n/a
G      fill registers every edge, count selects         groute    -7.1      -291      +0.01        n/a
G                                                       route     n/a       n/a       n/a          65
L      abstract drawn at the edge                       groute    -71.8     -70,219   +0.81        n/a
L                                                       route     -69.1     -43,225   +0.63        0
L                                                       eco       -111.2    -5,661    +0.60        0
L      sign-off SS / FF (func)                          final     -118.6    n/a       +1.1 (FF)    n/a
M      scan outputs gated                               groute    -4.8      -527      -9.65        n/a
M                                                       route     +0.35     0         -1.04        0
M      ECO on global-route estimates                    eco       -261.5    -27,312   +1.74        0
M      ECO on the route stage's extraction              eco       -75.5     -425      +6.43        0
N      ingress band, nearest chain, fill and reset      cts       -37.0     -12,919   -12.97       n/a
       regions, skew target 60, ``csr_*`` free
N                                                       groute    -142.8    -111,956  +1.74        n/a
P      ingress band, nearest chain, ``csr_*`` free      groute    -32.4     -8,333    +0.86        n/a
P                                                       route     -26.9     -8,625    +8.02        0
P                                                       eco       -104.3    -654      +9.68        0
Q      P with the ECO's slew repair first (578c2f2)     eco       -11.6     -49       +9.65        0
=====  ===============================================  ========  ========  ========  ===========  ====

The flow placed 16,871 hold cells by run G's global route and 32,209 by
run L's ECO, against 12,894 before this work. Global routing left 79 to 1,153 gcell edges over
the adjusted capacity (a quarter of each layer kept back), never over the
real one, all by the crossbar (x 240 to 280 um, y 400 to 900 um); run L
routed clean with 190.

What is open
------------

Run Q (commit 578c2f2) went through the whole sign-off
(``cluster-signoff.rst``): setup at SS -6.9 ps on the fill inputs, with hold
met. The fill inputs still sit between setup at SS and the hold cells that
the fast corner needs on each bit, and their registers' clock, routed through
the channels, spreads further than the rest of the top's tree. Commit 71fb420
frees the slices' scan input nets as well, which cured two slew misses there;
its flow ends at -1.4 ps (TNS -11 ps) with hold +9.7 ps, and ``make ci`` on a
clean checkout reproduced those figures.

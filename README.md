# RBF cluster

The RBF cluster is the render-target flush and dirty-tile tracker of a GPU
render backend. Eight slices, one hardened partition placed eight times, each
hold 16 KB of color and 16 KB of depth data in 64-byte lines and track which
lines are dirty. On a context preemption every slice walks its dirty lines in
DRAM-bank order, compresses each line (base plus delta, raw when it does not
fit) and sends it, with a per-tile metadata record, over a spine crossbar onto
four 256-bit credit-based write channels. The design is in ASAP7 at 1.35 GHz,
with 80 SRAM macros.

![Placed cluster, slices on the west, spine on the east](runs/rbf_cluster.4_place.png)

**Status: the slice is signed off; the cluster is not (SIGNOFF OPEN, one listed goal).** Ports now close as their reset falls: every
handshake output of the core is the AND of its register with a reset
synchronizer beside the port, and each side of the register port is reset
by either reset through a synchronizer of its own clock. The slice views are
timed on the slice's own extraction, the top's port registers stand at their
ports, and the ECO takes out hold buffers that the routed top does not need.
Both levels were laid out again at `a42d504`.

The slice ends in **SIGNOFF PASS** in its whole sign-off runs on the builds
of `407c7f0` and `a42d504` ([runs/signoff-rbf_slice.txt](runs/signoff-rbf_slice.txt));
its filled DEF is the same byte for byte in both. The cluster of `a42d504`
ends in **SIGNOFF OPEN** in a whole sign-off run (3 h 17 min): 29 checks
pass and the one open item is the line-rate goal, which is missed and listed
([runs/signoff-rbf_cluster.txt](runs/signoff-rbf_cluster.txt),
[runs/cluster-signoff.rst](runs/cluster-signoff.rst)). Among them: slack
(setup +12.5 ps at SS, hold +1.6 ps at FF, every mode and corner), clocks,
electrical, SDC, crossings, equivalence, coverage (100% of lines, 99.5% of
branches), mutants, power, levels, routing (0 violations, opens or shorts),
DRC, LVS and IR (VDD 1.41% and VSS 1.32% of the top's 1.9%). The same checks
had passed one at a time in partial runs on the same build.
The flow reads setup +14.3 ps and hold +3.1 ps after the ECO with no router
violation ([runs/cluster-ports.rst](runs/cluster-ports.rst)). Two of the
project's own checks miss on the cluster, flat hold at FF and the port
registers' arrival window at SS; their cause and two ECO trials that were not
kept are in [runs/cluster-eco-trials.rst](runs/cluster-eco-trials.rst).
[runs/](runs/README.rst) has the run table and a record of each run that
decided something; the figures below name their run. Figures that rest on
the typical-only SRAM views or on the slice abstract are marked as estimates.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice: setup +18.8 ps, hold +10.2 ps at every corner and mode; cluster: setup +12.5 ps (SS) and hold +1.6 ps (FF), met in both modes at every corner (flow: +14.3 / +3.1 ps). Paths through the SRAMs at SS are estimates (a typical SRAM view with a derate) | slice whole sign-off at `a42d504`; cluster partial sign-off (timing) at `a42d504` |
| Line rate at L = 8 (`line_interval_x100 * lanes`), the worse of one tag a bank and three tags a bank in turn | at most 1600 | **missed**: 4536 (567 x 8) with three tags a bank; 1600 (200 x 8) with one tag a bank | bench `test=rate`, in the slice's whole sign-off at `a42d504` (runs/bench-rate.rst) |
| Line rate at L = 2 to 8 | 16/L cycles a line | one tag a bank: 800, 533, 400, 319, 266, 228, 200 (x 100), met; three tags a bank: 800, 623, 586, 571, 569, 567, 567, **missed** from L = 3 | `tests/lane_rate.sh` on the RTL of `a84e9c1` (runs/bench-rate.rst) |
| Flush latency: edges from the command's acceptance (edge 0) to the first beat driven on `wchN_valid` | at most 17 | edge 15 at eight lanes (the receiver takes the beat on edge 16, which the bench's `flush_latency_cycles` counts: 16) | bench `test=latency`, in the slice's whole sign-off at `a42d504` |
| Cells a partition | about 38,000 | 35,847 (synthesis) | slice whole sign-off at `a42d504` |
| Cells of the top's own logic | about 20,000 | 30,646 (synthesis) | cluster partial sign-off (size) at `a42d504` |
| Partition utilization | 63% | 61.0% at the floorplan, 63.8% routed and filled | own check `partition-outline` at `a42d504` (the floorplan figure from the flow at `d63d613`, whose slice floorplan is the same) |
| Partition outline | 1.5:1 wide | 218.65 x 145.26 um (1.505:1) | own check `partition-outline` at `a42d504` |
| Top channels between slices | at most 12 um | 10.26 um | own check `slice-channels` at `a42d504`, and the floorplan check in CI |
| Skew in a partition | 60 ps | 39.8 ps at SS, 27.9 ps at FF, in every slice of the cluster | own check `clock-skew` at `a42d504` |
| Skew across the cluster | 120 ps | 86.2 ps at SS, 69.6 ps at FF over every register; 75.1 ps by the sign-off's clock check | own check `clock-skew` and cluster partial sign-off (clocks) at `a42d504` |
| Port registers within 37 ps of the mean arrival | every corner | **missed** at SS: 174 of the cluster's 11,656 outside, worst a slice egress register at -46.5 ps; all within at FF (worst -35.8 ps); the sign-off's clock check, which counts the top's own ports, reads 29.9 ps; the slice's own 763 within 17.6 ps | own check `clock-skew` and cluster partial sign-off (clocks) at `a42d504`; slice whole sign-off at `a42d504` |
| SLVT share of cells | at most 32% | slice 2.7%, top 14.6%, cluster 4.8% | own check `vt-share` at `a42d504` |
| Static IR at 1.25 x virus power | at most 3% a rail | estimate: VDD 1.79% and VSS 1.53% of 0.63 V (11.28 and 9.64 mV) | own check `ir-drop` at `a42d504`, on the project's own power from the virus run's activity |
| Static IR at the virus power, per level | 1.9% top, 0.5% slice | estimates: slice 0.34% (2.39 mV); cluster VDD 1.41% (9.9 mV) and VSS 1.32% (9.24 mV) from the bumps to the slices | slice whole sign-off (ir) at `a42d504`; cluster partial sign-off (ir) at `a42d504` |
| Power on the virus run | reported | estimates: slice 78.6 mW (TT); cluster: the top's cells 38.5 mW, with 78.2 mW given to each slice (664.1 mW in all) | slice whole sign-off at `a42d504`; cluster partial sign-off (power, passed) at `a42d504` |

The IR limit is shared as the plan derives it: 3% at 1.25 times the virus
power is 2.4% at the virus power, 0.5% inside a slice and 1.9% from the bumps
to the slice pins. The sign-off checks each level at the virus power against
its share, and the own check `ir-drop` measures the drop at 1.25 times the
virus power directly, with every slice drawing its own power through the
top's grid ([checks/README.rst](checks/README.rst)).

## What is closed and what is open

Closed:

- Specification, interface and the project's design review table (`doc/`), with the second review's cases S1 to S6.
- Protocol models of the messages and of the slice's array pipeline (`make model`, about 13 minutes).
- Reference model, RTL of every unit at full size, and the cluster testbench: all twelve runs pass, with cases for a reset that falls between two edges at every port and for register accesses across a core reset ([runs/port-resets.rst](runs/port-resets.rst)). Coverage: slice 100% of lines and 99.3% of branches, cluster 100% and 99.5%; mutants: slice 90% and 90% in control logic (slice whole sign-off at `a42d504`), cluster 96.7% and 95% on the bench of `a42d504` and 100% and 95% on that of `15e8d5c` (cluster whole sign-off at `a42d504`, partial sign-off at `15e8d5c`).
- Port outputs low from the moment their reset falls, and the register port reset on both sides by either reset, at `a84e9c1`.
- Both levels placed, with clock trees, routed with no router violation, through the ECO stage to filled GDS, the cluster's merged with the slice's; the slice's hand-off views (LEF, Liberty at SS, TT and FF, one corner a session) timed on the slice's own extraction.
- The slice: SIGNOFF PASS in its whole sign-off runs on the builds of `407c7f0` and `a42d504` ([runs/signoff-rbf_slice.txt](runs/signoff-rbf_slice.txt)).
- The cluster at `a42d504`: SIGNOFF OPEN in its whole sign-off run, every check passing but the listed line-rate goal; the same checks passed in partial sign-off runs ([runs/cluster-signoff.rst](runs/cluster-signoff.rst), [runs/signoff-rbf_cluster.txt](runs/signoff-rbf_cluster.txt)).
- The routed stages' parasitics, the slice views' included, come from the same extraction as the sign-off's ([runs/extraction.rst](runs/extraction.rst)).
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check, and equivalence of the last netlist of each level with the RTL in CI.

Open (listed in `signoff/pending`; the project's own checks under keys without a colon):

- Line rate with three tags a bank: a slice flushes a line every 5.67 cycles at eight lanes (4536 against 1600), met only at two lanes. With two open record groups a slice every line of that workload closes a group, and the record beats of slices 0 to 3 share the channel of `bank[3:2]`. Meeting it needs a change of the plan's record layout, slot schedule or open groups ([runs/bench-rate.rst](runs/bench-rate.rst)).
- Own checks on `a42d504` (`make checks`): flat hold at FF misses by 3.99 ps (TNS -380 ps) while flat setup is met (+13.41 ps), and at SS 174 port registers lie more than 37 ps from the mean arrival (worst -46.5 ps, slice 2's registers: the top's tree reaches slice 2's clock pin 38 ps before the latest slice pin). Outline, channels, SLVT share and IR pass. The top's own port registers span 75 ps at SS, more than the window allows, and the fill inputs of slices 0 and 1 have little room between setup at SS and hold at FF, so both need the clock tree stage changed, not the ECO ([runs/cluster-eco-trials.rst](runs/cluster-eco-trials.rst)).
- The paths from a slice's east pins to the crossbar, in one cycle, decide the cluster's slack in most builds; they want a register stage beside each slice, which is an RTL change ([runs/cluster-trials.rst](runs/cluster-trials.rst)). Every change of the netlist, the views or the placement settings redraws the top's placement and tree ([runs/cluster-ports.rst](runs/cluster-ports.rst)).
- Mutants: of the slice's survivors, three do not show at the ports ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)); of the cluster's, survivor 5 (the crossbar's choice between two grants of slice 1) is caught by a longer mirrored flush in the latency run (30 of 30 and 19 of 20 in a partial sign-off run at `15e8d5c`), and survivor 101 (a BIST refusal term) does not show at the ports, since every state that raises it also raises another refusal term ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)).
- CI holds the cluster to its own routed reports (`tests/routed_gate.py`), since the cluster's sign-off takes hours.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage) on both levels, synthesizes and places both levels at
full size, runs the early constraint check on each placed level and the
project's floorplan check (and its check on bad inputs), takes both levels
through detailed routing and the ECO stage to their filled GDS, holds each
routed level to its own router, slew and slack reports (`make routed-gate`,
and its check on bad inputs), runs the sign-off's macro, grid, routing and
slack checks on the slice and proves each level's last netlist equal to its
RTL. A miss fails CI unless `signoff/pending` lists it. The cluster's
sign-off layout checks run in `make signoff`.

Other targets: `make synth|floorplan|pdn|place|cts|groute|route|eco|final BLOCK=rbf_slice|rbf_cluster`,
`make views` (the slice's abstract and timing views), `make image BLOCK=...`,
`make model` (the protocol models, outside CI), `tests/bench.sh [RUN...]`,
`tests/lane_rate.sh`, `tests/four_state.sh xcheck`, `make scan-shift BLOCK=...`,
`make equivalence BLOCK=...`, `make routed-gate BLOCK=...`, `make checks` (the
project's own checks of flat timing, skew, outline, channels, SLVT share and
IR drop at 1.25 times the virus power)
and `make signoff` (both levels built to GDS, the sign-off command on each,
then those checks).

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD (extraction of the routed stages, pictures), and Rumur for `make model` (Debian package
`rumur`). All of them are installed on the build machine; `.ci/run` checks for
them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: package, wrappers, slice, top, macro simulation models |
| `tb/`, `tests/` | Cluster testbench, reference model, reset check, scan shift, test scripts |
| `model/` | Murphi models of the messages and of the slice's array pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout scripts: floorplan, power grid, placement, scan, clock tree, routing, ECO, fill, GDS, views |
| `checks/` | The project's own checks of the targets that the sign-off command does not judge |
| `tools/` | Tool command lines, synthesis script, versions |
| `signoff/` | Sign-off configurations, locked limits, open items (`pending`) |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout pictures, sign-off figures (`signoff.csv`) |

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

**Status: not signed off.** The slice partition has a whole sign-off run
with SIGNOFF PASS (commit `461697f`). The cluster is routed at full size with
no router violations and its GDS is written, but setup at SS is still short
(-180.8 ps) and no whole sign-off run of the cluster has been made. The RTL is
not frozen. [runs/](runs/README.rst) has the run table and a record of each
run that decided something; the figures below name their run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice: setup +20.2 ps, hold +9.8 ps at every corner and mode; cluster: setup -180.8 ps at SS (62 of 27,009 endpoints), hold met | slice: whole sign-off at `461697f`; cluster: sign-off slack check on the routed cluster of `c7eebc4` |
| Line rate at L = 8 (`line_interval_x100 * lanes`) | at most 1600 | 1600 (200 x 8) | bench `test=rate`, in the slice's whole sign-off |
| Line rate at L = 2 to 8 | 16/L cycles a line | 800, 533, 400, 319, 266, 228, 200 (x 100) | `tests/lane_rate.sh` (`runs/record-channel.rst`) |
| Flush latency from command acceptance | at most 17 cycles | 16 | bench `test=latency` |
| Cells a partition | about 38,000 | 35,847 (synthesis) | slice whole sign-off |
| Cells of the top's own logic | about 20,000 | 30,269 (synthesis) | `runs/cluster-route.rst`, run L |
| Partition utilization | 63% | 63.0% at the floorplan, 65.8% routed and filled | own check `partition-outline` (fails on the routed slice) |
| Partition outline | 1.5:1 wide | 214.92 x 143.10 um (1.502:1) | own check `partition-outline` |
| Top channels between slices | at most 12 um | 10.26 um | floorplan check in CI |
| Skew in a partition | 60 ps | 35 ps; port registers within 13 ps of their mean (37 ps allowed) | slice whole sign-off (clocks) |
| Skew across the cluster | 120 ps | not met; the top's tree is not closed | own check `clock-skew`, not run on the final cluster |
| SLVT share of cells | at most 32% | slice 7.7%, top 5.6%, cluster 2.8% | own check `vt-share` (slice routed at `1ef277f`, top placed) |
| Static IR at 1.25 x virus power | at most 3% a rail | slice 0.22% at virus power against its 0.5% share (0.27% at 1.25 x); top not measured | slice whole sign-off (ir) |
| Power on the virus run | reported | slice 78.4 mW (TT) | slice whole sign-off (power) |

The IR limit is shared as the plan derives it: 3% at 1.25 times the virus
power is 2.4% at the virus power, 0.5% inside a slice and 1.9% from the bumps
to the slice pins. Static drop scales with current, so the sign-off's check
at the virus power against these shares holds the 1.25 x target.

## What is closed and what is open

Closed:

- Specification, interface and the project's design review table (`doc/`), with the second review's cases S1 to S6.
- Protocol models of the messages and of the slice's array pipeline (`make model`, about 13 minutes).
- Reference model, RTL of every unit at full size, and the cluster testbench: all twelve runs pass; coverage passes in the slice's whole sign-off run (99% of lines, 98% of branches), and mutants on both levels (the slice 26 of 30 and 18 of 20 in control logic, the cluster 30 of 30 and 19 of 20); the cluster's coverage (99% and 99%) was measured before its spine stages.
- The slice partition: placed, clock tree, routed, ECO stage, filled GDS and hand-off views (LEF, Liberty at SS, TT and FF, one corner a session); whole sign-off PASS.
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check, and equivalence of the last netlist of each level with the RTL in CI.

Open (listed in `signoff/pending` where the sign-off command judges them):

- Cluster setup at SS (-180.8 ps): ingress registers drawn to the crossbar and fill inputs between setup at SS and hold at FF; the top's clock tree does not yet meet the 120 ps skew across the cluster.
- The cluster's whole sign-off run and its layout checks in CI, the flat timing and skew checks on the final cluster, and IR drop from the bumps.
- Routed slice utilization 65.8% against 63% plus or minus two points.
- RTL freeze: the top's RTL still changes with its timing closure.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants) on both levels, synthesizes and places both levels at full size,
runs the early constraint check on each placed level and the project's
floorplan check (and its check on bad inputs), takes both levels to their
filled GDS, runs the sign-off's macro, grid, routing and slack checks on the
slice and proves each level's last netlist equal to its RTL. A miss fails CI
unless `signoff/pending` lists it. The cluster's layout checks took more than
25 minutes and are left to `make signoff` for now.

Other targets: `make synth|floorplan|pdn|place|cts|groute|route|eco|final BLOCK=rbf_slice|rbf_cluster`,
`make views` (the slice's abstract and timing views), `make image BLOCK=...`,
`make model` (the protocol models, outside CI), `tests/bench.sh [RUN...]`,
`tests/lane_rate.sh`, `tests/four_state.sh xcheck`, `make scan-shift BLOCK=...`,
`make equivalence BLOCK=...`, `make checks` (the project's own checks of flat
timing, skew, outline, channels and SLVT share) and `make signoff` (the
sign-off command on both levels, then those checks).

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, layout, simulation
and equivalence tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD (pictures), and Rumur for `make model` (Debian package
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

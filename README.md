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

**Status: not signed off.** Both levels are synthesized, placed and routed
at full size. The cluster routes with no router violations and is filled and
streamed to GDS with the slice's layout. Its setup is not met: the sign-off
timing of one routed top read -118.6 ps at SS (one ingress path; fill inputs
up to -41.8 ps) with hold at FF met by 1 ps, and the latest top ends its ECO
at -75.5 ps by the flow's own extraction. A whole sign-off run passed its
function, equivalence and coverage checks and was stopped in its DRC, which
did not end in time; the gate-level simulation it failed passes since the
top's scan outputs are gated. The figures below come from one `make ci` run
at commit `9035d74` and the bench runs of the same commit, unless a row names
another run; [runs/](runs/README.rst) has the run table and a record of each
run that decided something.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice placed WNS +31.3 ps, cluster placed +29.4 ps; slice global route -64.3 ps; cluster routed -118.6 ps (sign-off, SS) | `make ci`; cluster: [runs/cluster-route.rst](runs/cluster-route.rst) |
| Line rate at L = 8 (`line_interval_x100 * lanes`) | at most 1600 | 1600 (200 x 8) | bench `test=rate` |
| Line rate at L = 2 to 8 | 16/L cycles a line | met at every L | `tests/lane_rate.sh` at commit `f61314b` (same RTL) |
| Flush latency from command acceptance | at most 17 cycles | 16 | bench `test=latency` |
| Cells a partition | about 38,000 | 39,990 (synthesis) | `make synth BLOCK=rbf_slice` |
| Cells of the top's own logic | about 20,000 | 28,425 (synthesis) | `make synth BLOCK=rbf_cluster` |
| Partition utilization | 63% | 63.1% at floorplan, 64.4% placed | floorplan check |
| Partition outline | 1.5:1 wide | 215.35 x 143.10 um (1.505:1) | floorplan check |
| Top channels between slices | at most 12 um | 11.84 to 11.89 um | floorplan check |
| Skew in a partition | 60 ps | 24 ps by the tree builder; 84 ps between registers by the timer, derates included | `make ci` (clock tree log) |
| Skew across the cluster | 120 ps | not measured | |
| Setup and hold uncertainty | 22 ps, 8 ps | in the SDC of both levels | `signoff run --early` |
| Port delays (fills, write channels, register port) | 300 ps, 370 ps, 2.25 ns | in the SDC of both levels | `signoff run --early` |
| SLVT share of cells | at most 32% | not measured | |
| Static IR at 1.25 x virus power | at most 3% a rail | not measured | |

## What is closed and what is open

Closed:

- Specification, interface and the project's design review table (`doc/`).
- Protocol models of the messages and of the slice's array pipeline (`make model`).
- Reference model, RTL of every unit at full size, and the cluster testbench: all twelve runs pass, and `signoff run --only lock,design,bench` passes on both levels.
- Constraints of both levels in both modes; `signoff run --early` passes on both placed levels.
- Synthesis and placement of both levels at full size, within the timing target; the project's floorplan check passes on both and fails on bad inputs.
- Detailed routing of both levels with no router violations, and the cluster's GDS with the slice's layout.

Open:

- Setup of the routed top at SS (-118.6 ps by the sign-off on one ingress path, up to -41.8 ps on fill inputs; -75.5 ps after the latest ECO), its 10,000 to 32,000 hold cells, and the spread of its timing from one synthesis to the next.
- The top's DRC by the sign-off deck, which did not finish in a whole run, and the mutant score of the bench (80%, 85% needed).
- Whole sign-off runs, scan shift simulation, equivalence, mutants and coverage in CI, and the project's own scripts for flat timing, skew, SLVT share and IR drop.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's function checks (lock, design, bench) on both
levels, synthesizes and places both levels at full size, runs the early
constraint check on each placed level and the project's floorplan check
(and its check on bad inputs), and takes both levels through detailed
routing.

Other targets: `make synth|floorplan|pdn|place|cts|groute|route|eco|final BLOCK=rbf_slice|rbf_cluster`,
`make views` (the slice's abstract and timing views), `make image BLOCK=...`,
`make model` (the protocol models, outside CI), `tests/bench.sh [RUN...]`,
`tests/lane_rate.sh`, `tests/four_state.sh xcheck`.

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
| `tb/`, `tests/` | Cluster testbench, reference model, reset check, test scripts |
| `model/` | Murphi models of the messages and of the slice's array pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout scripts: floorplan, power grid, placement, scan, clock tree, routing, views |
| `tools/` | Tool command lines, synthesis script, versions |
| `signoff/` | Sign-off configurations, locked limits, open items (`pending`) |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records, layout pictures |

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

**Status: not signed off.** Both levels were built to GDS from one clean clone
of commit `2893aa6`, whose flow is that of `685b047`. The slice's whole
sign-off run on that build ends in SIGNOFF OPEN: 26 checks pass, and one
clock-gate enable pin is 0.8 ps over the slew limit, as listed in
`signoff/pending`. The cluster's whole run on the same build was stopped in
its DRC check, which needs about four and a half hours here; the checks that
it had judged pass, and its timing reports read setup at SS 0.04 ps short at
one endpoint. A partial run of the layout and timing checks on that build
passed placement, crossings, grid, macros, electrical, parasitics, corners and
power, with slack open on that one endpoint; its routing, LVS, IR and clock
checks had not ended when it was recorded. The runs are recorded in
[runs/slice-closure.rst](runs/slice-closure.rst) and
[runs/cluster-signoff.rst](runs/cluster-signoff.rst). The RTL is frozen at
commit `1ab5611`.
[runs/](runs/README.rst) has the run table and a record of each run that
decided something; the figures below name their run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice: setup +18.8 ps, hold +10.2 ps at every corner and mode; cluster: setup -0.04 ps at SS (one endpoint), hold +8.5 ps at FF, in the functional mode | slice whole sign-off at `2893aa6`; cluster: timing reports of its whole run at `2893aa6`, stopped in DRC |
| Line rate at L = 8 (`line_interval_x100 * lanes`) | at most 1600 | 1600 (200 x 8) | bench `test=rate`, in both whole sign-off runs |
| Line rate at L = 2 to 8 | 16/L cycles a line | 800, 533, 400, 319, 266, 228, 200 (x 100) | `tests/lane_rate.sh` (`runs/record-channel.rst`) |
| Flush latency from command acceptance | at most 17 cycles | 16 | bench `test=latency`, in both whole sign-off runs |
| Cells a partition | about 38,000 | 35,847 (synthesis) | slice whole sign-off at `2893aa6` |
| Cells of the top's own logic | about 20,000 | 30,260 (synthesis) | flow at `2893aa6` |
| Partition utilization | 63% | 61.0% at the floorplan, 63.8% routed and filled | own check `partition-outline` at `2893aa6` |
| Partition outline | 1.5:1 wide | 218.65 x 145.26 um (1.505:1) | own check `partition-outline` at `2893aa6` |
| Top channels between slices | at most 12 um | 10.26 um | own check `slice-channels`, and the floorplan check in CI |
| Skew in a partition | 60 ps | 38.8 ps at SS, 26.8 ps at FF, in every slice of the cluster | own check `clock-skew` at `2893aa6` |
| Skew across the cluster | 120 ps | 81.5 ps at SS, 57.3 ps at FF | own check `clock-skew` at `2893aa6` |
| Port registers within 37 ps of the mean arrival | every corner | cluster: 4 of 11,656 outside at SS (worst 37.4 ps), all inside at FF (worst 24.6 ps) | own check `clock-skew` at `2893aa6` (fails at SS); sign-off clocks check at each level |
| SLVT share of cells | at most 32% | slice 2.7%, top 20.8%, cluster 6.0% | own check `vt-share` at `2893aa6` |
| Static IR at 1.25 x virus power | at most 3% a rail | VDD 2.51% and VSS 2.07% of 0.63 V (15.8 and 13.0 mV, of which 3.0 and 3.2 mV inside the slice) | own check `ir-drop` at `2893aa6`, on the project's own power from the virus run's activity |
| Static IR at the virus power, per level | 1.9% top, 0.5% slice | slice 0.34% (2.39 mV); cluster not judged on `2893aa6` | slice whole sign-off (ir) at `2893aa6` |
| Power on the virus run | reported | slice 78.4 mW (TT); cluster: the top's cells 38.7 mW, with 78.2 mW given to each slice | slice whole sign-off and cluster partial run (power) at `2893aa6` |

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
- Reference model, RTL of every unit at full size, and the cluster testbench: all twelve runs pass. Coverage: slice 100% of lines and 99.3% of branches (whole sign-off at `2893aa6`); mutants: slice 26 of 30 and 18 of 20 in control logic, cluster 30 of 30 and 19 of 20 (`make ci`).
- RTL freeze at `1ab5611` ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); coverage runs in CI from here on.
- Both levels placed, with clock trees, routed with no router violation, through the ECO stage to filled GDS, the cluster's merged with the slice's; the slice's hand-off views (LEF, Liberty at SS, TT and FF, one corner a session).
- The slice's whole sign-off run on one clean build of `2893aa6`, whose flow is that of `685b047`: SIGNOFF OPEN, with its one miss listed.
- The slice's routed utilization (63.8%) and the reset's bound from the cluster's port to each slice's synchronizer.
- The project's own checks of flat timing, skew, outline, channels, SLVT share and IR drop at 1.25 times the virus power (`make checks`), each seen to fail on a planted fault (`make checks-negative`).
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check, and equivalence of the last netlist of each level with the RTL in CI.

Open (listed in `signoff/pending`; the project's own checks under keys without a colon):

- The cluster's whole sign-off run: its DRC check alone takes about four and a half hours here, and the run was stopped in it. The checks that it had judged pass. The partial run after it judged every layout and timing check but DRC, routing, LVS, IR, clocks, SDC, constrained and exceptions ([runs/cluster-signoff.rst](runs/cluster-signoff.rst)).
- Cluster setup at SS by the sign-off's timing: -0.04 ps at one endpoint, the synchronized core reset into a crossbar grant register, which the flow reads at +8.0 ps. The next endpoints read +3.7 ps. The top's slack after the ECO moves over about 50 ps under changes that leave its failing paths alone ([runs/cluster-trials.rst](runs/cluster-trials.rst)), and the paths that decide it run from a slice's pins to the spine's middle in one cycle. They need a register stage beside each slice, which is an RTL change.
- The sign-off's router check on the cluster, not yet judged on `2893aa6`. Its strip along the west edge, which the whole run finished, has no marker.
- Slice slew: one clock gate's test enable, at the far end of a 200 um net, is 0.8 ps over the 320 ps limit at SS. The flow's timer reads 238 ps there. A 30% margin on the slice's nets longer than 100 um clears it with one buffer, but the cluster built on the slice's new views came out 8.6 ps worse ([runs/cluster-trials.rst](runs/cluster-trials.rst)), so it waits for the cluster's fix above.
- Flat timing with all eight slices' parasitics: setup at SS -2.0 ps on one write-channel output and four fill inputs; hold met.
- Port registers of the cluster more than 37 ps from the mean clock arrival at SS: 4 registers, the worst at 37.4 ps.
- A whole sign-off run of the cluster needs more than five hours here, by the pace of its DRC check, so CI holds the cluster to its own routed reports instead (`tests/routed_gate.py`).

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

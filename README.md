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

**Status: not signed off.** The slice ends in **SIGNOFF PASS** in its whole
sign-off run on the build of `553b2fc` (28 checks pass), as before on
`d63d613` and on a clean rebuild of `fdf17c4`. The cluster of `553b2fc` takes
three changes from a clean rebuild of `6936b68`: each slice pin takes the
touching metal of its own net in the abstract, since the router's checker
held the pins' end-of-line keep-outs against the abstract's merged
obstructions; the top's M8 and M9 straps are 2 um wide on a 6 um pitch, which
halves the drop at the slices' pins in the own IR check; and the ECO repairs
hold a second time on its own routed wires. The cluster's flow reads setup
+5.77 ps and hold +1.10 ps after the ECO with no router violation. Its whole
sign-off run was stopped after 37 minutes with its 14 verdicts all passed
(function, equivalence, crossings, coverage, mutants, placement). In partial
runs after it LVS and power pass and every timing report printed is met
(setup +19.1 ps at SS, hold +1.4 ps at FF); the slack check's verdict and the
IR, routing and DRC checks have not judged this build. The new placement clocks some fill registers late: at FF
47 port registers lie up to 38.5 ps from the mean arrival, against 37 ps, and
flat hold misses by 8.8 ps at fill inputs, while flat setup is now met. The
runs are recorded in [runs/cluster-signoff.rst](runs/cluster-signoff.rst),
[runs/fill-inputs.rst](runs/fill-inputs.rst),
[runs/extraction.rst](runs/extraction.rst) and
[runs/slice-closure.rst](runs/slice-closure.rst). The RTL is frozen at commit
`1ab5611`. [runs/](runs/README.rst) has the run table and a record of each
run that decided something; the figures below name their run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice: setup +18.8 ps, hold +10.2 ps at every corner and mode; cluster: setup +19.1 ps (SS) and hold +1.4 ps (FF) in the functional mode, met in the shift mode at SS and TT; the slack check's verdict and the shift mode at FF not yet printed (flow: +5.77 / +1.10 ps) | slice whole sign-off at `553b2fc`; the cluster timing check's reports on `553b2fc` (runs/cluster-signoff.rst); on the clean rebuild of `fdf17c4` the cluster's slack check passed at +15.6 / +4.1 ps |
| Line rate at L = 8 (`line_interval_x100 * lanes`) | at most 1600 | 1600 (200 x 8) | bench `test=rate`, in the slice's whole sign-off at `553b2fc` |
| Line rate at L = 2 to 8 | 16/L cycles a line | 800, 533, 400, 319, 266, 228, 200 (x 100) | `tests/lane_rate.sh` (`runs/record-channel.rst`) |
| Flush latency from command acceptance | at most 17 cycles | 16 | bench `test=latency`, in the slice's whole sign-off at `553b2fc` |
| Cells a partition | about 38,000 | 35,847 (synthesis) | slice whole sign-off at `553b2fc` |
| Cells of the top's own logic | about 20,000 | 30,254 (synthesis) | flow at `553b2fc` |
| Partition utilization | 63% | 61.0% at the floorplan, 63.8% routed and filled | own check `partition-outline` at `553b2fc` (the floorplan figure from the flow at `d63d613`, whose slice floorplan is the same) |
| Partition outline | 1.5:1 wide | 218.65 x 145.26 um (1.505:1) | own check `partition-outline` at `553b2fc` |
| Top channels between slices | at most 12 um | 10.26 um | own check `slice-channels` at `553b2fc`, and the floorplan check in CI |
| Skew in a partition | 60 ps | 39.8 ps at SS, 27.9 ps at FF, in every slice of the cluster | own check `clock-skew` at `553b2fc` |
| Skew across the cluster | 120 ps | 67.9 ps at SS, 64.7 ps at FF | own check `clock-skew` at `553b2fc` |
| Port registers within 37 ps of the mean arrival | every corner | **missed**: of the cluster's 11,656, 5 outside at SS (worst +37.1 ps) and 47 at FF (worst +38.5 ps), all fill registers (all inside on `680005f`, worst 30.1 ps); the slice's own 763 within 17.6 ps | own check `clock-skew` at `553b2fc`; slice whole sign-off (clocks) at `553b2fc` |
| SLVT share of cells | at most 32% | slice 2.7%, top 14.0%, cluster 4.9% | own check `vt-share` at `553b2fc` |
| Static IR at 1.25 x virus power | at most 3% a rail | VDD 1.92% and VSS 1.52% of 0.63 V (12.08 and 9.56 mV, of which 3.0 and 3.2 mV inside the slice) | own check `ir-drop` at `553b2fc`, on the project's own power from the virus run's activity |
| Static IR at the virus power, per level | 1.9% top, 0.5% slice | slice 0.34% (2.39 mV); cluster VDD 1.98% (13.9 mV at slice 6), VSS within its share, before the new top grid, which the sign-off has not judged yet | slice whole sign-off (ir) at `553b2fc`; cluster whole run (ir) at `b124189`, again on the clean rebuild of `fdf17c4` |
| Power on the virus run | reported | slice 78.4 mW (TT); cluster: the top's cells 37.4 mW (the power check's instance table), with 78.2 mW given to each slice | slice whole sign-off at `553b2fc`; cluster partial run (power, passed) at `553b2fc` |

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
- Reference model, RTL of every unit at full size, and the cluster testbench: all twelve runs pass. Coverage: slice 100% of lines and 99.3% of branches; mutants: slice 26 of 30 and 18 of 20 in control logic (whole sign-off at `d63d613`), cluster 30 of 30 and 19 of 20 (whole run of `553b2fc` up to its stop).
- RTL freeze at `1ab5611` ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); coverage runs in CI from here on.
- Both levels placed, with clock trees, routed with no router violation, through the ECO stage to filled GDS, the cluster's merged with the slice's; the slice's hand-off views (LEF, Liberty at SS, TT and FF, one corner a session).
- The slice: SIGNOFF PASS in its whole sign-off run on the build of `553b2fc` ([runs/signoff-rbf_slice.txt](runs/signoff-rbf_slice.txt)), as on `d63d613` ([runs/slice-closure.rst](runs/slice-closure.rst)).
- The cluster's function, equivalence, crossing, coverage, mutant and placement checks: all pass in the whole run of `553b2fc` up to its stop.
- The routed stages' parasitics come from the same extraction as the sign-off's ([runs/extraction.rst](runs/extraction.rst)).
- The project's own checks of skew, outline, channels, SLVT share and IR drop at 1.25 times the virus power (`make checks`); each is seen to fail on a planted fault (`make checks-negative`).
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check, and equivalence of the last netlist of each level with the RTL in CI.

Open (listed in `signoff/pending`; the project's own checks under keys without a colon):

- The cluster's whole sign-off run. None has ended: the run of `b124189` was ended by the kernel for lack of memory after 4 h 34 min, and the run of `553b2fc` was stopped after 37 minutes in its power check, its 14 verdicts all passed. Its layout checks are the long ones (the routing check's tiles take 18 GB each), so the rest of `553b2fc` was judged in partial runs ([runs/cluster-signoff.rst](runs/cluster-signoff.rst), [runs/signoff-rbf_cluster.txt](runs/signoff-rbf_cluster.txt)).
- Routing at the slice pins. On the clean rebuild of `fdf17c4` the sign-off's routing check marked 826 places in two strips of the die, 725 of them end-of-line keep-outs at the slices' west pins, before a tile ran out of memory. From `694d6b4` on a pin takes its own touching metal in the abstract, and OpenROAD's router checker on windows of the routed cluster finds no marker at a slice pin; the sign-off's routing check has not judged it yet.
- Port registers at FF: on `553b2fc`, 47 of the 11,656 lie up to 38.5 ps from the mean arrival, against 37 ps (5 at SS, up to 37.1 ps), all fill registers that the new placement's tree clocks late.
- Flat timing with all eight slices' parasitics: hold at FF misses by 8.8 ps at fill inputs on `553b2fc` (setup is met there, +0.02 ps; it missed by 12.0 ps on `680005f`). The slices' port registers arrive before the top's on average, which accounts for part of the difference from the cluster's own +1.1 ps.
- The paths from a slice's east pins to the crossbar, in one cycle, decide the cluster's slack in most builds; they want a register stage beside each slice, which is an RTL change ([runs/cluster-trials.rst](runs/cluster-trials.rst)). Each change of the slice abstract or the top's grid redraws the top's placement and tree, and the cluster's slack after the ECO has ranged from -24.4 to +12.7 ps with it.
- Mutants: of the slice's six survivors, two now have cases (25 is caught, 102 is caught when one slice carries it but not in all eight at once), three do not show at the ports and one is open ([runs/mutant-survivors.rst](runs/mutant-survivors.rst)); the cluster's control survivor 101 (`half_open` of `u_fill` stuck at 0) has no case yet.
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

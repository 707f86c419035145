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

**Status: not signed off.** The slice partition passes its whole sign-off
run (SIGNOFF PASS, commit `ed9fe43`). The cluster has its first whole
sign-off run, on the routed and filled cluster of commit `578c2f2`: function,
equivalence, coverage, gate-level simulation, placement, grid, macros, LVS,
DRC, power, IR and the timing audits pass, and setup at SS (-6.9 ps), slew
on two scan-input buffers, the clock-domain crossings' entries and the
router check's markers at the slice pins are open, with mutants that the
bench now catches. The run was stopped in its routing check, the last one.
Commit `71fb420` frees the scan inputs' nets: a partial sign-off run on that
database passes the slew limits and every crossing entry, and reads -12.7 ps
of setup at SS (hold met). The RTL is frozen at commit `1ab5611`.
[runs/](runs/README.rst) has the run table and a record of each run that
decided something; the figures below name their run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 740.7 ps (1.35 GHz) | slice: setup +26.7 ps, hold +9.9 ps at every corner and mode; cluster: setup -6.9 ps at SS (433 of 27,009 endpoints) at `578c2f2` and -12.7 ps (744) at `71fb420`, hold met at every corner | slice: whole sign-off at `ed9fe43`; cluster: whole sign-off at `578c2f2`, partial at `71fb420` |
| Line rate at L = 8 (`line_interval_x100 * lanes`) | at most 1600 | 1600 (200 x 8) | bench `test=rate`, in both whole sign-off runs |
| Line rate at L = 2 to 8 | 16/L cycles a line | 800, 533, 400, 319, 266, 228, 200 (x 100) | `tests/lane_rate.sh` (`runs/record-channel.rst`) |
| Flush latency from command acceptance | at most 17 cycles | 16 | bench `test=latency`, in both whole sign-off runs |
| Cells a partition | about 38,000 | 35,847 (synthesis) | slice whole sign-off |
| Cells of the top's own logic | about 20,000 | 30,282 (synthesis) | cluster whole sign-off |
| Partition utilization | 63% | 63.0% at the floorplan, 65.7% routed and filled | own check `partition-outline` (fails) |
| Partition outline | 1.5:1 wide | 214.92 x 143.10 um (1.502:1) | own check `partition-outline` |
| Top channels between slices | at most 12 um | 10.26 um | own check `slice-channels`, and the floorplan check in CI |
| Skew in a partition | 60 ps | 41.4 ps at SS, 25.1 ps at FF, in every slice of the cluster | own check `clock-skew` on the cluster of `578c2f2` |
| Skew across the cluster | 120 ps | 95.7 ps at SS, 61.9 ps at FF | own check `clock-skew` on the cluster of `578c2f2` |
| Port registers within 37 ps of the mean arrival | every corner | slice: 13 ps; cluster: 317 of 11,656 outside at SS (worst 42.8 ps), all inside at FF | slice whole sign-off (clocks); own check `clock-skew` (fails at SS) |
| SLVT share of cells | at most 32% | cluster 7.2% (slices and top together) | own check `vt-share` on `578c2f2` |
| Static IR at 1.25 x virus power | at most 3% a rail | VDD 1.98% and VSS 1.74% of 0.63 V (12.5 and 11.0 mV, of which 2.3 and 2.5 mV inside the slice), on our own power estimate from the virus run's activity; sign-off at the virus power: slice 0.22% against its 0.5% share, cluster 0.89% (VDD) and 0.77% (VSS) against 1.9% without the slices' current | own check `ir-drop` on the cluster of `578c2f2`; slice and cluster whole sign-off (ir), [runs/cluster-signoff.rst](runs/cluster-signoff.rst) |
| Power on the virus run | reported | slice 78.2 mW (TT); top's own cells 37.5 mW | slice and cluster whole sign-off (power) |

The IR limit is shared as the plan derives it: 3% at 1.25 times the virus
power is 2.4% at the virus power, 0.5% inside a slice and 1.9% from the bumps
to the slice pins. Static drop scales with current, so the sign-off's check
at the virus power against these shares holds the 1.25 x target. The own
check `ir-drop` measures the drop at 1.25 times the virus power directly,
with every slice drawing its own power through the top's grid
([checks/README.rst](checks/README.rst)).

## What is closed and what is open

Closed:

- Specification, interface and the project's design review table (`doc/`), with the second review's cases S1 to S6.
- Protocol models of the messages and of the slice's array pipeline (`make model`, about 13 minutes).
- Reference model, RTL of every unit at full size, and the cluster testbench: all twelve runs pass. Coverage: slice 99.2% of lines and 98.5% of branches (whole sign-off); mutants: slice 26 of 30 and 18 of 20 in control logic, cluster 30 of 30 and 19 of 20 (`make ci`).
- RTL freeze at `1ab5611` ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)); coverage runs in CI from here on.
- The slice partition: placed, clock tree, routed, ECO stage, filled GDS and hand-off views (LEF, Liberty at SS, TT and FF, one corner a session); whole sign-off PASS.
- The cluster: routed with no router violations, ECO stage, filled and merged GDS with the slice's, and a whole sign-off run on record.
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check, and equivalence of the last netlist of each level with the RTL in CI.

Open (listed in `signoff/pending`; the project's own checks under keys without a colon):

- Cluster setup at SS: -6.9 ps by the sign-off at `578c2f2` and -12.7 ps at `71fb420`, -10.8 ps by the flat timing check at `578c2f2`; the fill inputs sit between setup at SS and the hold cells that FF needs, and the crossbar's idle flag came short once the scan nets were freed.
- Port registers of the cluster more than 37 ps from the mean clock arrival at SS (317 registers, worst 42.8 ps).
- The sign-off's router check on the cluster: on its first tile size it found 9,716 end-of-line keep-out markers where the top's wires meet the slices' pins and about 240 on the spine's wires; the whole run was stopped before its passes on other tile sizes ended.
- Routed slice utilization 65.7% against 63% plus or minus two points.
- A whole sign-off run of the cluster takes about two and a half hours here, most of it DRC over 744 windows and the timing audits, so CI holds the cluster to its own routed reports instead (`tests/routed_gate.py`).
- IR drop of the cluster with the slices' current: the cluster's runs took the slices' power from their views, which carry none; the configuration now gives each slice its own run's 78.2 mW, not yet run. The own check `ir-drop` carries each slice's current and reads 1.98% on VDD against 3%.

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

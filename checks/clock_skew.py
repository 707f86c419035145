#!/usr/bin/env python3
"""Clock skew in each slice and across the cluster, and port registers near the mean arrival, from flat timing."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from floorplan_check import Failures  # noqa: E402
from flat_timing import read_summary  # noqa: E402

# Skew targets of the slice tree and of the whole cluster's, and the window
# around the mean arrival that every port register must keep, as a share of
# the clk period
SLICE_SKEW_PS = 60.0
CLUSTER_SKEW_PS = 120.0
PORT_WINDOW = 0.05


def read_arrivals(path):
    arrivals = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            register, clock, level, port, arrival = words
            arrivals.append((register, clock, level, port == "1", float(arrival)))
    if not arrivals:
        raise ValueError(f"{path}: no register arrivals")
    return arrivals


def spread(items):
    low = min(items, key=lambda item: item[4])
    high = max(items, key=lambda item: item[4])
    return high[4] - low[4], low, high


def check_corner(corner, summary, arrivals, failures):
    if summary["clocks"] != "propagated":
        failures.check(False, f"{corner}: clock tree built (clocks are {summary['clocks']} with the top at {summary['cluster_stage']})")
        return
    period = summary["clk_period_ps"]

    by_clock = defaultdict(list)
    for item in arrivals:
        by_clock[item[1]].append(item)

    for clock, items in sorted(by_clock.items()):
        width, low, high = spread(items)
        failures.check(width <= CLUSTER_SKEW_PS,
                       f"{corner} {clock}: cluster skew {width:.1f} ps over {len(items)} registers "
                       f"(at most {CLUSTER_SKEW_PS:.0f}; {low[0]} {low[4]:.1f}, {high[0]} {high[4]:.1f})")
        levels = defaultdict(list)
        for item in items:
            levels[item[2]].append(item)
        for level, members in sorted(levels.items()):
            if level == "top":
                continue
            width, low, high = spread(members)
            failures.check(width <= SLICE_SKEW_PS,
                           f"{corner} {clock}: {level} skew {width:.1f} ps over {len(members)} registers "
                           f"(at most {SLICE_SKEW_PS:.0f})")

    items = by_clock.get("clk", [])
    ports = [item for item in items if item[3]]
    if not ports:
        failures.check(False, f"{corner} clk: port registers found")
        return
    mean = sum(item[4] for item in items) / len(items)
    window = PORT_WINDOW * period
    worst = max(ports, key=lambda item: abs(item[4] - mean))
    outside = [item for item in ports if abs(item[4] - mean) > window]
    sides = defaultdict(int)
    for item in ports:
        sides["slice" if item[2] != "top" else "spine"] += 1
    failures.check(not outside,
                   f"{corner} clk: {len(ports)} port registers ({sides['slice']} in slices, {sides['spine']} in the spine) "
                   f"within {window:.1f} ps of the mean arrival {mean:.1f} ps; worst {worst[0]} at "
                   f"{worst[4] - mean:+.1f} ps" + (f", {len(outside)} outside" if outside else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corners", nargs="+", help="CORNER:SUMMARY:ARRIVALS of each flat timing session")
    args = parser.parse_args()
    sessions = []
    try:
        for entry in args.corners:
            corner, summary, arrivals = entry.split(":")
            sessions.append((corner, read_summary(summary), read_arrivals(arrivals)))
    except (OSError, ValueError) as error:
        print(f"ERROR cannot read the flat timing: {error}")
        return 2

    failures = Failures()
    for corner, summary, arrivals in sessions:
        check_corner(corner, summary, arrivals, failures)
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

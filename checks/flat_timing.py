#!/usr/bin/env python3
"""Judges the flat timing sessions: setup at the slow corner, hold at the fast one."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from floorplan_check import Failures  # noqa: E402

KEYS = ["corner", "slice_stage", "cluster_stage", "clocks", "clk_period_ps", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "bare_nets"]


def read_summary(path):
    summary = {"bare_net": []}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[0] == "bare_net":
                summary["bare_net"].append(words[1])
            else:
                summary[words[0]] = words[1]
    missing = [key for key in KEYS if key not in summary]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for key in KEYS[4:]:
        summary[key] = float(summary[key])
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow", help="summary of the slow corner's session")
    parser.add_argument("fast", help="summary of the fast corner's session")
    args = parser.parse_args()
    try:
        slow = read_summary(args.slow)
        fast = read_summary(args.fast)
    except (OSError, ValueError) as error:
        print(f"ERROR cannot read the flat timing: {error}")
        return 2
    if slow["corner"] != "slow" or fast["corner"] != "fast":
        print(f"ERROR corners {slow['corner']} and {fast['corner']} given for slow and fast")
        return 2

    print(f"flat timing of the slice at {slow['slice_stage']} and the top at {slow['cluster_stage']}, "
          f"clocks {slow['clocks']}")
    print(f"{'corner':8} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    for summary in (slow, fast):
        print(f"{summary['corner']:8} {summary['setup_wns_ps']:10.2f} {summary['setup_tns_ps']:12.2f} "
              f"{summary['hold_wns_ps']:10.2f} {summary['hold_tns_ps']:12.2f}")

    failures = Failures()
    failures.check(slow["setup_wns_ps"] >= 0,
                   f"setup at the slow corner: WNS {slow['setup_wns_ps']:.2f} ps, TNS {slow['setup_tns_ps']:.2f} ps")
    failures.check(fast["hold_wns_ps"] >= 0,
                   f"hold at the fast corner: WNS {fast['hold_wns_ps']:.2f} ps, TNS {fast['hold_tns_ps']:.2f} ps")
    for summary in (slow, fast):
        bare = summary["bare_nets"]
        failures.check(bare == 0, f"every read net has parasitics at the {summary['corner']} corner"
                       + (f", {bare:.0f} without: {' '.join(summary['bare_net'])}" if bare else ""))
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

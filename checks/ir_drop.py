#!/usr/bin/env python3
"""Judges the static drop of each rail at 1.25 times the virus power, bumps to the slice's cells."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from floorplan_check import Failures  # noqa: E402

# The cells are timed at the slow corner's 0.63 V, so the drop counts against that
RAIL_V = 0.63
LIMIT_PCT = 3.0
# Shares of the virus power budget: 1.9% from the bumps to the slice pins and 0.5% inside a slice
SHARES_PCT = {"cluster": 1.9, "slice": 0.5}
# Registers that must take their activity from the dump
ANNOTATED_SHARE = 0.95

KEYS = {
    "slice": ["level", "stage", "scale", "registers", "instance", "registers_annotated", "power_w", "supply_v",
              "VDD_drop_v", "VSS_drop_v"],
    "cluster": ["level", "stage", "scale", "registers", "registers_annotated", "power_w", "slice_power_w",
                "supply_v", "VDD_drop_v", "VSS_drop_v", "VDD_slice_pin_drop_v", "VSS_slice_pin_drop_v"],
}


def read_summary(path, level):
    summary = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if words[0] == "supply_v" and words[0] in summary and summary[words[0]] != words[1]:
                raise ValueError(f"{path}: two supplies, {summary[words[0]]} and {words[1]} V")
            summary[words[0]] = words[1]
    missing = [key for key in KEYS[level] if key not in summary]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if summary["level"] != level:
        raise ValueError(f"{path}: level {summary['level']} given for {level}")
    for key in KEYS[level]:
        if key not in ("level", "stage", "instance"):
            summary[key] = float(summary[key])
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice", help="summary of the slice's session")
    parser.add_argument("cluster", help="summary of the cluster's session")
    args = parser.parse_args()
    try:
        levels = {"slice": read_summary(args.slice, "slice"), "cluster": read_summary(args.cluster, "cluster")}
    except (OSError, ValueError) as error:
        print(f"ERROR cannot read the IR sessions: {error}")
        return 2
    slice_level = levels["slice"]
    cluster = levels["cluster"]
    scale = cluster["scale"]
    if slice_level["scale"] != scale:
        print(f"ERROR the slice's session took {slice_level['scale']} times the power, the cluster's {scale}")
        return 2

    print(f"slice at {slice_level['stage']}, cluster at {cluster['stage']}, {scale:g} x the virus power (TT, "
          f"{cluster['supply_v']:g} V)")
    print(f"power at 1.0 x: top cells {1e3 * cluster['power_w']:.1f} mW, slices {1e3 * cluster['slice_power_w']:.1f} mW "
          f"in all, {slice_level['instance']} {1e3 * slice_level['power_w']:.1f} mW")
    print(f"{'rail':5} {'top':>8} {'slice pins':>11} {'slice':>8} {'sum':>8}  (mV, % of {RAIL_V} V)")
    failures = Failures()
    for net in ("VDD", "VSS"):
        top = cluster[f"{net}_drop_v"]
        pins = cluster[f"{net}_slice_pin_drop_v"]
        inside = slice_level[f"{net}_drop_v"]
        total = top + inside
        print(f"{net:5} {1e3 * top:8.2f} {1e3 * pins:11.2f} {1e3 * inside:8.2f} {1e3 * total:8.2f}")
        for level, drop in (("cluster", top), ("slice", inside)):
            share = scale * SHARES_PCT[level]
            print(f"  {net} {level} {100 * drop / RAIL_V:.2f}% against its share of {share:.3f}% (information)")
        failures.check(100 * total / RAIL_V <= LIMIT_PCT,
                       f"{net}: {1e3 * total:.2f} mV, {100 * total / RAIL_V:.2f}% of {RAIL_V} V within {LIMIT_PCT}%")
    for level in ("slice", "cluster"):
        summary = levels[level]
        failures.check(summary["registers_annotated"] >= ANNOTATED_SHARE * summary["registers"],
                       f"{level}: {summary['registers_annotated']:.0f} of {summary['registers']:.0f} registers "
                       f"take their activity from the virus run (at least {100 * ANNOTATED_SHARE:.0f}%)")
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

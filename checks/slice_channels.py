#!/usr/bin/env python3
"""Channels between the slices of the routed cluster."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from floorplan_check import TARGETS, Failures, footprint, read_def, read_lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    targets = TARGETS["rbf_cluster"]
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        slices = []
        for name, master, status, x, y, orient in design["components"]:
            if master != "rbf_slice":
                continue
            if x is None:
                raise ValueError(f"{name} is not placed")
            width, height = footprint(sizes, master, orient)
            slices.append((name, x, y, x + width, y + height))
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"ERROR cannot read the inputs: {error}")
        return 2

    failures = Failures()
    failures.check(len(slices) == targets["slices"], f"{len(slices)} slices placed, {targets['slices']} expected")
    slices.sort(key=lambda box: box[2])
    limit = targets["slice_channel_max"]
    for lower, upper in zip(slices, slices[1:]):
        overlap = min(lower[3], upper[3]) - max(lower[1], upper[1])
        gap = upper[2] - lower[4]
        failures.check(overlap > 0 and 0 <= gap <= limit + 1e-3,
                       f"channel between {lower[0]} and {upper[0]}: {gap:.2f} um, at most {limit} um")
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Share of SLVT cells in the slice, the top level and the whole cluster."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from floorplan_check import Failures  # noqa: E402

SLVT_SHARE = 0.32

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Physical cells without a function are not counted
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def count_cells(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    blocks = {}
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        master = match.group(2)
        if master.startswith(PHYSICAL):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            blocks[master] = blocks.get(master, 0) + 1
    if not sum(counts.values()):
        raise ValueError(f"{path}: no standard cells")
    return counts, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_def")
    parser.add_argument("cluster_def")
    args = parser.parse_args()
    try:
        slice_counts, _ = count_cells(args.slice_def)
        top_counts, blocks = count_cells(args.cluster_def)
    except (OSError, ValueError) as error:
        print(f"ERROR cannot read the inputs: {error}")
        return 2

    copies = blocks.get("rbf_slice", 0)
    cluster_counts = {flavor: top_counts[flavor] + copies * slice_counts[flavor] for flavor in top_counts}
    failures = Failures()
    failures.check(copies == 8, f"{copies} slices in the cluster, 8 expected")
    print(f"{'level':8} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    for level, counts in (("slice", slice_counts), ("top", top_counts), ("cluster", cluster_counts)):
        total = sum(counts.values())
        share = counts["SL"] / total
        print(f"{level:8} {total:8d} {counts['L']:8d} {counts['R']:8d} {counts['SL']:8d} {100 * share:10.1f}%")
        failures.check(share <= SLVT_SHARE, f"{level}: SLVT {100 * share:.1f}% of {total} cells, at most {100 * SLVT_SHARE:.0f}%")
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

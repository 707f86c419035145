#!/usr/bin/env python3
"""Utilization and outline of the routed slice against the floorplan targets."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
from floorplan_check import TARGETS, Failures, read_def, read_lef_sizes  # noqa: E402


def core_box(rows):
    ys = sorted({y for _, y, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(ys, ys[1:]))
    return (min(x0 for x0, _, _ in rows), ys[0], max(x1 for _, _, x1 in rows), ys[-1] + pitch)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    targets = TARGETS["rbf_slice"]
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        x0, y0, x1, y1 = core_box(design["rows"])
        blocks = sizes.get("__blocks__", set())
        cells = 0.0
        macros = 0.0
        for name, master, status, x, y, orient in design["components"]:
            width, height = sizes[master]
            if master in blocks:
                macros += width * height
            elif not master.startswith(("FILL", "DECAP")):
                cells += width * height
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"ERROR cannot read the inputs: {error}")
        return 2

    failures = Failures()
    core = (x1 - x0) * (y1 - y0)
    utilization = (cells + macros) / core
    low = targets["utilization"] - targets["utilization_tolerance"]
    high = targets["utilization"] + targets["utilization_tolerance"]
    failures.check(low <= utilization <= high,
                   f"utilization {100 * utilization:.1f}% within {100 * low:.0f}-{100 * high:.0f}% "
                   f"(cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2)")
    dx0, dy0, dx1, dy1 = design["die"]
    aspect = (dx1 - dx0) / (dy1 - dy0)
    failures.check(abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"],
                   f"outline {dx1 - dx0:.2f} x {dy1 - dy0:.2f} um, ratio {aspect:.3f} within "
                   f"{targets['aspect']} +- {targets['aspect_tolerance']}")
    print(f"{failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())

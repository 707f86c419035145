#!/usr/bin/env python3
"""Holds a routed block's own reports to zero router violations, no pin over
its slew, load or fanout limit and met slack, unless signoff/pending lists
the miss."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def slacks(report):
    text = Path(report).read_text()
    found = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)$", text, re.M)
        if not match:
            raise ValueError(f"{report} has no line 'worst slack {kind}'")
        found[kind] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("reports", help="the block's reports folder")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--drc-stage", default="6_eco")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = Path(args.reports)
    keys = pending_keys(args.pending)
    failed = False

    drc = reports / f"{args.drc_stage}_drc.rpt"
    if not drc.exists():
        print(f"FAIL {args.block}: no router violation report {drc}")
        return 1
    violations = len(re.findall(r"^violation type:", drc.read_text(), re.M))
    listed = f"{args.block}:routing" in keys
    verdict = "PASS" if violations == 0 else ("LISTED" if listed else "FAIL")
    print(f"{verdict} {args.block}: {violations} router violations in {drc.name}")
    failed |= verdict == "FAIL"

    text = (reports / f"{args.stage}.rpt").read_text()
    limits = re.search(r"^max (slew|capacitance|fanout)$", text, re.M)
    over = len(re.findall(r"\(VIOLATED\)$", text[limits.start():], re.M)) if limits else 0
    listed = f"{args.block}:electrical" in keys
    verdict = "PASS" if over == 0 else ("LISTED" if listed else "FAIL")
    print(f"{verdict} {args.block}: {over} pins over their slew, load or fanout limit at {args.stage}")
    failed |= verdict == "FAIL"

    found = slacks(reports / f"{args.stage}.rpt")
    listed = f"{args.block}:slack" in keys
    for kind, name in (("max", "setup"), ("min", "hold")):
        value = found[kind]
        verdict = "PASS" if value >= 0 else ("LISTED" if listed else "FAIL")
        print(f"{verdict} {args.block}: worst {name} slack {value:.2f} ps at {args.stage}")
        failed |= verdict == "FAIL"

    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

#!/usr/bin/env python3
"""Feeds each own check a copy of its real input with one fault, and expects the check to find it."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def edit(source, target, pattern, change, flags=re.M):
    text = open(source).read()
    text, count = re.subn(pattern, change, text, count=1, flags=flags)
    if count != 1:
        raise ValueError(f"{source}: nothing to change for {pattern}")
    with open(target, "w") as out:
        out.write(text)


def make_inputs(args, out):
    # Setup misses by 5 ps
    edit(f"{args.flat}/flat.slow.txt", f"{out}/flat.slow.txt", r"^setup_wns_ps .*$", "setup_wns_ps -5.00")

    # One register of u_slice_3 is clocked 100 ps late
    edit(f"{args.flat}/flat.slow.arrivals.tsv", f"{out}/flat.slow.arrivals.tsv",
         r"^(\S+\tclk\tu_slice_3\t\d\t)(-?[0-9.]+)$",
         lambda match: f"{match.group(1)}{float(match.group(2)) + 100:.3f}")

    # The slice is a tenth wider
    edit(args.slice_def, f"{out}/slice_wide.def", r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
         lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) * 11 // 10} {match.group(2)} )")

    # u_slice_7 stands 10 um higher
    edit(args.cluster_def, f"{out}/cluster_channel.def",
         r"^(\s*- u_slice_7 rbf_slice\b[^;]*?\+ (?:PLACED|FIXED|FIRM) \( -?\d+ )(-?\d+)",
         lambda match: f"{match.group(1)}{int(match.group(2)) + 10000}")

    # VDD is fed by the west column of bumps alone, 250 um from the spine
    edit(args.power_sources, f"{args.ir_negative}/power_sources.toml", r"^sources\.VDD = .*$",
         lambda match: "sources.VDD = [" + ", ".join(
             point for point in re.findall(r'\["M9", [0-9.]+, [0-9.]+\]', match.group(0))
             if float(point.split(", ")[1]) < 50.0) + "]")

    # Every RVT cell of the slice is SLVT
    text = open(args.slice_def).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    with open(f"{out}/slice_slvt.def", "w") as target:
        target.write(text[:start] + re.sub(r"(_ASAP7_75t_)R\b", r"\1SL", text[start:end]) + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--slice-lef", nargs="+", required=True)
    parser.add_argument("--cluster-lef", nargs="+", required=True)
    parser.add_argument("--power-sources", required=True, help="the bumps' feed points")
    parser.add_argument("--ir", required=True, help="folder of the IR sessions")
    parser.add_argument("--ir-negative", required=True, help="folder of the IR session on the cut bumps")
    parser.add_argument("--ir-session", required=True, help="command that runs that session")
    args = parser.parse_args()
    out = args.out
    os.makedirs(out, exist_ok=True)
    os.makedirs(args.ir_negative, exist_ok=True)
    try:
        make_inputs(args, out)
    except (OSError, ValueError) as error:
        print(f"ERROR cannot make the bad inputs: {error}")
        return 2

    # The cluster's IR session runs again on the cut bumps; a crash leaves no
    # summary, which the check then cannot read and so does not count as caught
    if os.path.exists(f"{args.ir_negative}/ir.cluster.txt"):
        os.remove(f"{args.ir_negative}/ir.cluster.txt")
    subprocess.run(args.ir_session, shell=True)

    runs = [
        ("flat_timing", [f"{out}/flat.slow.txt", f"{args.flat}/flat.fast.txt"],
         "FAIL setup at the slow corner: WNS -5.00"),
        ("clock_skew", [f"slow:{args.flat}/flat.slow.txt:{out}/flat.slow.arrivals.tsv"],
         "FAIL slow clk: u_slice_3 skew"),
        ("partition_outline", [f"{out}/slice_wide.def", "--lef", *args.slice_lef],
         "FAIL outline"),
        ("slice_channels", [f"{out}/cluster_channel.def", "--lef", *args.cluster_lef],
         "FAIL channel between u_slice_6 and u_slice_7"),
        ("vt_share", [f"{out}/slice_slvt.def", args.cluster_def],
         "FAIL slice: SLVT"),
        ("ir_drop", [f"{args.ir}/ir.slice.txt", f"{args.ir_negative}/ir.cluster.txt"],
         "FAIL VDD"),
    ]
    missed = 0
    for name, arguments, expected in runs:
        result = subprocess.run([sys.executable, f"{HERE}/{name}.py", *arguments], capture_output=True, text=True)
        with open(f"{out}/{name}.log", "w") as log:
            log.write(result.stdout + result.stderr)
        found = [line for line in result.stdout.splitlines() if line.startswith(expected)]
        if result.returncode != 0 and found:
            print(f"{name}: {found[0]}")
        else:
            print(f"{name}: missed its bad input (exit {result.returncode}), see {out}/{name}.log")
            missed += 1

    # The layout copies are large
    for name in ("slice_wide.def", "cluster_channel.def", "slice_slvt.def"):
        os.remove(f"{out}/{name}")
    print(f"{len(runs) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Toggle rate and duty of every signal of the design in the virus run's SAIF."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|(?:[^\s()\\]|\\.)+")


def read_window(path):
    window = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2:
                window[words[0]] = float(words[1])
    for key in ("from_ns", "to_ns", "period_ns"):
        if key not in window:
            raise ValueError(f"{path}: no {key}")
    if window["to_ns"] <= window["from_ns"]:
        raise ValueError(f"{path}: empty window")
    return window


def read_saif(path, scope):
    """Yields (name, T1, TC) of each net under scope, names joined by '.' as in the netlists."""
    with open(path) as text:
        tokens = TOKEN.findall(text.read())
    depth = 0
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                stack.append((depth, tokens[position + 2].replace("\\", "")))
                position += 3
                depth += 1
                continue
            if keyword not in ("NET", "PORT", "SAIFILE") and stack and stack[-1][0] < depth - 1:
                # a net: (name (T0 n) (T1 n) ... (TC n))
                name = keyword.replace("\\", "")
                values = {}
                position += 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                position += 1
                path = [level for _, level in stack]
                if path[:len(scope)] == scope:
                    yield ".".join(path[len(scope):] + [name]), values.get("T1", 0), values.get("TC", 0)
                continue
            depth += 1
            position += 2
            continue
        if token == ")":
            depth -= 1
            if stack and stack[-1][0] == depth:
                stack.pop()
        position += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("window", help="from_ns, to_ns and period_ns of the dumped run")
    parser.add_argument("output")
    parser.add_argument("--scope", default="rbf_cluster_tb.dut")
    args = parser.parse_args()
    try:
        window = read_window(args.window)
        span_ps = 1000 * (window["to_ns"] - window["from_ns"])
        cycles = (window["to_ns"] - window["from_ns"]) / window["period_ns"]
        signals = 0
        with open(args.output, "w") as out:
            out.write(f"# {cycles:.1f} cycles of {window['period_ns']} ns from {window['from_ns']} ns\n")
            # The dump opens inside the run and counts the time before it as low,
            # so the duty is taken over the window alone.
            for name, high, toggles in read_saif(args.saif, args.scope.split(".")):
                out.write(f"{name}\t{toggles / cycles:.5f}\t{min(1.0, high / span_ps):.4f}\n")
                signals += 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR cannot read the activity: {error}")
        return 2
    if not signals:
        print(f"ERROR no signal under {args.scope} in {args.saif}")
        return 2
    print(f"activity of {signals} signals over {cycles:.0f} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Verdicts, processor time and figures of testbench run logs (run.NAME.log)."""
import re
import sys
from pathlib import Path


def verdict(text):
    """PASS, or the reason the run does not pass."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if "BENCH FAIL" in text:
        first = next((line for line in lines if line.startswith("ERROR")), "BENCH FAIL")
        return "FAIL: " + first[:150]
    stop = re.search(r"%(?:Error|Fatal).*", text)
    if stop:
        return "FAIL: " + stop[0][:150]
    if lines[-1:] != ["BENCH PASS"]:
        return "FAIL: last line is " + (repr(lines[-1][:100]) if lines else "missing")
    return "PASS"


def main():
    failed = 0
    total = 0.0
    print(f"{'run':<20} {'verdict':<8} {'cpu s':>6}  figures")
    for log in sorted(sys.argv[1:]):
        text = Path(log).read_text(errors="replace")
        name = Path(log).name[len("run."):-len(".log")]
        timing = Path(log).with_name(f"time.{name}.txt")
        seconds = re.search(r"^cpu ([\d.]+) s", timing.read_text()) if timing.exists() else None
        cpu = float(seconds[1]) if seconds else 0.0
        total += cpu
        figures = " ".join(f"{m[0]}={m[1]}" for m in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
        result = verdict(text)
        failed += result != "PASS"
        print(f"{name:<20} {result[:4]:<8} {cpu:6.2f}  {figures}")
        if result != "PASS":
            print(f"    {result}")
    print(f"{len(sys.argv) - 1 - failed} passed, {failed} failed, {total:.1f} s of processor time")
    return 1 if failed or len(sys.argv) < 2 else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env bash
# Switching activity of the bench's virus run, built with SAIF tracing
# Usage: tools/virus_activity.sh OUT_DIR  (writes OUT_DIR/virus.saif and OUT_DIR/window.txt)
set -eu
cd "$(dirname "$0")/.."
out=$1
jobs=${ACTIVITY_BUILD_JOBS:-2}
period=${PERIOD_NS:-0.74074}
mkdir -p "$out"

tools/verilate.sh --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore --trace-max-array 1024 \
  --top-module rbf_cluster_tb --Mdir "$out/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  rtl/rbf_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv rtl/top/*.sv \
  tb/models/icg_model.sv tb/rbf_tb_pkg.sv tb/rbf_cluster_tb.sv tb/activity_dump.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$out/build.log"; echo "activity bench build failed, see $out/build.log"; exit 1; }

# The first run finds the busy window, the second dumps it
"$out/obj/bench" +verilator+seed+1 +test=virus "+period_ns=$period" > "$out/window.log" 2>&1
grep -q 'BENCH PASS' "$out/window.log" || { echo "virus run failed, see $out/window.log"; exit 1; }
from=$(awk '/FIGURE virus_from_ns/ {print $3}' "$out/window.log")
to=$(awk '/FIGURE virus_to_ns/ {print $3}' "$out/window.log")
"$out/obj/bench" +verilator+seed+1 +test=virus "+period_ns=$period" \
  "+dump_from_ns=$from" "+dump_to_ns=$to" "+dump_file=$out/virus.saif" > "$out/dump.log" 2>&1
test -s "$out/virus.saif" || { echo "no activity dumped, see $out/dump.log"; exit 1; }
printf 'from_ns %s\nto_ns %s\nperiod_ns %s\n' "$from" "$to" "$period" > "$out/window.txt"
echo "virus window $from to $to ns: $out/virus.saif"

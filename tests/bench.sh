#!/usr/bin/env bash
# Build the cluster testbench and run it, one run per line of tests/bench_runs.txt.
# Usage: tests/bench.sh [TEST...]
# Environment: BENCH_BUILD (build folder), RBF_LANES (lanes define), BENCH_PLUSARGS, BENCH_JOBS (runs at
# a time), BENCH_BUILD_JOBS (compile threads), PERIOD_NS.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/bench}
jobs=${BENCH_JOBS:-4}
build_jobs=${BENCH_BUILD_JOBS:-8}
period=${PERIOD_NS:-0.74074}
defines=()
if [ -n "${RBF_LANES:-}" ]; then
  defines+=("-DRBF_LANES=$RBF_LANES")
fi

mkdir -p "$build"
start=$(date +%s%N)
tools/verilate.sh --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module rbf_cluster_tb --Mdir "$build/obj" -o bench -j "$build_jobs" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${defines[@]}" \
  rtl/rbf_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv rtl/top/*.sv \
  tb/models/icg_model.sv tb/rbf_tb_pkg.sv tb/rbf_cluster_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
fi
built=$(date +%s%N)

mapfile -t runs < <(grep -v '^#' tests/bench_runs.txt | sed '/^\s*$/d')
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      [ "${run%% *}" = "+test=$name" ] && selected+=("$run")
    done
  done
  runs=("${selected[@]}")
fi
rm -f "$build"/run.*.log "$build"/time.*.txt
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  /usr/bin/time -f "cpu %U s" -o "$build/time.$name.txt" \
    "$build/obj/bench" +verilator+seed+1 $run ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$build/run.$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait
finished=$(date +%s%N)

python3 tests/bench_summary.py "$build"/run.*.log
verdict=$?
build_ms=$(( (built - start) / 1000000 ))
run_ms=$(( (finished - built) / 1000000 ))
printf 'build %d.%d s, runs %d.%d s wall with %s at a time\n' $((build_ms / 1000)) $((build_ms % 1000 / 100)) \
  $((run_ms / 1000)) $((run_ms % 1000 / 100)) "$jobs"
exit $verdict

#!/usr/bin/env bash
# Runs in the four-state simulator, which is called as "$FOUR_STATE_SIM FILELIST TOP [PLUSARGS...]".
# Usage: tests/four_state.sh xcheck [PLUSARGS...]   reset check of tb/rbf_xcheck_tb.sv
#        tests/four_state.sh bench [TEST...]        runs of the cluster testbench
set -u
cd "$(dirname "$0")/.."

sim=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
if ! command -v "$sim" > /dev/null; then
  echo "four-state simulator $sim not found; set FOUR_STATE_SIM"
  echo "BENCH FAIL"
  exit 1
fi
build=build/tb/four_state
mkdir -p "$build"
rtl=(rtl/rbf_pkg.sv rtl/common/*.sv rtl/models/*.sv rtl/slice/*.sv rtl/top/*.sv tb/models/icg_model.sv)

case "${1:-}" in
  xcheck)
    shift
    printf '%s\n' "${rtl[@]}" tb/rbf_xcheck_tb.sv > "$build/xcheck.f"
    "$sim" "$build/xcheck.f" rbf_xcheck_tb "$@" > "$build/run.xcheck.log" 2>&1
    code=$?
    grep -v warning "$build/run.xcheck.log" | tail -12
    python3 tests/bench_summary.py "$build/run.xcheck.log" > /dev/null && [ $code -eq 0 ]
    ;;
  bench)
    shift
    printf '%s\n' "${rtl[@]}" tb/rbf_tb_pkg.sv tb/rbf_cluster_tb.sv > "$build/bench.f"
    mapfile -t runs < <(grep -v '^#' tests/bench_runs.txt | sed '/^\s*$/d')
    rm -f "$build"/run.test=*.log
    for run in "${runs[@]}"; do
      name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
      short=${name#test=}
      if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "${short%%,*}"; then
        continue
      fi
      # shellcheck disable=SC2086
      "$sim" "$build/bench.f" rbf_cluster_tb $run +period_ns=0.74074 > "$build/run.$name.log" 2>&1 &
      while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
      done
    done
    wait
    python3 tests/bench_summary.py "$build"/run.test=*.log
    ;;
  *)
    echo "usage: tests/four_state.sh xcheck|bench [...]"
    exit 2
    ;;
esac

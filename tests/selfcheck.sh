#!/usr/bin/env bash
# Feeds each check of the testbench a bad input and expects it to fail.
# Needs the bench built by tests/bench.sh; the reset check needs FOUR_STATE_SIM (see tests/four_state.sh).
set -u
cd "$(dirname "$0")/.."

bench=${BENCH_BUILD:-build/tb/bench}/obj/bench
build=build/tb/selfcheck
mkdir -p "$build"
if [ ! -x "$bench" ]; then
  echo "no bench at $bench; run tests/bench.sh first"
  exit 1
fi

passed=0
failed=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local code=0
  "$@" > "$build/$name.log" 2>&1 || code=$?
  if { [ $code -ne 0 ] || grep -q "BENCH FAIL" "$build/$name.log"; } && grep -q "$pattern" "$build/$name.log"; then
    echo "caught      $name: $(grep -m 1 "$pattern" "$build/$name.log" | cut -c1-110)"
    passed=$((passed + 1))
  else
    echo "NOT CAUGHT  $name (see $build/$name.log)"
    failed=$((failed + 1))
  fi
}

expect_failure data "beat 0" "$bench" +test=latency +inject=data +period_ns=0.74074
expect_failure record "record of line" "$bench" +test=latency +inject=record +period_ns=0.74074
expect_failure credit "not yet returned" "$bench" +test=latency +inject=credit +period_ns=0.74074
expect_failure no_credit "without credit" "$bench" +test=credits +inject=credit +period_ns=0.74074
expect_failure meta "outside META_BASE" "$bench" +test=retag +inject=meta +period_ns=0.74074
expect_failure latency "flush latency" "$bench" +test=latency +latency_limit=10 +period_ns=0.74074
expect_failure watchdog "watchdog" "$bench" +test=virus +watchdog=3000 +period_ns=0.74074
expect_failure lane_rate "FAIL (over 1600)" tests/lane_rate.sh --logs tests/cases/lane_rate_slow
expect_failure xcheck "unknown on" tests/four_state.sh xcheck +inject=noreset

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Rate run at each lane count from 2 to 8; a slice must flush a line every 16/LANES cycles,
# so line_interval_x100 (the worse of the one-tag and three-tag workloads) * lanes may not
# exceed 1600.
# Usage: tests/lane_rate.sh            build and run every lane count
#        tests/lane_rate.sh --logs DIR check the logs DIR/lanes_N.log of an earlier run
set -u
cd "$(dirname "$0")/.."

logs=build/tb/lanes
if [ "${1:-}" = "--logs" ]; then
  logs=$2
else
  mkdir -p "$logs"
  for pair in "2 3" "4 5" "6 7" "8"; do
    for lanes in $pair; do
      BENCH_BUILD="$logs/build_$lanes" RBF_LANES=$lanes BENCH_BUILD_JOBS=4 tests/bench.sh rate \
        > "$logs/bench_$lanes.txt" 2>&1 &
    done
    wait
    for lanes in $pair; do
      cp "$logs/build_$lanes/run.test=rate.log" "$logs/lanes_$lanes.log" 2>/dev/null ||
        echo "no rate log for $lanes lanes, see $logs/bench_$lanes.txt" > "$logs/lanes_$lanes.log"
    done
  done
fi

failed=0
printf '%-6s %-12s %-8s %-10s %-18s %-10s %s\n' lanes "bench lanes" "one tag" "three tags" line_interval_x100 product verdict
for lanes in 2 3 4 5 6 7 8; do
  log="$logs/lanes_$lanes.log"
  reported=$(sed -n 's/^FIGURE lanes \([0-9]*\).*/\1/p' "$log" 2>/dev/null | tail -1)
  interval=$(sed -n 's/^FIGURE line_interval_x100 \([0-9]*\).*/\1/p' "$log" 2>/dev/null | tail -1)
  one_tag=$(sed -n 's/^FIGURE line_interval_one_tag_x100 \([0-9]*\).*/\1/p' "$log" 2>/dev/null | tail -1)
  three_tags=$(sed -n 's/^FIGURE line_interval_three_tags_x100 \([0-9]*\).*/\1/p' "$log" 2>/dev/null | tail -1)
  if [ -z "$interval" ] || [ -z "$reported" ]; then
    verdict="FAIL (no figure)"
    product=-
  elif [ "$reported" -ne "$lanes" ]; then
    verdict="FAIL (CONFIG reports $reported lanes)"
    product=-
  else
    product=$((interval * lanes))
    if [ "$product" -le 1600 ]; then verdict=PASS; else verdict="FAIL (over 1600)"; fi
  fi
  case $verdict in PASS) ;; *) failed=$((failed + 1)) ;; esac
  printf '%-6s %-12s %-8s %-10s %-18s %-10s %s\n' "$lanes" "${reported:--}" "${one_tag:--}" "${three_tags:--}" \
    "${interval:--}" "$product" "$verdict"
done
echo "$((7 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]

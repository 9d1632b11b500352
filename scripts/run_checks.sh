#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci
rm -rf "$results"
mkdir -p "$results"

# Run one named check, log it, and keep its outcome
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: started"
  if "$@" >"$results/$name.log" 2>&1; then
    echo passed >"$results/$name.result"
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    echo failed >"$results/$name.result"
    echo "== $name: FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 25 "$results/$name.log" | sed 's/^/   /'
  fi
}

# Accept only a verdict line that the sign-off command printed
signoff_run() {
  signoff run "$@" 2>&1 | tee /dev/stderr | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)'
  local status=("${PIPESTATUS[@]}")
  [ "${status[0]}" -eq 0 ] && [ "${status[2]}" -eq 0 ]
}

# Function checks, four cores
function_lane() {
  check tile_bench signoff_run signoff/corr_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/corr_tile.bench
  check array_bench signoff_run signoff/corr_array.toml --only lock,design,bench,coverage,mutants --out build/signoff/corr_array.bench
}

# Flow checks, on the thread count of the tile's settings
flow_lane() {
  check tile_place make --no-print-directory -f flow/flow.mk place
  check tile_floorplan make --no-print-directory -f flow/flow.mk check
  check tile_early signoff_run signoff/corr_tile.toml --early build/corr_tile/place.odb --out build/signoff/corr_tile.early
  check tile_views make --no-print-directory -f flow/flow.mk views_place
  check array_synth make --no-print-directory -f flow/corr_array/Makefile synth TILE_VIEWS=$PWD/build/corr_tile/views_place
  check array_early signoff_run signoff/corr_array.toml -D tile_views=build/corr_tile/views_place \
    --early build/corr_array/results/asap7/corr_array/base/1_2_yosys.v --out build/signoff/corr_array.early
}

function_lane &
flow_lane &
wait

passed=$(grep -l passed "$results"/*.result | wc -l)
failed=$(grep -l failed "$results"/*.result | wc -l)
echo "failed checks: $(grep -l failed "$results"/*.result | xargs -r -n1 basename | sed 's/.result//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 8 ]

#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named check and count it
check() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Require a verdict line from a sign-off run
verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log" || return 1
  return "$status"
}

mkdir -p build/ci

# Lock, design and bench of each level
check tile_bench verdict build/ci/tile_bench.log signoff/corr_tile.toml --only lock,design,bench --out build/signoff/corr_tile.bench
check array_bench verdict build/ci/array_bench.log signoff/corr_array.toml --only lock,design,bench --out build/signoff/corr_array.bench

# Tile flow through placement
check tile_place make --no-print-directory -f flow/flow.mk place

# Floorplan and scan targets of the placed tile
check tile_floorplan make --no-print-directory -f flow/flow.mk check

# Constraints of each level before routing
check tile_early verdict build/ci/tile_early.log signoff/corr_tile.toml --early build/corr_tile/place.odb
check array_early verdict build/ci/array_early.log signoff/corr_array.toml --early build/corr_array/results/asap7/corr_array/base/1_synth.v

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

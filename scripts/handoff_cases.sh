#!/usr/bin/env bash
# Hand-off read-back on broken views

set -uo pipefail
cd "$(dirname "$0")/.."

handoff=$(realpath -m "${HANDOFF_DIR:-build/handoff}")
out=$(realpath -m "${HANDOFF_CASES_DIR:-build/handoff_cases}")
cases=tests/cases/handoff
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# Run the read-back on the hand-off with one view swapped for a broken one
# $1 case, $2 broken file or "none" to leave the view out, $3 view that it replaces, $4 steps,
# $5 read-back that must fail. The other views are links to the real ones.
run_case() {
  local name=$1 broken=$2 view=$3 steps=$4 expected=$5
  local dir=$out/$name
  echo "handoff-cases: $name: $view replaced by $broken, steps $steps"
  if [ ! -d "$handoff/corr_tile" ] || [ ! -d "$handoff/corr_array" ]; then
    echo "handoff-cases: $name: FAIL, no hand-off in $handoff"
    failed=$((failed + 1))
    return
  fi
  mkdir -p "$dir/handoff/corr_tile" "$dir/handoff/corr_array"
  for file in "$handoff"/corr_tile/* "$handoff"/corr_array/*; do
    ln -s "$file" "$dir/handoff/$(basename "$(dirname "$file")")/"
  done
  rm -f "$dir/handoff/$view"
  [ "$broken" = none ] || cp "$cases/$broken" "$dir/handoff/$view"
  HANDOFF_DIR=$dir/handoff HANDOFF_CHECK_DIR=$dir/check HANDOFF_STEPS=$steps HANDOFF_CORNERS=${CASE_CORNERS:-slow} \
    HANDOFF_MODES=func scripts/handoff_check.sh >"$dir/check.log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 "^handoff-check: FAIL $expected" "$dir/check.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "handoff-cases: $name: failed as it must, ${line#handoff-check: }"
    passed=$((passed + 1))
  else
    echo "handoff-cases: $name: FAIL, the read-back gave status $status without failing $expected, see $dir/check.log"
    failed=$((failed + 1))
  fi
}

run_case truncated_lef corr_tile_truncated.lef corr_tile/corr_tile.lef lef lef.array
run_case liberty_syntax corr_array_slow_syntax.lib corr_array/corr_array_slow.lib sta sta.chip.slow.func
run_case sdc_missing_port corr_array_missing_port.sdc corr_array/corr_array.func.sdc sta sta.array.slow.func
run_case truncated_gds corr_tile_truncated.gds corr_tile/final.gds gds gds.corr_tile
CASE_CORNERS=typical run_case missing_liberty none corr_array/corr_array_typical.lib "files sta" \
  sta.chip.typical.func

echo "handoff-cases: $passed passed, $failed failed"
[ $failed -eq 0 ]

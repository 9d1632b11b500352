#!/usr/bin/env bash
# Hand-off read-back

set -uo pipefail
cd "$(dirname "$0")/.."

# Take the inputs, which a run can point elsewhere
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
handoff=$(realpath -m "${HANDOFF_DIR:-build/handoff}")
out=$(realpath -m "${HANDOFF_CHECK_DIR:-build/handoff_check}")
steps=${HANDOFF_STEPS:-files gds lef sta flat}
corners=${HANDOFF_CORNERS:-slow typical fast}
modes=${HANDOFF_MODES:-func shift}
flat_corners=${HANDOFF_FLAT_CORNERS:-slow fast}
python=${PYTHON_EXE:-python3}
threads=2

# Differences between the array's timing model and flat timing, in ps
# The array's thinnest signed-off margin is its hold slack of +5.0 ps at FF. A model that is off by more than
# that could pass a chip path at the array's boundary that flat timing fails, or fail one that passes.
tolerance=5

passed=()
failed=()
rm -rf "$out"
mkdir -p "$out/logs" "$out/reports" "$out/work"

# Record an outcome
pass() {
  passed+=("$1")
  echo "handoff-check: pass $1"
}
fail() {
  failed+=("$1")
  echo "handoff-check: FAIL $1"
}

# Run one read-back and judge its exit status and its log
# The tools go on after most warnings, so the log is read too. Filler and tap masters have no timing model and
# no pins, so OpenSTA makes a black box of each and OpenROAD finds no Liberty for them. Every other warning or
# error fails the read-back.
run() {
  local name=$1
  shift
  local log=$out/logs/$name.log
  echo "handoff-check: $name"
  timeout 3600 "$@" 2>&1 | tee "$log" \
    | grep --line-buffered -E '^(sta|lef|flat|gds|abstract|compare|wrapper): '
  local status=${PIPESTATUS[0]}
  local cells='(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL)'
  local physical="^Warning 198: .* module $cells not found\. Creating black box|^\[WARNING ORD-2011\] LEF master $cells has no liberty cell\.$"
  local messages
  messages=$(grep -E '^(Warning|Error)|^\[(WARNING|ERROR|CRITICAL)|Traceback' "$log" | grep -v -E "$physical")
  if [ "$status" -ne 0 ]; then
    fail "$name: exit status $status, see $log"
    [ -z "$messages" ] || echo "$messages" | head -n 3 | sed 's/^/  /'
  elif [ -n "$messages" ]; then
    fail "$name: $(echo "$messages" | wc -l) warnings or errors, first: $(echo "$messages" | head -n 1)"
  else
    pass "$name"
  fi
}

# Check that every view is there
if [[ " $steps " == *" files "* ]]; then
  missing=0
  for level in corr_tile corr_array; do
    for file in final.gds final.v final.spef final.def $level.lef $level.func.sdc $level.shift.sdc \
        ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib; do
      [ -f "$handoff/$level/$file" ] || { echo "handoff-check: missing $handoff/$level/$file"; missing=$((missing + 1)); }
    done
  done
  for file in insertion.txt pin_order.txt; do
    [ -f "$handoff/corr_tile/$file" ] || { echo "handoff-check: missing $handoff/corr_tile/$file"; missing=$((missing + 1)); }
  done
  if [ $missing -eq 0 ]; then pass "files: all views present"; else fail "files: $missing views missing"; fi
fi

# Read the streams into KLayout
if [[ " $steps " == *" gds "* ]]; then
  empty=$(sed -n 's/^set empty_cells {\(.*\)}/\1/p' flow/corr_tile/settings.tcl)
  run gds.corr_tile "$python" scripts/handoff_views.py gds "$handoff/corr_tile/final.gds" \
    "$handoff/corr_tile/final.def" corr_tile --empty "$empty"
  run gds.corr_array "$python" scripts/handoff_views.py gds "$handoff/corr_array/final.gds" \
    "$handoff/corr_array/final.def" corr_array --empty "$empty" --block "$handoff/corr_tile/final.gds" corr_tile 8
fi

# Write the netlist of an empty chip around the array
wrapper=$out/work/corr_array_chip.v
if [[ " $steps " == *" lef "* || " $steps " == *" sta "* ]]; then
  run wrapper "$python" scripts/handoff_views.py wrapper "$handoff/corr_array/final.v" corr_array "$wrapper"
fi

# Read the abstracts and netlists into OpenROAD
if [[ " $steps " == *" lef "* ]]; then
  for level in corr_tile corr_array; do
    run abstract.$level "$python" scripts/handoff_views.py abstract "$handoff/$level/$level.lef" \
      "$handoff/$level/final.def" $level
  done
  for level in tile array chip; do
    netlist=$handoff/corr_$level/final.v
    [ $level = chip ] && netlist=$wrapper
    run lef.$level env HANDOFF_LEVEL=$level HANDOFF_DIR="$handoff" HANDOFF_NETLIST="$netlist" \
      openroad -no_init -no_splash -threads $threads -exit scripts/handoff_lef.tcl
  done
fi

# Read the timing views and constraints into OpenSTA
if [[ " $steps " == *" sta "* ]]; then
  for corner in $corners; do
    for mode in $modes; do
      for level in tile array chip; do
        netlist=$handoff/corr_$level/final.v
        [ $level = chip ] && netlist=$wrapper
        run sta.$level.$corner.$mode env HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
          HANDOFF_DIR="$handoff" HANDOFF_NETLIST="$netlist" HANDOFF_REPORTS="$out/reports" \
          sta -no_init -no_splash -threads $threads -exit scripts/handoff_sta.tcl
      done
    done
  done
fi

# Compare the array's timing model with flat timing
if [[ " $steps " == *" flat "* ]]; then
  # Copy the netlists without the physical cells
  # Fillers and taps have neither pins nor Liberty, and the tile alone holds about 260,000 of them.
  mkdir -p "$out/work/flat"
  physical='/^ +(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) [^ ]+ \(\);$/d'
  sed -E "$physical" "$handoff/corr_tile/final.v" >"$out/work/flat/corr_tile.v"
  sed -E "$physical" "$handoff/corr_array/final.v" >"$out/work/flat/corr_array.v"
  for corner in $flat_corners; do
    dir=$out/work/flat/$corner
    run flat.$corner env FLAT_CORNER=$corner FLAT_DIR="$dir" FLAT_SDC="$handoff/corr_array/corr_array.func.sdc" \
      FLAT_TILE_NETLIST="$out/work/flat/corr_tile.v" FLAT_TOP_NETLIST="$out/work/flat/corr_array.v" \
      FLAT_TILE_SPEF="$handoff/corr_tile/final.spef" FLAT_TOP_SPEF="$handoff/corr_array/final.spef" \
      sta -no_init -no_splash -threads $threads -exit scripts/handoff_flat.tcl
    run compare.$corner "$python" scripts/handoff_views.py compare "$handoff/corr_array/corr_array_$corner.lib" \
      "$dir/ports.tsv" "$out/reports/compare.$corner.txt" --tolerance $tolerance
  done
fi

# Close with the verdict
echo
echo "handoff-check: ${#passed[@]} passed, ${#failed[@]} failed"
for name in "${failed[@]}"; do
  echo "  $name"
done
if [ ${#passed[@]} -gt 0 ] && [ ${#failed[@]} -eq 0 ]; then
  echo "handoff check: PASS"
  exit 0
fi
echo "handoff check: FAIL"
exit 1

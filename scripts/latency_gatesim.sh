#!/usr/bin/env bash
# Readout latency on the routed netlists

set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_netlist=${TILE_NETLIST:-build/corr_tile/final.v}
array_netlist=${ARRAY_NETLIST:-build/corr_array/final.v}
out=${LATENCY_OUT:-build/latency_gatesim}
build_timeout=${LATENCY_BUILD_TIMEOUT:-5400}
run_timeout=${LATENCY_RUN_TIMEOUT:-3600}
case_file=${1:-}
latency_limit=8
mode="zero-delay functional, two-state, logic cells from the kit's ASAP7 RVT TT Verilog (LVT and SLVT on their RVT twins), flops and clock gates from tb/scan/scan_cell_models.v"

say() {
  echo "latency_gatesim: $*"
}

fail() {
  say "FAIL, $*"
  exit 1
}

# Report every minute while a long step runs
beat=""
trap '[ -z "$beat" ] || kill "$beat" 2>/dev/null' EXIT
heartbeat() {
  local start=$SECONDS
  while sleep 60; do
    say "$1, $((SECONDS - start)) s so far"
  done
}

mkdir -p "$out"
rm -f "$out/summary.txt"
say "$mode"

# Check the tools
for tool in verilator timeout sha256sum awk /usr/bin/time; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# Check the inputs
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=(
  "$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
bench_files=(
  rtl/common/corr_pkg.sv
  model/corr_model_pkg.sv
  tb/corr_bench_pkg.sv
  tb/corr_ahb_master.sv
  tb/corr_lane_driver.sv
  tb/corr_readout_consumer.sv
  tb/corr_array_tb.sv
)
model_files=(
  tb/scan/scan_cell_models.v
  "${kit_models[@]}"
  models/fakeram_256x64.v
  models/fakeram_256x128.v
)
for file in "${bench_files[@]}" tb/corr_array_tests.svh "${model_files[@]}" "$tile_netlist" "$array_netlist"; do
  [ -r "$file" ] || fail "cannot read $file"
done
for netlist in "$tile_netlist" "$array_netlist"; do
  say "netlist $netlist ($(date -r "$netlist" '+%Y-%m-%d %H:%M'))"
done

# Read the plusargs of a case
# A case may choose another run, the clock period, the seed of the start state, or the bench's notes.
test=readout
plusargs=()
seed=1
if [ -n "$case_file" ]; then
  [ -r "$case_file" ] || fail "cannot read case file $case_file"
  while read -r line; do
    case "$line" in
      '' | '#'*) ;;
      +test=*) test=${line#+test=} ;;
      +period_ns=* | +verbose) plusargs+=("$line") ;;
      +seed=*) seed=${line#+seed=} ;;
      *) fail "unparsed line in $case_file: $line" ;;
    esac
  done <"$case_file"
  say "case $case_file: test $test, seed $seed${plusargs[*]:+, }${plusargs[*]}"
fi
plusargs=(+test="$test" "${plusargs[@]}")
[[ $seed =~ ^[0-9]+$ ]] || fail "seed $seed is not a number"

# Prepare a netlist for simulation
# Fillers and taps go, because they have no function and the two netlists hold about 1,040,000 of
# them. The kit ships Verilog for RVT cells only, so LVT and SLVT cells take their RVT twins, which have
# the same function and pins. OpenROAD can name a buffer after the net it drives, which Verilog does not
# allow in one module, so such an instance gets the suffix _cell.
prepare() {
  awk '
    /^ +(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) [^ ]+ \(\);$/ { dropped++; next }
    /^ *(wire|input|output) / { name = $NF; sub(/;$/, "", name); if (name == "") name = $(NF-1); nets[name] = 1 }
    /^ *endmodule/ { delete nets }
    /^ *[A-Za-z0-9_]+ [^ ]+ \(/ && ($2 in nets) { $2 = $2 "_cell"; renamed++ }
    /^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / { cells++ }
    /^ *(corr_tile|fakeram_[0-9x]+) / { blocks++ }
    { print }
    END { printf "%d cells, %d blocks and memories, %d physical cells dropped, %d instances renamed\n",
          cells, blocks, dropped, renamed > "/dev/stderr" }
  ' "$1" 2>"$2.count" | sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' >"$2"
}

# Build the simulation unless its inputs are unchanged
# The tile is verilated as a block of its own, or its eight copies are flattened into one huge model.
work=$out/obj
binary=$work/Vcorr_array_tb
stamp=$( (verilator --version; cat "$0" "${bench_files[@]}" tb/corr_array_tests.svh "${model_files[@]}" \
  "$tile_netlist" "$array_netlist") | sha256sum | cut -c1-16)
if [ -x "$binary" ] && [ "$(cat "$out/build.stamp" 2>/dev/null)" = "$stamp" ]; then
  say "netlists and bench unchanged, reusing $binary"
else
  rm -rf "$work" "$out/build.stamp"
  say "preparing the netlists"
  prepare "$tile_netlist" "$out/corr_tile.v" || fail "cannot prepare $tile_netlist"
  prepare "$array_netlist" "$out/corr_array.v" || fail "cannot prepare $array_netlist"
  say "tile: $(cat "$out/corr_tile.v.count")"
  say "array: $(cat "$out/corr_array.v.count")"
  grep -q '^module corr_tile ' "$out/corr_tile.v" || fail "$tile_netlist holds no module corr_tile"
  grep -q '^module corr_array ' "$out/corr_array.v" || fail "$array_netlist holds no module corr_array"
  printf '`verilator_config\nhier_block -module "corr_tile"\n' >"$out/hierarchy.vlt"

  say "building with Verilator $(verilator --version | awk '{print $2}') on 4 threads"
  start=$SECONDS
  heartbeat "still building" &
  beat=$!
  /usr/bin/time -f '%M %e' -o "$out/build.time" timeout "$build_timeout" \
    verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique \
    --top-module corr_array_tb --Mdir "$work" --hierarchical "$out/hierarchy.vlt" -Itb \
    "${bench_files[@]}" "${model_files[@]}" "$out/corr_tile.v" "$out/corr_array.v" >"$out/build.log" 2>&1
  status=$?
  kill "$beat"
  wait "$beat" 2>/dev/null
  beat=""
  if [ $status -eq 124 ]; then
    fail "Verilator build timed out after $build_timeout s (log $out/build.log)"
  elif [ $status -ne 0 ] || [ ! -x "$binary" ]; then
    grep -E '%Error' "$out/build.log" | head -5
    fail "Verilator build exited with $status (log $out/build.log)"
  fi
  read -r memory elapsed <"$out/build.time"
  echo "$stamp" >"$out/build.stamp"
  rm -f "$out/corr_tile.v" "$out/corr_array.v"
  say "built in $((SECONDS - start)) s, largest process $((memory / 1024)) MB"
fi

# Run the test
# Flops without a reset and memory words start from random values, and so does every unknown that
# the memory models assign, because a two-state simulator has no X.
say "simulating ${plusargs[*]}, seed $seed, timeout $run_timeout s"
start=$SECONDS
/usr/bin/time -f '%M %e' -o "$out/run.time" timeout "$run_timeout" \
  "$binary" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 \
  | tee "$out/run.log" \
  | grep --line-buffered -E '^(\[[0-9]+\]|ERROR|FIGURE|BENCH|corr_array_tb:|%Error|%Fatal|too many)' \
  | sed -u 's/^/latency_gatesim:   /'
status=${PIPESTATUS[0]}
if [ $status -eq 124 ]; then
  fail "simulation timed out after $run_timeout s (log $out/run.log)"
elif [ $status -ne 0 ]; then
  fail "simulation exited with $status (log $out/run.log)"
fi
read -r memory elapsed <"$out/run.time"
say "simulated in $((SECONDS - start)) s, peak memory $((memory / 1024)) MB"

# Judge the bench's verdict and the figures
errors=$(grep -c '^ERROR' "$out/run.log")
[ "$errors" -eq 0 ] || fail "$errors bench errors (log $out/run.log)"
grep -q '^BENCH PASS$' "$out/run.log" || fail "no BENCH PASS line (log $out/run.log)"
declare -A figures
for name in readout_latency_cycles readout_latency_spread_cycles cycles; do
  lines=$(grep -E "^FIGURE $name( |$)" "$out/run.log")
  [ -n "$lines" ] || fail "no FIGURE $name line (log $out/run.log)"
  [ "$(echo "$lines" | wc -l)" -eq 1 ] || fail "more than one FIGURE $name line (log $out/run.log)"
  [[ $lines =~ ^FIGURE\ $name\ ([0-9]+)$ ]] || fail "cannot read '$lines'"
  figures[$name]=${BASH_REMATCH[1]}
done
latency=${figures[readout_latency_cycles]}
spread=${figures[readout_latency_spread_cycles]}
cycles=${figures[cycles]}

{
  echo "Readout latency, $mode"
  echo "tile netlist   $tile_netlist ($(date -r "$tile_netlist" '+%Y-%m-%d %H:%M'))"
  echo "array netlist  $array_netlist ($(date -r "$array_netlist" '+%Y-%m-%d %H:%M'))"
  echo "plusargs       ${plusargs[*]} seed $seed"
  echo "cycles         $cycles"
  echo "latency        $latency cycles (limit $latency_limit)"
  echo "spread         $spread cycles (limit 0)"
} >"$out/summary.txt"

[ "$latency" -le $latency_limit ] || fail "readout latency $latency cycles, above $latency_limit"
[ "$spread" -eq 0 ] || fail "readout latency spread $spread cycles, not 0"
say "PASS, readout latency $latency cycles, spread $spread, $cycles cycles simulated"

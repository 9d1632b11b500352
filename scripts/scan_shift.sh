#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

level=both
tile_netlist=build/corr_tile/final.v
array_netlist=build/corr_array/final.v
tile_chains=build/corr_tile/scan_chains.txt
array_chains=build/corr_array/scan_chains.txt
work_dir=build/scan_shift

usage() {
  echo "usage: $0 [--level tile|array|both] [--tile-netlist FILE] [--array-netlist FILE]"
  echo "       [--tile-chains FILE] [--array-chains FILE] [--work-dir DIR]"
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --array-netlist) array_netlist=$2; shift 2 ;;
    --tile-chains) tile_chains=$2; shift 2 ;;
    --array-chains) array_chains=$2; shift 2 ;;
    --work-dir) work_dir=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "scan_shift: FAIL, unknown argument $1"; exit 2 ;;
  esac
done
case "$level" in
  tile) levels="tile" ;;
  array) levels="array" ;;
  both) levels="tile array" ;;
  *) usage; echo "scan_shift: FAIL, unknown level $level"; exit 2 ;;
esac

failures=()

# Record a failure and keep going
fail() {
  echo "scan_shift: FAIL $*"
  failures+=("$*")
}

# Check the tools and the shared inputs
for tool in openroad verilator sha256sum timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool not found"
done
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=(
  "$cell_models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cell_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_models/empty.v"
)
bench_files=(
  tb/scan/scan_shift_bench.sv
  tb/scan/scan_cell_models.v
  "${kit_models[@]}"
  models/fakeram_256x64.v
  models/fakeram_256x128.v
)
for file in "${bench_files[@]}" tb/scan/scan_trace.tcl "$tile_chains"; do
  [ -r "$file" ] || fail "cannot read $file"
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "scan_shift: FAIL, ${#failures[@]} missing tools or files"
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work_dir"
echo "scan_shift: levels $levels, Verilator $(verilator --version | awk '{print $2}'), work in $work_dir"

# Map every threshold flavor onto the kit's RVT models, and rename instances that clash with a net
# The kit ships Verilog for the RVT cells only, and the LVT and SLVT cells have the same function and
# pins. OpenROAD can write a buffer with the name of the net it drives, which Verilog does not allow
# in one module, so such an instance gets the suffix _cell. No scan flop is renamed.
map_flavors() {
  awk '
    /^ *(wire|input|output) / { name = $NF; sub(/;$/, "", name); if (name == "") name = $(NF-1); wires[name] = 1 }
    /^ *endmodule/ { delete wires }
    /^ *[A-Za-z0-9_]+ [^ ]+ \(/ && ($2 in wires) { $2 = $2 "_cell"; renamed++ }
    { print }
    END { printf "scan_shift: %d instances renamed in %s\n", renamed, FILENAME > "/dev/stderr" }
  ' "$1" | sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' > "$2"
}

for run in $levels; do
  run_dir=$work_dir/$run
  mkdir -p "$run_dir"
  echo "scan_shift: == $run"

  # Gather the inputs of the level
  if [ "$run" = tile ]; then
    netlists=("$tile_netlist")
    top=scan_shift_tile
    build_options=()
  else
    netlists=("$tile_netlist" "$array_netlist")
    top=scan_shift_array
    # Verilate the tile as a block of its own, or the eight copies are flattened into one huge model
    build_options=(--hierarchical tb/scan/scan_shift_array.vlt)
    [ -r "$array_chains" ] || { fail "$run: cannot read $array_chains"; continue; }
  fi
  missing=0
  for netlist in "${netlists[@]}"; do
    [ -r "$netlist" ] || { fail "$run: cannot read netlist $netlist"; missing=1; }
  done
  [ $missing -eq 0 ] || continue
  for netlist in "${netlists[@]}"; do
    echo "scan_shift: $run: netlist $netlist ($(stat -c '%y' "$netlist" | cut -d. -f1))"
  done
  echo "scan_shift: $run: chain lists $tile_chains$([ "$run" = array ] && echo " $array_chains")"

  # Trace the chains in the netlist and compare them with the lists
  echo "scan_shift: $run: tracing the chains with OpenROAD"
  rm -f "$run_dir/expect.hex"
  SCAN_LEVEL=$run SCAN_NETLISTS="${netlists[*]}" SCAN_TILE_CHAINS=$tile_chains \
    SCAN_ARRAY_CHAINS=$array_chains SCAN_EXPECT=$run_dir/expect.hex \
    timeout 1200 openroad -no_init -no_splash -exit -threads 2 tb/scan/scan_trace.tcl 2>&1 \
    | tee "$run_dir/trace.log" | grep --line-buffered -E '^trace: '
  trace_status=${PIPESTATUS[0]}
  if [ $trace_status -ne 0 ]; then
    fail "$run: trace exited with $trace_status (log $run_dir/trace.log)"
  elif ! grep -q '^trace: every chain matches its list' "$run_dir/trace.log"; then
    fail "$run: trace gave no verdict (log $run_dir/trace.log)"
  fi
  if [ ! -s "$run_dir/expect.hex" ]; then
    fail "$run: the trace wrote no expected lengths, so nothing can be simulated"
    continue
  fi

  # Build the simulation unless its inputs are unchanged
  # The chain lists only feed the expected lengths, which the bench reads at run time.
  stamp=$( (verilator --version; echo "${build_options[@]}"; cat tb/scan/scan_shift_$run.* "${bench_files[@]}" "${netlists[@]}") \
    | sha256sum | cut -c1-16)
  binary=$run_dir/obj/V$top
  if [ -x "$binary" ] && [ "$(cat "$run_dir/build.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "scan_shift: $run: netlist and bench unchanged, reusing $binary"
  else
    echo "scan_shift: $run: building with Verilator on 2 threads"
    rm -rf "$run_dir/obj" "$run_dir/build.stamp"
    mapped=("$run_dir/corr_tile_rvt.v")
    map_flavors "$tile_netlist" "${mapped[0]}"
    if [ "$run" = array ]; then
      mapped+=("$run_dir/corr_array_rvt.v")
      map_flavors "$array_netlist" "${mapped[1]}"
    fi
    start=$SECONDS
    timeout 3600 verilator --binary --timing -j 2 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
      --top-module $top --Mdir "$run_dir/obj" "${build_options[@]}" \
      tb/scan/scan_shift_$run.sv "${bench_files[@]}" "${mapped[@]}" > "$run_dir/build.log" 2>&1
    build_status=$?
    rm -f "${mapped[@]}"
    if [ $build_status -ne 0 ] || [ ! -x "$binary" ]; then
      grep -E '%Error' "$run_dir/build.log" | head -5
      fail "$run: Verilator build exited with $build_status (log $run_dir/build.log)"
      continue
    fi
    echo "$stamp" > "$run_dir/build.stamp"
    echo "scan_shift: $run: built in $((SECONDS - start)) s"
  fi

  # Shift through every chain from a random start state
  echo "scan_shift: $run: simulating"
  start=$SECONDS
  timeout 600 "$binary" +expect="$run_dir/expect.hex" +verilator+rand+reset+2 +verilator+seed+1 2>&1 \
    | tee "$run_dir/simulation.log" | grep --line-buffered -E '^scan: |%(Fatal|Error)'
  simulation_status=${PIPESTATUS[0]}
  echo "scan_shift: $run: simulation took $((SECONDS - start)) s"
  if [ $simulation_status -ne 0 ]; then
    fail "$run: simulation exited with $simulation_status (log $run_dir/simulation.log)"
  elif ! grep -q '^scan: PASS' "$run_dir/simulation.log"; then
    fail "$run: simulation gave no PASS line (log $run_dir/simulation.log)"
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "scan_shift: FAIL, ${#failures[@]} of the checks above failed:"
  printf '  %s\n' "${failures[@]}"
  exit 1
fi
echo "scan_shift: PASS ($levels)"

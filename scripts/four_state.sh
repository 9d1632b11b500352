#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/four_state/sim
export XSTATE_BUILD=$build
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
case_file=${1:-}

fail() {
  echo "four_state: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"

# Check the tools and the kit files
for tool in yosys yosys-config iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "missing tool: $tool"
done
kit_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simlib=$(yosys-config --datdir)/simlib.v
for file in "$kit_model" "$simlib" designs/corr_array.json tb/xstate/corr_xstate_tb.sv; do
  [ -f "$file" ] || fail "missing file: $file"
done

# Read the plusargs of a case
plusargs=()
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "missing case file: $case_file"
  while read -r line; do
    case "$line" in
      '' | '#'*) ;;
      +core_reset_cycles=* | +fabric_reset_cycles=* | +run_cycles=* | +unknown_input=* | +readout_context=*)
        plusargs+=("$line") ;;
      *) fail "unparsed line in $case_file: $line" ;;
    esac
  done <"$case_file"
  echo "four_state: case $case_file: ${plusargs[*]}"
fi

# Elaborate the RTL with Yosys
# Icarus 13 cannot compile the RTL as written (unpacked and packed array parameters, and a part-select
# across a packed two-dimensional array), so it simulates the word-level netlist that read_slang elaborates.
echo "four_state: elaborating corr_array with Yosys"
start=$SECONDS
yosys -c tb/xstate/elaborate.tcl >"$build/elaborate.log" 2>&1 \
  || fail "Yosys elaboration failed, see $build/elaborate.log"
grep -q "^End of script" "$build/elaborate.log" && tail -n 1 "$build/corr_array.v" | grep -q endmodule \
  || fail "Yosys did not write the netlist, see $build/elaborate.log"
for list in array_outputs tile_outputs memory_models; do
  [ -s "$build/$list.txt" ] || fail "Yosys wrote an empty or no $build/$list.txt"
done
echo "four_state: elaborated in $((SECONDS - start)) s"

# Take the clock gate model and its latch primitive from the kit
awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } /^endprimitive/ && keep { exit }' \
  "$kit_model" >"$build/kit_icg.v"
awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 } keep { print } /^endmodule/ && keep { exit }' \
  "$kit_model" >>"$build/kit_icg.v"
grep -q "^endprimitive" "$build/kit_icg.v" && grep -q "^endmodule" "$build/kit_icg.v" \
  || fail "ICGx1_ASAP7_75t_R or altos_latch not found in $kit_model"

# Compile with Icarus
mapfile -t memory_models <"$build/memory_models.txt"
[ "${#memory_models[@]}" -gt 0 ] || fail "no memory model found for the macros of designs/corr_array.json"
{
  echo "+timescale+1ns/1ps"
  echo rtl/common/corr_pkg.sv
  echo tb/xstate/corr_xstate_tb.sv
  echo "$build/corr_array.v"
  printf '%s\n' "${memory_models[@]}"
  echo "$build/kit_icg.v"
  echo "$simlib"
} >"$build/files.f"
echo "four_state: compiling with $(iverilog -V 2>&1 | head -n 1)"
start=$SECONDS
iverilog -g2012 -s corr_xstate_tb -o "$build/xstate.vvp" -c "$build/files.f" >"$build/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ -s "$build/compile.log" ]; then
  sed 's/^/   /' "$build/compile.log" | head -n 20
  fail "Icarus compile failed or warned (exit $status), see $build/compile.log"
fi
echo "four_state: compiled in $((SECONDS - start)) s"

# Simulate
echo "four_state: simulating"
start=$SECONDS
timeout 300 vvp -n "$build/xstate.vvp" "${plusargs[@]}" >"$build/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timed out after 300 s"
[ "$status" -ne 0 ] && fail "vvp exited with $status, see $build/sim.log"
echo "four_state: simulated in $((SECONDS - start)) s"

# Read the log, line by line
row='^corr_xstate_tb: ([a-z0-9_.]+) +(clk|hclk) +(control|data:[a-z_]+) +([0-9]+) +([0-9]+)'
row+=' +([0-9.]+|never) +([0-9.]+|-)$'
rows=0
unknown_rows=0
unchecked_controls=""
unchecked_data=""
memory_warnings=0
late_memory_warnings=0
released=0
ended=0
verdict=""
: >"$build/checked_outputs.txt"
while IFS= read -r line; do
  if [[ "$line" =~ $row ]]; then
    echo "$line"
    rows=$((rows + 1))
    [ "${BASH_REMATCH[5]}" -ne 0 ] && unknown_rows=$((unknown_rows + 1))
    if [ "${BASH_REMATCH[4]}" -eq 0 ]; then
      if [ "${BASH_REMATCH[3]}" = control ]; then
        unchecked_controls+=" ${BASH_REMATCH[1]}"
      else
        unchecked_data+=" ${BASH_REMATCH[1]}"
      fi
    fi
    echo "${BASH_REMATCH[1]}" >>"$build/checked_outputs.txt"
  elif [[ "$line" =~ ^corr_xstate_tb:\ (PASS|FAIL)$ ]]; then
    echo "$line"
    verdict=${BASH_REMATCH[1]}
  elif [[ "$line" == "corr_xstate_tb: end of run at "* ]]; then
    echo "$line"
    ended=1
  elif [[ "$line" == "corr_xstate_tb: rst_n released at "* ]]; then
    echo "$line"
    released=1
  elif [[ "$line" == "corr_xstate_tb: "* ]]; then
    echo "$line"
  elif [[ "$line" =~ ^warning:\ ce_in=1,\ we_in\ is\ .*\ in\ fakeram_ ]]; then
    memory_warnings=$((memory_warnings + 1))
    [ "$released" -eq 1 ] && late_memory_warnings=$((late_memory_warnings + 1))
  elif [[ "$line" =~ :\ \$finish\ called\ at\  ]]; then
    :
  else
    fail "unparsed line in $build/sim.log: $line"
  fi
done <"$build/sim.log"

# Judge the run
echo "four_state: memory models saw unknown controls $memory_warnings times," \
  "$late_memory_warnings of them after rst_n release"
[ "$ended" -eq 1 ] || fail "the simulation did not reach its end"
[ -n "$verdict" ] || fail "the testbench printed no verdict"
[ "$rows" -gt 0 ] || fail "the testbench printed no result table"

# Match the rows to the output ports of the netlist
sed 's#^corr_array/##; s#^corr_tile\$corr_array\.\(u_tile[0-9]\)/#\1.#' \
  "$build/array_outputs.txt" "$build/tile_outputs.txt" | sort >"$build/netlist_outputs.txt"
sort -o "$build/checked_outputs.txt" "$build/checked_outputs.txt"
missing=$(comm -23 "$build/netlist_outputs.txt" "$build/checked_outputs.txt")
extra=$(comm -13 "$build/netlist_outputs.txt" "$build/checked_outputs.txt")
[ -z "$missing" ] || fail "outputs without a row in the testbench:" $missing
[ -z "$extra" ] || fail "rows for outputs that the netlist does not have:" $extra
[ -z "$unchecked_controls" ] || fail "control outputs never checked:$unchecked_controls"
[ -z "$unchecked_data" ] || fail "data outputs whose qualifier was never high:$unchecked_data"

[ "$late_memory_warnings" -eq 0 ] || fail "a memory was accessed with unknown controls after reset"
[ "$unknown_rows" -eq 0 ] || fail "$unknown_rows outputs unknown after reset"
[ "$verdict" = PASS ] || fail "the testbench reported a failure"
echo "four_state: $rows outputs checked, none unknown"
echo "FOUR-STATE PASS"

#!/usr/bin/env bash
# Flat array timing

set -uo pipefail
cd "$(dirname "$0")/.."

# Take the inputs, which a run can point elsewhere
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_OUT:-build/flat_timing}
tile_netlist=${TILE_NETLIST:-build/corr_tile/final.v}
top_netlist=${TOP_NETLIST:-build/corr_array/final.v}
tile_spef=${TILE_SPEF:-build/corr_tile/final.spef}
top_spef=${TOP_SPEF:-build/corr_array/final.spef}
func_sdc=${FUNC_SDC:-constraints/corr_array.func.sdc}
shift_sdc=${SHIFT_SDC:-constraints/corr_array.shift.sdc}
tile_views=${TILE_VIEWS:-build/corr_tile/views}
corners="slow fast"
summary=$out/summary.txt
problems=()

# Record a problem as it is found
problem() {
  problems+=("$1")
  echo "flat: problem: $1"
}

# Close the summary, print it and leave with the verdict
finish() {
  {
    echo
    if [ ${#problems[@]} -eq 0 ]; then
      echo "No problems."
    else
      echo "Problems"
      printf '  %s\n' "${problems[@]}"
    fi
  } >>"$summary"
  echo
  cat "$summary"
  echo
  echo "flat: summary in $summary, session logs and reports in $out/sessions"
  if [ ${#problems[@]} -eq 0 ]; then
    echo "flat timing: PASS"
    exit 0
  fi
  echo "flat timing: FAIL, ${#problems[@]} problems"
  exit 1
}

rm -rf "$out/sessions"
mkdir -p "$out/sessions"

# List the inputs with their dates
{
  echo "Flat timing of corr_array with the corr_tile netlist in all eight tiles"
  echo
  for file in "$tile_netlist" "$top_netlist" "$tile_spef" "$top_spef" "$func_sdc" "$shift_sdc" \
    $tile_views/corr_tile_{slow,fast}.lib; do
    if [ -f "$file" ]; then
      printf '  %-52s %s\n' "$file" "$(date -r "$file" '+%Y-%m-%d %H:%M')"
    else
      printf '  %-52s missing\n' "$file"
    fi
  done
} >"$summary"

# Check the tool and the inputs
command -v sta >/dev/null || problem "OpenSTA (sta) is not installed"
for file in scripts/flat_timing.tcl "$tile_netlist" "$top_netlist" "$func_sdc" "$shift_sdc"; do
  [ -f "$file" ] || problem "missing input $file"
done
[ ${#problems[@]} -eq 0 ] || finish

# Read the input slew limit of the tile views
# Every input pin but the clock carries the same max_transition, and that is the limit at each corner.
declare -A slew_limit
for corner in $corners; do
  view=$tile_views/corr_tile_$corner.lib
  if [ ! -f "$view" ]; then
    problem "missing tile view $view"
    continue
  fi
  limits=$(sed -n 's/^ *max_transition : \([0-9.]*\);$/\1/p' "$view" | sort -u)
  count=$(grep -c '^ *max_transition : ' "$view")
  inputs=$(grep -c '^ *direction : input;' "$view")
  if [ -z "$limits" ] || [ "$(echo "$limits" | wc -l)" -ne 1 ]; then
    problem "$view gives no single max_transition on its inputs: '${limits//$'\n'/ }'"
  else
    slew_limit[$corner]=$limits
    echo "flat: $corner tile view limits $count inputs to $limits ps ($inputs input pins and buses in the view)"
  fi
done
[ ${#problems[@]} -eq 0 ] || finish
for file in "$top_spef" "$tile_spef"; do
  if [ ! -f "$file" ]; then
    problem "missing SPEF $file, so this is a dry run without parasitics there"
  fi
done

# Copy the netlists without the physical cells
# Fillers and taps have neither pins nor Liberty, and the tile alone holds about 260,000 of them.
mkdir -p "$out/netlists"
tile_timed=$out/netlists/corr_tile.v
top_timed=$out/netlists/corr_array.v
physical='/^ +(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) [^ ]+ \(\);$/d'
sed -E "$physical" "$tile_netlist" >"$tile_timed"
sed -E "$physical" "$top_netlist" >"$top_timed"
echo "flat: netlists without fillers and taps in $out/netlists"

# Time one mode at one corner in its own session
run_session() {
  local mode=$1 corner=$2 sdc=$3
  local dir=$out/sessions/$mode.$corner
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_DIR=$dir FLAT_SDC=$sdc \
    FLAT_TILE_NETLIST=$tile_timed FLAT_TOP_NETLIST=$top_timed \
    FLAT_TILE_SPEF=$tile_spef FLAT_TOP_SPEF=$top_spef \
    timeout 3600 sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl 2>&1 \
    | tee "$dir/session.log" | grep --line-buffered '^flat: '
  echo "${PIPESTATUS[0]}" >"$dir/status"
}

# Run the sessions one at a time on two threads
# A session holds up to 5.4 GB with the SPEFs of the top and all eight tiles. FLAT_JOBS=2 runs the two
# corners of a mode side by side on one thread each, which is quicker but needs twice the memory.
parallel=${FLAT_JOBS:-1}
threads=$((parallel > 1 ? 1 : 2))
start=$SECONDS
for mode in func shift; do
  sdc=$func_sdc
  [ $mode = shift ] && sdc=$shift_sdc
  echo "flat: $mode mode with $sdc"
  for corner in $corners; do
    run_session $mode $corner "$sdc" &
    [ "$parallel" -gt 1 ] || wait
  done
  wait
done
echo "flat: sessions took $((SECONDS - start)) s"

# Collect the figures of every session
declare -A figures
keys="unmodelled_cells unannotated_top unannotated_tile unannotated_unloaded partial_top partial_tile
  gates gates_open gates_closed registers_top registers_tile unclocked_registers
  clk_reference clk_reference_side clk_reference_ps clk_mean_ps clk_top_mean_ps clk_tile_mean_ps clk_unclocked
  hclk_reference hclk_reference_side hclk_reference_ps hclk_mean_ps hclk_top_mean_ps hclk_tile_mean_ps hclk_unclocked
  setup_wns_ps setup_tns_ps setup_start setup_end hold_wns_ps hold_tns_ps hold_start hold_end
  setup_inside_ps setup_boundary_ps setup_top_ps hold_inside_ps hold_boundary_ps hold_top_ps
  endpoints setup_endpoints hold_endpoints unconstrained held_gate_enables
  tile_pin_slew_ps tile_pin_slew_pin tile_pins_judged tile_pins_held"
sessions=""
for mode in func shift; do
  for corner in $corners; do
    dir=$out/sessions/$mode.$corner
    status=$(cat "$dir/status" 2>/dev/null || echo none)
    if [ "$status" != 0 ]; then
      problem "$mode $corner session ended with status $status, see $dir/session.log"
      grep -m 3 '^Error' "$dir/session.log" | sed 's/^/  /'
      continue
    fi
    while IFS=$'\t' read -r key value; do
      figures[$mode.$corner.$key]=$value
    done <"$dir/figures.txt"
    unread=""
    for key in $keys; do
      value=${figures[$mode.$corner.$key]:-}
      case $key in
        *_start|*_end|*_reference|*_pin) pattern='.' ;;
        *_side) pattern='^(top|tile)$' ;;
        *_wns_ps|*_tns_ps|*_reference_ps|clk_mean_ps|hclk_mean_ps) pattern='^-?[0-9]+\.[0-9]$' ;;
        *_ps) pattern='^(-?[0-9]+\.[0-9]|none)$' ;;
        *) pattern='^[0-9]+$' ;;
      esac
      [[ $value =~ $pattern ]] || unread="$unread $key"
    done
    if [ -n "$unread" ]; then
      problem "$mode $corner figures missing or unreadable:$unread"
      continue
    fi
    sessions="$sessions $mode.$corner"
  done
done

# Judge each session
# A SPEF line that the reader skipped leaves part of a net without parasitics, so any warning about
# a SPEF fails, as do more drivers without full parasitics than the limit.
unannotated_limit=20
negative() {
  awk -v value="$1" 'BEGIN { exit !(value < 0) }'
}
unannotated() {
  echo $((figures[$1.unannotated_top] + figures[$1.unannotated_tile] + figures[$1.partial_top] \
    + figures[$1.partial_tile]))
}
for session in $sessions; do
  label=${session/./ }
  for check in setup hold; do
    value=${figures[$session.${check}_wns_ps]}
    negative "$value" && problem "$label $check WNS $value ps"
  done
  count=$(unannotated $session)
  [ "$count" -le $unannotated_limit ] \
    || problem "$label has $count drivers without full parasitics, above the limit of $unannotated_limit"
  [ "${figures[$session.unmodelled_cells]}" -eq 0 ] \
    || problem "$label has ${figures[$session.unmodelled_cells]} logic cells without a timing model"
  for clock in clk hclk; do
    count=${figures[$session.${clock}_unclocked]}
    [ "$count" -eq 0 ] || problem "$label: $clock reaches $count of its registers with no rising edge"
    [ "${figures[$session.${clock}_reference_side]}" = top ] \
      || problem "$label: the $clock port reference ${figures[$session.${clock}_reference]} is not a register of the top"
  done
  count=${figures[$session.unclocked_registers]}
  [ "$count" -eq 0 ] || problem "$label: $count register clock pins miss a rising or falling clock edge"
  count=${figures[$session.gates_closed]}
  [ "$count" -eq 0 ] || problem "$label: the constraints hold $count clock gates closed"
  if [ "${session%%.*}" = shift ]; then
    count=$((figures[$session.gates] - figures[$session.gates_open]))
    [ "$count" -eq 0 ] || problem "$label: the constraints hold $count of ${figures[$session.gates]} clock gates not open"
  fi
  corner=${session#*.}
  slew=${figures[$session.tile_pin_slew_ps]}
  awk -v slew="$slew" -v limit="${slew_limit[$corner]}" 'BEGIN { exit !(slew > limit) }' \
    && problem "$label: slew $slew ps at tile pin ${figures[$session.tile_pin_slew_pin]}, over the views' limit of ${slew_limit[$corner]} ps"
  [ "${figures[$session.unconstrained]}" -eq 0 ] \
    || problem "$label has ${figures[$session.unconstrained]} unconstrained endpoints"
  count=$(grep -c '^Warning.*\.spef' "$out/sessions/$session/session.log")
  [ "$count" -eq 0 ] || problem "$label: the SPEF reader warned $count times"
done

# Tabulate the figures
row() {
  printf '%-6s %-6s' "$1" "$2"
  shift 2
  printf ' %12s' "$@"
  echo
}
{
  echo
  echo "Slack (ps), drivers without full parasitics and without a load, unconstrained endpoints and the"
  echo "enables of held clock gates, which are constants and untimed"
  row Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" Unannotated "No load" Unconstrained "Held enables"
  for session in $sessions; do
    row ${session/./ } "${figures[$session.setup_wns_ps]}" "${figures[$session.setup_tns_ps]}" \
      "${figures[$session.hold_wns_ps]}" "${figures[$session.hold_tns_ps]}" "$(unannotated $session)" \
      "${figures[$session.unannotated_unloaded]}" "${figures[$session.unconstrained]}" \
      "${figures[$session.held_gate_enables]}"
  done
  echo
  echo "Endpoints with a setup and a hold check, clock gates held open and held closed by the constraints, and"
  echo "register clock pins in the top and in the tiles with those that miss a rising or falling clock edge"
  row Mode Corner Endpoints Setup Hold Gates Open Closed "Top regs" "Tile regs" Unclocked
  for session in $sessions; do
    row ${session/./ } "${figures[$session.endpoints]}" "${figures[$session.setup_endpoints]}" \
      "${figures[$session.hold_endpoints]}" "${figures[$session.gates]}" "${figures[$session.gates_open]}" \
      "${figures[$session.gates_closed]}" "${figures[$session.registers_top]}" "${figures[$session.registers_tile]}" \
      "${figures[$session.unclocked_registers]}"
  done
  echo
  echo "Worst slack (ps) of the paths inside one tile, across a tile boundary and in the top only"
  row Mode Corner "Setup tile" "boundary" "top" "Hold tile" "boundary" "top"
  for session in $sessions; do
    row ${session/./ } "${figures[$session.setup_inside_ps]}" "${figures[$session.setup_boundary_ps]}" \
      "${figures[$session.setup_top_ps]}" "${figures[$session.hold_inside_ps]}" \
      "${figures[$session.hold_boundary_ps]}" "${figures[$session.hold_top_ps]}"
  done
  echo
  echo "Clock arrival (ps) at the port reference pin that the constraints chose, and the mean over all"
  echo "registers, over the top's own registers and over the tiles' registers"
  row Mode Corner Clock Reference "All" "Top" "Tiles"
  for session in $sessions; do
    for clock in clk hclk; do
      row ${session/./ } $clock "${figures[$session.${clock}_reference_ps]}" "${figures[$session.${clock}_mean_ps]}" \
        "${figures[$session.${clock}_top_mean_ps]}" "${figures[$session.${clock}_tile_mean_ps]}"
    done
  done
  echo
  echo "Worst slew (ps) at the tiles' input pins against the tile views' max_transition, with the pins that"
  echo "have a slew and those that the mode holds constant"
  row Mode Corner "Worst slew" Limit Pins Held
  for session in $sessions; do
    row ${session/./ } "${figures[$session.tile_pin_slew_ps]}" "${slew_limit[${session#*.}]}" \
      "${figures[$session.tile_pins_judged]}" "${figures[$session.tile_pins_held]}"
  done
  for session in $sessions; do
    echo "  ${session/./ }: worst at ${figures[$session.tile_pin_slew_pin]}"
  done
  echo
  echo "Port reference pins"
  for session in $sessions; do
    for clock in clk hclk; do
      echo "  ${session/./ } $clock: ${figures[$session.${clock}_reference]}"
    done
  done
  echo
  echo "Worst paths"
  for session in $sessions; do
    for check in setup hold; do
      echo "  ${session/./ } $check: ${figures[$session.${check}_start]} to ${figures[$session.${check}_end]}"
    done
  done
} >>"$summary"
finish

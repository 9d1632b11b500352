#!/usr/bin/env bash
# Timing exceptions of both levels and both modes, with the endpoints each one covers

set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${EXC_OUT_DIR:-build/exceptions}
tile_netlist=${TILE_NETLIST:-build/corr_tile/final.v}
top_netlist=${TOP_NETLIST:-build/corr_array/final.v}
tile_view=${TILE_VIEW:-build/corr_tile/views/corr_tile_slow.lib}
problems=0
# A folder of test constraints can stand in for any of the four files; the others are the committed ones.
case_dir=${EXC_SDC_DIR:-}

fail() {
  echo "exceptions: $*"
  problems=$((problems + 1))
}

command -v sta >/dev/null || { echo "exceptions: OpenSTA (sta) is not installed"; echo "EXCEPTIONS FAIL"; exit 1; }
for file in "$tile_netlist" "$top_netlist" "$tile_view" scripts/exceptions.tcl; do
  [ -f "$file" ] || { echo "exceptions: missing input $file"; echo "EXCEPTIONS FAIL"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/netlists"

# Copy the netlists without the physical cells, which have no timing model
physical='/^ +(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) [^ ]+ \(\);$/d'
sed -E "$physical" "$tile_netlist" >"$out/netlists/corr_tile.v"
sed -E "$physical" "$top_netlist" >"$out/netlists/corr_array.v"

# One session for each level and mode
for level in corr_tile corr_array; do
  for mode in func shift; do
    table=$out/$level.$mode.tsv
    sdc=constraints/$level.$mode.sdc
    if [ -n "$case_dir" ] && [ -f "$case_dir/$level.$mode.sdc" ]; then
      sdc=$case_dir/$level.$mode.sdc
    fi
    EXC_LEVEL=$level EXC_MODE=$mode EXC_SDC=$sdc EXC_OUT=$table \
      EXC_NETLIST=$out/netlists/$level.v EXC_TILE_VIEW=$tile_view \
      timeout 1800 sta -no_init -no_splash -exit scripts/exceptions.tcl >"$out/$level.$mode.log" 2>&1
    status=$?
    grep '^exceptions: ' "$out/$level.$mode.log"
    if [ $status -ne 0 ] || [ ! -f "$table" ]; then
      fail "$level $mode session ended with status $status, see $out/$level.$mode.log"
      grep -m 3 '^Error' "$out/$level.$mode.log"
      continue
    fi
    inside=$(sed -n 's/^inside_one_clock\t//p' "$table")
    [[ $inside =~ ^[0-9]+$ ]] || { fail "$table has no count of endpoints inside one clock"; continue; }
    [ "$inside" -eq 0 ] || fail "$level $mode: $inside endpoints of exceptions lie inside one clock"
    awk -F'\t' '$1 == "exception" && $4 == 0 { print "exceptions: '"$level $mode"': no endpoint for line " $2 ": " $3 }' "$table" \
      | while read -r line; do echo "$line"; done
    count=$(awk -F'\t' '$1 == "exception" && $4 == 0' "$table" | wc -l)
    [ "$count" -eq 0 ] || fail "$level $mode: $count exceptions cover no endpoint"
  done
done

if [ $problems -eq 0 ]; then
  echo "exceptions: tables in $out"
  echo "EXCEPTIONS PASS"
else
  echo "EXCEPTIONS FAIL, $problems problems"
  exit 1
fi

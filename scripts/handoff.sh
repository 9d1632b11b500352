#!/usr/bin/env bash
# Hand-off views

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"

# Collect one file, and stop on a missing one
take() {
  local level=$1 file=$2
  [ -f "$file" ] || { echo "handoff: missing $file"; exit 1; }
  mkdir -p "$out/$level"
  cp "$file" "$out/$level/"
  echo "handoff: $level/$(basename "$file")"
}

# Collect the tile
for file in final.gds final.v final.spef final.def views/corr_tile.lef views/insertion.txt \
    views/corr_tile_slow.lib views/corr_tile_fast.lib views/corr_tile_typical.lib; do
  take corr_tile "build/corr_tile/$file"
done
take corr_tile flow/corr_tile/pin_order.txt

# Collect the array
for file in final.gds final.v final.spef final.def views/corr_array.lef \
    views/corr_array_slow.lib views/corr_array_fast.lib; do
  take corr_array "build/corr_array/$file"
done

# Collect the constraints of both levels
for level in corr_tile corr_array; do
  for mode in func shift; do
    take "$level" "constraints/$level.$mode.sdc"
  done
done

echo "handoff: views of both levels in $out"

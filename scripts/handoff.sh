#!/usr/bin/env bash
# Hand-off views

set -euo pipefail
cd "$(dirname "$0")/.."

# Take the sources, which a run can point elsewhere
tile_build=${TILE_BUILD:-build/corr_tile}
array_build=${ARRAY_BUILD:-build/corr_array}
tile_views=${TILE_VIEWS:-$tile_build/views}
array_views=${ARRAY_VIEWS:-$array_build/views}
out=${HANDOFF_DIR:-build/handoff}
rm -rf "$out"

# Collect one file, and stop on a missing one
take() {
  local level=$1 file=$2
  [ -f "$file" ] || { echo "handoff: missing $file"; exit 1; }
  mkdir -p "$out/$level"
  cp "$file" "$out/$level/"
  echo "handoff: $level/$(basename "$file") from $file"
}

# Collect the tile
for file in final.gds final.v final.spef final.def; do
  take corr_tile "$tile_build/$file"
done
for file in corr_tile.lef insertion.txt corr_tile_slow.lib corr_tile_typical.lib corr_tile_fast.lib; do
  take corr_tile "$tile_views/$file"
done
take corr_tile flow/corr_tile/pin_order.txt

# Collect the array
for file in final.gds final.v final.spef final.def; do
  take corr_array "$array_build/$file"
done
for file in corr_array.lef corr_array_slow.lib corr_array_typical.lib corr_array_fast.lib; do
  take corr_array "$array_views/$file"
done

# Collect the constraints of both levels
for level in corr_tile corr_array; do
  for mode in func shift; do
    take "$level" "constraints/$level.$mode.sdc"
  done
done

# Record the checksums
(cd "$out" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum >SHA256SUMS)
echo "handoff: views of both levels in $out, checksums in $out/SHA256SUMS"

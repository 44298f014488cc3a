#!/usr/bin/env bash
# Hand-off views of every level

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${HANDOFF_VIEWS:-build/views}
written=${HANDOFF_SDC:-build/handoff_work}
sensor=${HANDOFF_SENSOR:-views}
out=${HANDOFF_OUT:-build/handoff}
name=handoff
failures=()

say() {
  echo "$name: $*"
}

# Start from an empty folder, so that no view of an earlier run is left
rm -rf "$out"
mkdir -p "$out"
say "views $views, partition constraints $written, sensor $sensor, into $out"

# Copy one view and add it to the manifest, or note why it cannot be
collect() {
  local source=$1 target=$2 size
  if [ ! -e "$source" ]; then
    failures+=("missing $source")
    say "missing $source"
    return
  fi
  if [ ! -s "$source" ]; then
    failures+=("empty $source")
    say "empty $source"
    return
  fi
  mkdir -p "$(dirname "$out/$target")"
  if ! cp "$source" "$out/$target"; then
    failures+=("could not copy $source")
    say "could not copy $source"
    return
  fi
  size=$(stat -c %s "$out/$target")
  if [ "$size" != "$(stat -L -c %s "$source")" ]; then
    failures+=("$target is $size bytes, its source $source is not")
    return
  fi
  printf '%12d  %s\n' "$size" "$target" | tee -a "$out/MANIFEST.partial"
}

# Collect each level's layout, abstract, models, netlist, parasitics, constraints and pin table
for level in tlbi_slice tlbi_root tlbi_top; do
  collect "$views/$level/$level.gds" "$level/$level.gds"
  collect "$views/$level/$level.lef" "$level/$level.lef"
  for corner in ss tt ff; do
    collect "$views/$level/${level}_$corner.lib" "$level/${level}_$corner.lib"
  done
  collect "$views/$level/$level.v" "$level/$level.v"
  for corner in ss tt ff; do
    collect "$views/$level/${level}_$corner.spef" "$level/${level}_$corner.spef"
  done
  collect "$views/$level/${level}_pins.txt" "$level/${level}_pins.txt"
done

# Take the partitions' constraints by mode as written here, and the budgets that their models came from
for level in tlbi_slice tlbi_root; do
  for mode in func shift; do
    collect "$written/$level/${level}_$mode.sdc" "$level/${level}_$mode.sdc"
  done
  collect "$views/$level/$level.sdc" "$level/${level}_model.sdc"
done
for file in tlbi_top_func.sdc tlbi_top_shift.sdc tlbi_top_model.sdc; do
  collect "$views/tlbi_top/$file" "tlbi_top/$file"
done

# Add the sensor's views
level=thermal_droop_sensor
collect "$sensor/$level.lef" "$level/$level.lef"
for corner in ss tt ff; do
  collect "$sensor/${level}_$corner.lib" "$level/${level}_$corner.lib"
done
collect "$sensor/$level.v" "$level/$level.v"

# Write the manifest only when every view is there
if [ "${#failures[@]}" -ne 0 ]; then
  rm -f "$out/MANIFEST.partial"
  for failure in "${failures[@]}"; do
    say "failed: $failure"
  done
  say "${#failures[@]} of the views missing or empty, no manifest written"
  say FAIL
  exit 1
fi
mv "$out/MANIFEST.partial" "$out/MANIFEST"
count=$(wc -l < "$out/MANIFEST")
bytes=$(awk '{ total += $1 } END { print total }' "$out/MANIFEST")
say "$count views, $((bytes / 1048576)) MB, listed in $out/MANIFEST"
say PASS

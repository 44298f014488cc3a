#!/usr/bin/env bash
# Hand-off views of every level

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${HANDOFF_VIEWS:-build/views}
written=${HANDOFF_SDC:-build/handoff_work}
sensor=${HANDOFF_SENSOR:-views}
out=${HANDOFF_OUT:-build/handoff}
release=${HANDOFF_RELEASE:-1.0}
reference=${HANDOFF_REFERENCE:-views/release_$release}
name=handoff
failures=()

say() {
  echo "$name: $*"
}

# Start from an empty folder, so that no view of an earlier run is left
rm -rf "$out"
mkdir -p "$out"
say "views $views, partition constraints $written, sensor $sensor, into $out"

# Note a file that is missing or empty
present() {
  local file=$1
  if [ ! -e "$file" ]; then
    failures+=("missing $file")
    say "missing $file"
    return 1
  fi
  if [ ! -s "$file" ]; then
    failures+=("empty $file")
    say "empty $file"
    return 1
  fi
}

# Copy one view and add it to the manifest, or note why it cannot be
collect() {
  local source=$1 target=$2 size line
  present "$source" || return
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
  if ! line=$(scripts/view_digest.py "$out/$target"); then
    failures+=("no digest of $target")
    say "no digest of $target"
    return
  fi
  printf '%12d  %s  %s\n' "$size" "${line%% *}" "$target" | tee -a "$out/MANIFEST.partial"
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

# Compare the slice's views by digest
say "comparing with release $release in $reference"
digests=$reference/tlbi_slice.digests
collected() {
  awk -v target="$1" '$3 == target { print $2 }' "$out/MANIFEST.partial" 2> /dev/null
}
if present "$digests"; then
  for target in tlbi_slice/tlbi_slice.gds tlbi_slice/tlbi_slice.lef tlbi_slice/tlbi_slice_ss.lib \
    tlbi_slice/tlbi_slice_tt.lib tlbi_slice/tlbi_slice_ff.lib tlbi_slice/tlbi_slice.v; do
    expected=$(awk -v target="$target" '!/^#/ && $2 == target { print $1 }' "$digests")
    actual=$(collected "$target")
    if ! [[ $expected =~ ^[0-9a-f]{64}$ ]]; then
      failures+=("no release $release digest of $target in $digests")
      say "$target: no release $release digest in $digests"
    elif [ -z "$actual" ]; then
      failures+=("$target not collected, so not compared with release $release")
      say "$target: not collected, so not compared"
    elif [ "$actual" = "$expected" ]; then
      say "$target: same as release $release"
    else
      failures+=("$target differs from release $release")
      say "$target: differs from release $release (digest ${actual:0:16}, release $release ${expected:0:16})"
    fi
  done
fi

# Compare the top's pin table by bus
target=tlbi_top/tlbi_top_pins.txt
pins_reference=$reference/tlbi_top_pins.txt
pin_rows() {
  awk '!/^#/ && NF == 10 && $2 ~ /^[0-9]+$/' "$1"
}
if present "$pins_reference"; then
  if [ -z "$(pin_rows "$pins_reference")" ]; then
    failures+=("no pin rows in $pins_reference")
    say "$target: no pin rows in $pins_reference"
  elif [ -z "$(collected "$target")" ]; then
    failures+=("$target not collected, so not compared with release $release")
    say "$target: not collected, so not compared"
  elif grep -v '^#' "$pins_reference" | cmp -s - "$out/$target"; then
    say "$target: same as release $release"
  else
    buses=$(awk 'FNR == NR { reference[$1] = $0; next }
      { table[$1] = $0 }
      END {
        for (bus in reference) {
          if (!(bus in table)) print bus " missing"
          else if (table[bus] != reference[bus]) print bus
        }
        for (bus in table) if (!(bus in reference)) print bus " added"
      }' <(pin_rows "$pins_reference") <(pin_rows "$out/$target") | sort | paste -s -d ',' | sed 's/,/, /g')
    failures+=("$target differs from release $release in ${buses:-its header or summary line}")
    say "$target: differs from release $release in ${buses:-its header or summary line}"
  fi
fi

# Write the manifest only when nothing failed
if [ "${#failures[@]}" -ne 0 ]; then
  rm -f "$out/MANIFEST.partial"
  for failure in "${failures[@]}"; do
    say "failed: $failure"
  done
  say "no manifest written, ${#failures[@]} failed"
  say FAIL
  exit 1
fi
mv "$out/MANIFEST.partial" "$out/MANIFEST"
count=$(wc -l < "$out/MANIFEST")
bytes=$(awk '{ total += $1 } END { print total }' "$out/MANIFEST")
say "$count views, $((bytes / 1048576)) MB, listed in $out/MANIFEST"
say PASS

#!/usr/bin/env bash
# Hand-off views of every level

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${HANDOFF_VIEWS:-build/views}
written=${HANDOFF_SDC:-build/handoff_work}
sensor=${HANDOFF_SENSOR:-views}
out=${HANDOFF_OUT:-build/handoff}
release=${HANDOFF_RELEASE:-1.1}
reference=${HANDOFF_REFERENCE:-views/release_$release}
declare -A databases=(
  [tlbi_slice]=${HANDOFF_SLICE_ODB:-}
  [tlbi_root]=${HANDOFF_ROOT_ODB:-}
  [tlbi_top]=${HANDOFF_TOP_ODB:-}
)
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

# Write each level's pin shapes and outline: the partitions' pins from their abstracts as handed off, the
# top's from its final database, and every outline from the final database
tables=$(mktemp -d)
trap 'rm -rf "$tables"' EXIT
for level in tlbi_slice tlbi_root tlbi_top; do
  database=${databases[$level]}
  abstract=
  if [ -z "$database" ]; then
    failures+=("no final database of $level named, so its pins are not compared")
    say "$level: no final database named"
    continue
  fi
  present "$database" || continue
  if [ "$level" != tlbi_top ]; then
    abstract=$out/$level/$level.lef
    if [ ! -s "$abstract" ]; then
      failures+=("$level/$level.lef not collected, so its pins are not compared")
      say "$level: abstract not collected, so its pins are not compared"
      continue
    fi
  fi
  say "$level: pin shapes from ${abstract:-$database}, outline from $database"
  if ! PIN_TABLE_ODB=$database PIN_TABLE_LEF=$abstract PIN_TABLE_OUT=$tables/${level}_pin_shapes.txt \
    timeout 1800 openroad -no_splash -threads 1 -exit scripts/pin_table.tcl > "$tables/$level.log" 2>&1 ||
    ! grep -q '^PIN TABLE: ' "$tables/${level}_pin_shapes.txt" 2> /dev/null; then
    failures+=("no pin table of $level")
    say "$level: no pin table, the last lines of its log:"
    tail -n 5 "$tables/$level.log"
    continue
  fi
  collect "$tables/${level}_pin_shapes.txt" "$level/${level}_pin_shapes.txt"
done

# Compare every level's pin shapes and outline with the release's, row by row
say "comparing pins and outline with release $release in $reference"
table_rows() {
  awk '!/^#/ && NF' "$1"
}
for level in tlbi_slice tlbi_root tlbi_top; do
  target=$level/${level}_pin_shapes.txt
  expected=$reference/${level}_pin_shapes.txt
  present "$expected" || continue
  if ! grep -q '^pin ' "$expected"; then
    failures+=("no pin rows in $expected")
    say "$target: no pin rows in $expected"
    continue
  fi
  if [ ! -s "$out/$target" ]; then
    failures+=("$target not written, so not compared with release $release")
    say "$target: not written, so not compared"
    continue
  fi
  if cmp -s <(table_rows "$expected") <(table_rows "$out/$target"); then
    say "$target: same as release $release ($(tail -n 1 "$out/$target" | sed 's/^PIN TABLE: //'))"
    continue
  fi

  # Name the outline rows and the pins that differ
  differences=$(awk '
    $1 == "pin" { key = $2 } $1 != "pin" { key = $1 } $1 == "PIN" { key = "pin count" }
    FNR == NR { expected[key] = expected[key] $0 "\n"; next }
    { actual[key] = actual[key] $0 "\n" }
    END {
      for (key in expected) {
        if (!(key in actual)) print key " missing"
        else if (actual[key] != expected[key]) print key
      }
      for (key in actual) if (!(key in expected)) print key " added"
    }' <(table_rows "$expected") <(table_rows "$out/$target") | sort)
  count=$(printf '%s\n' "$differences" | grep -c .)
  listed=$(printf '%s\n' "$differences" | head -n 8 | paste -s -d ',' | sed 's/,/, /g')
  [ "$count" -gt 8 ] && listed="$listed and $((count - 8)) more"
  failures+=("$target differs from release $release in $listed")
  say "$target: differs from release $release in $listed, first rows (< release $release, > this build):"
  diff <(table_rows "$expected") <(table_rows "$out/$target") | grep '^[<>]' | head -n 8
done

# Write the manifest and the views' digests only when nothing failed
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
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
  commit="$commit with uncommitted changes"
fi
{
  echo "# Digests of the hand-off views of commit $commit, GDS time stamps ignored"
  awk '{ print $2 "  " $3 }' "$out/MANIFEST"
} > "$out/DIGESTS"
count=$(wc -l < "$out/MANIFEST")
bytes=$(awk '{ total += $1 } END { print total }' "$out/MANIFEST")
say "$count views, $((bytes / 1048576)) MB, listed in $out/MANIFEST, digests in $out/DIGESTS"
say PASS

#!/usr/bin/env bash
# Hand-off collection on bad inputs

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${HANDOFF_CASES_OUT:-build/handoff_cases}
views=${HANDOFF_VIEWS:-build/views}
written=${HANDOFF_SDC:-build/handoff_work}
sensor=${HANDOFF_SENSOR:-views}
release=${HANDOFF_RELEASE:-1.1}
reference=${HANDOFF_REFERENCE:-views/release_$release}
slice_database=${HANDOFF_SLICE_ODB:-}
root_database=${HANDOFF_ROOT_ODB:-}
top_database=${HANDOFF_TOP_ODB:-}
rm -rf "$build"
mkdir -p "$build"

say() {
  echo "handoff cases: $*"
}

# Check the good inputs before any case is made from them
for input in "$views" "$written" "$sensor" "$reference" "$slice_database" "$root_database" "$top_database"; do
  if [ -z "$input" ] || [ ! -e "$input" ]; then
    say "the good input '$input' is missing, so no case can be made"
    say FAIL
    exit 1
  fi
done

# Copy the good inputs into a case's folder as links, so that one view can be removed or emptied alone
copy_inputs() {
  local folder=$1
  mkdir -p "$folder/views" "$folder/written" "$folder/sensor" "$folder/reference"
  cp -rs "$(readlink -f "$views")/." "$folder/views/"
  cp -rs "$(readlink -f "$written")/." "$folder/written/"
  cp -rs "$(readlink -f "$sensor")/." "$folder/sensor/"
  cp -rs "$(readlink -f "$reference")/." "$folder/reference/"
}

# Replace a linked view with an empty file
empty_view() {
  local file=$1
  [ -L "$file" ] || return 1
  rm "$file"
  : > "$file"
}

# Change one pin's rectangles in a linked abstract: move them by dx and dy um, or put them on another layer
edit_abstract_pin() {
  local file=$1 pin=$2 dx=$3 dy=$4 layer=${5:-} source
  [ -L "$file" ] || return 1
  source=$(readlink -f "$file")
  rm "$file"
  awk -v pin="$pin" -v dx="$dx" -v dy="$dy" -v layer="$layer" '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "LAYER" && layer != "" { sub(/LAYER [^ ;]+/, "LAYER " layer) }
    inside && $1 == "RECT" {
      $0 = sprintf("        RECT %.3f %.3f %.3f %.3f ;", $2 + dx, $3 + dy, $4 + dx, $5 + dy)
    }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }' "$source" > "$file" || return 1
  ! cmp -s "$source" "$file"
}

# Make a linked abstract one row (0.27 um) taller
grow_abstract() {
  local file=$1 source
  [ -L "$file" ] || return 1
  source=$(readlink -f "$file")
  rm "$file"
  awk '$1 == "SIZE" && !grown { $0 = sprintf("  SIZE %s BY %.3f ;", $2, $4 + 0.27); grown = 1 } { print }' \
    "$source" > "$file" || return 1
  ! cmp -s "$source" "$file"
}

# Write a copy of the top's final database with one pin moved onto the north edge at the same x
move_top_pin_north() {
  local database=$1 pin=$2 copy=$3
  cat > "$copy.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set bterm [\$block findBTerm $pin]
set bpin [lindex [\$bterm getBPins] 0]
set box [lindex [\$bpin getBoxes] 0]
set layer [\$box getTechLayer]
set x0 [\$box xMin]
set x1 [\$box xMax]
set height [expr {[\$box yMax] - [\$box yMin]}]
set top [[\$block getDieArea] yMax]
odb::dbBox_destroy \$box
odb::dbBox_create \$bpin \$layer \$x0 [expr {\$top - \$height}] \$x1 \$top
write_db $copy
TCL
  openroad -no_splash -threads 1 -exit "$copy.tcl" > "$copy.log" 2>&1 && [ -s "$copy" ]
}

# Make each case's inputs, and the message by which it must fail
prepare() {
  local name=$1 folder=$build/$1
  copy_inputs "$folder"
  export HANDOFF_VIEWS=$folder/views HANDOFF_SDC=$folder/written HANDOFF_SENSOR=$folder/sensor HANDOFF_OUT=$folder/out
  export HANDOFF_REFERENCE=$folder/reference HANDOFF_RELEASE=$release
  export HANDOFF_SLICE_ODB=$slice_database HANDOFF_ROOT_ODB=$root_database HANDOFF_TOP_ODB=$top_database
  case $name in
    missing_liberty)
      rm "$folder/views/tlbi_root/tlbi_root_tt.lib" || return 1
      expected="failed: missing $folder/views/tlbi_root/tlbi_root_tt.lib"
      ;;
    empty_abstract)
      empty_view "$folder/views/tlbi_top/tlbi_top.lef" || return 1
      expected="failed: empty $folder/views/tlbi_top/tlbi_top.lef"
      ;;
    empty_shift_constraints)
      empty_view "$folder/written/tlbi_slice/tlbi_slice_shift.sdc" || return 1
      expected="failed: empty $folder/written/tlbi_slice/tlbi_slice_shift.sdc"
      ;;
    missing_sensor_model)
      rm "$folder/sensor/thermal_droop_sensor.v" || return 1
      expected="failed: missing $folder/sensor/thermal_droop_sensor.v"
      ;;
    moved_slice_pin)
      edit_abstract_pin "$folder/views/tlbi_slice/tlbi_slice.lef" lookup_req_valid 0.048 0 || return 1
      expected="failed: tlbi_slice/tlbi_slice_pin_shapes.txt differs from release $release in lookup_req_valid"
      ;;
    root_pin_layer)
      edit_abstract_pin "$folder/views/tlbi_root/tlbi_root.lef" tree_valid 0 0 M4 || return 1
      expected="failed: tlbi_root/tlbi_root_pin_shapes.txt differs from release $release in tree_valid"
      ;;
    top_pin_edge)
      move_top_pin_north "$(readlink -f "$top_database")" lookup1_req_valid "$folder/tlbi_top.odb" || return 1
      export HANDOFF_TOP_ODB=$folder/tlbi_top.odb
      expected="failed: tlbi_top/tlbi_top_pin_shapes.txt differs from release $release in lookup1_req_valid"
      ;;
    slice_outline)
      grow_abstract "$folder/views/tlbi_slice/tlbi_slice.lef" || return 1
      expected="failed: tlbi_slice/tlbi_slice_pin_shapes.txt differs from release $release in die"
      ;;
    missing_top_database)
      export HANDOFF_TOP_ODB=$folder/tlbi_top.odb
      expected="failed: missing $folder/tlbi_top.odb"
      ;;
    missing_release_table)
      rm "$folder/reference/tlbi_root_pin_shapes.txt" || return 1
      expected="failed: missing $folder/reference/tlbi_root_pin_shapes.txt"
      ;;
  esac
  echo "$expected" > "$folder/expected.txt"
}

# Run the good inputs first, because a case must not fail only with a message that they give too.
# Each run's copied views are removed after it, to keep the disk free.
say "good inputs: started"
HANDOFF_VIEWS=$views HANDOFF_SDC=$written HANDOFF_SENSOR=$sensor HANDOFF_REFERENCE=$reference HANDOFF_RELEASE=$release \
  HANDOFF_SLICE_ODB=$slice_database HANDOFF_ROOT_ODB=$root_database HANDOFF_TOP_ODB=$top_database \
  HANDOFF_OUT=$build/good/out scripts/handoff.sh > "$build/good.log" 2>&1
rm -rf "$build/good/out"
say "good inputs: $(grep -c ": same as release $release " "$build/good.log") pin tables the same as release $release"
say "good inputs, for reference: $(tail -n 1 "$build/good.log")"

# Run one case and keep its verdict
run_case() {
  local name=$1 folder=$build/$1
  if ! prepare "$name"; then
    echo "its bad input could not be made" > "$folder/verdict.txt"
    return
  fi
  scripts/handoff.sh > "$folder/run.log" 2>&1
  local status=$?
  local expected
  expected=$(cat "$folder/expected.txt")
  if [ "$status" -eq 0 ]; then
    echo "passed, but must fail" > "$folder/verdict.txt"
  elif [ -e "$folder/out/MANIFEST" ]; then
    echo "failed, but wrote a manifest" > "$folder/verdict.txt"
  elif ! grep -q -F -- "$expected" "$folder/run.log"; then
    echo "failed, but without '$expected'" > "$folder/verdict.txt"
  elif grep -q -F -- "$expected" "$build/good.log"; then
    echo "failed with '$expected', which the good inputs give too" > "$folder/verdict.txt"
  else
    echo "failed as expected: $(grep -m 1 -F -- "$expected" "$folder/run.log")" > "$folder/verdict.txt"
  fi
  rm -rf "$folder/out" "$folder/tlbi_top.odb"
  say "$name: $(cat "$folder/verdict.txt")"
}

names="missing_liberty empty_abstract empty_shift_constraints missing_sensor_model moved_slice_pin root_pin_layer
  top_pin_edge slice_outline missing_top_database missing_release_table"
for name in $names; do
  say "$name: started"
  run_case "$name"
done

# Pass only if the good inputs passed and every case failed for its own reason
passed=1
if [ "$(tail -n 1 "$build/good.log")" != "handoff: PASS" ]; then
  say "the good inputs did not pass"
  passed=0
fi
for name in $names; do
  if ! grep -q '^failed as expected' "$build/$name/verdict.txt" 2> /dev/null; then
    say "$name did not fail as it must: $(cat "$build/$name/verdict.txt" 2> /dev/null || echo "no verdict")"
    passed=0
  fi
done
if [ "$passed" -eq 1 ]; then
  say PASS
else
  say FAIL
  exit 1
fi

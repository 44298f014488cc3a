#!/usr/bin/env bash
# Hand-off collection on bad inputs

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${HANDOFF_CASES_OUT:-build/handoff_cases}
views=${HANDOFF_VIEWS:-build/views}
written=${HANDOFF_SDC:-build/handoff_work}
sensor=${HANDOFF_SENSOR:-views}
reference=${HANDOFF_REFERENCE:-views/release_1.0}
rm -rf "$build"
mkdir -p "$build"

say() {
  echo "handoff cases: $*"
}

# Check the good inputs before any case is made from them
for folder in "$views" "$written" "$sensor" "$reference"; do
  if [ ! -d "$folder" ]; then
    say "the good input $folder is missing, so no case can be made"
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

# Replace a linked view with an edited copy, which must differ from it
edit_view() {
  local file=$1 expression=$2 source
  [ -L "$file" ] || return 1
  source=$(readlink -f "$file")
  rm "$file"
  sed -e "$expression" "$source" > "$file" || return 1
  ! cmp -s "$source" "$file"
}

# Move a one-bit bus by 1 um along its edge in a linked pin table
move_pin() {
  local file=$1 bus=$2 x moved
  x=$(awk -v bus="$bus" '$1 == bus && $2 == 1 { print $5 }' "$file")
  [ -n "$x" ] || return 1
  moved=$(awk -v x="$x" 'BEGIN { printf "%.2f", x + 1 }')
  edit_view "$file" "/^$bus /s/$x/$moved/g"
}

# Make each case's inputs, and the message by which it must fail
prepare() {
  local name=$1 folder=$build/$1
  copy_inputs "$folder"
  export HANDOFF_VIEWS=$folder/views HANDOFF_SDC=$folder/written HANDOFF_SENSOR=$folder/sensor HANDOFF_OUT=$folder/out
  export HANDOFF_REFERENCE=$folder/reference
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
    changed_slice_liberty)
      edit_view "$folder/views/tlbi_slice/tlbi_slice_ss.lib" \
        '0,/capacitance : [0-9]/s/capacitance : \([0-9]\)/capacitance : 1\1/' || return 1
      expected="failed: tlbi_slice/tlbi_slice_ss.lib differs from release 1.0"
      ;;
    moved_top_pin)
      move_pin "$folder/views/tlbi_top/tlbi_top_pins.txt" lookup1_req_valid || return 1
      expected="failed: tlbi_top/tlbi_top_pins.txt differs from release 1.0 in lookup1_req_valid"
      ;;
    missing_release_digests)
      rm "$folder/reference/tlbi_slice.digests" || return 1
      expected="failed: missing $folder/reference/tlbi_slice.digests"
      ;;
  esac
  echo "$expected" > "$folder/expected.txt"
}

# Run the good inputs first, because a case must not fail only with a message that they give too.
# Each run's copied views are removed after it, to keep the disk free.
say "good inputs: started"
HANDOFF_VIEWS=$views HANDOFF_SDC=$written HANDOFF_SENSOR=$sensor HANDOFF_REFERENCE=$reference \
  HANDOFF_OUT=$build/good/out scripts/handoff.sh > "$build/good.log" 2>&1
rm -rf "$build/good/out"
say "good inputs: $(grep -c ': same as release 1.0$' "$build/good.log") views the same as release 1.0"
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
  rm -rf "$folder/out"
  say "$name: $(cat "$folder/verdict.txt")"
}

names="missing_liberty empty_abstract empty_shift_constraints missing_sensor_model changed_slice_liberty moved_top_pin
  missing_release_digests"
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

#!/usr/bin/env bash
# Model comparison on bad inputs

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases=tests/cases/top_model_compare
build=${MODEL_CASES_OUT:-build/model_compare_cases}
views=${MODEL_VIEWS:-build/views/tlbi_top}
flat=${MODEL_FLAT:-build/flat}
flat_tt=${MODEL_FLAT_TT:-build/flat_tt}
rm -rf "$build"
mkdir -p "$build"

say() {
  echo "top model compare cases: $*"
}

# Check the good inputs before any case is made from them
for file in "$views/tlbi_top_ss.lib" "$views/tlbi_top_tt.lib" "$views/tlbi_top_ff.lib" "$flat/func_ss/boundary.rpt" \
  "$flat_tt/func_tt/boundary.rpt" "$flat/func_ff/boundary.rpt"; do
  if [ ! -f "$file" ]; then
    say "the good input $file is missing, so no case can be made"
    say FAIL
    exit 1
  fi
done

# Copy the good inputs into a case's folder
copy_inputs() {
  local folder=$1
  mkdir -p "$folder/views" "$folder/flat/func_ss" "$folder/flat/func_ff" "$folder/flat_tt/func_tt"
  cp "$views/tlbi_top_ss.lib" "$views/tlbi_top_tt.lib" "$views/tlbi_top_ff.lib" "$folder/views/"
  cp "$flat/func_ss/boundary.rpt" "$folder/flat/func_ss/"
  cp "$flat/func_ff/boundary.rpt" "$folder/flat/func_ff/"
  cp "$flat_tt/func_tt/boundary.rpt" "$folder/flat_tt/func_tt/"
}

# Shift some arcs of one model, and check that the shift took
shift_arcs() {
  local file=$1 pins=$2 related=$3 type=$4 shift=$5 count
  awk -v pin="$pins" -v related="$related" -v type="$type" -v shift="$shift" -f $cases/shift_arcs.awk \
    "$file" > "$file.shifted" 2> "$file.count" || return 1
  count=$(cat "$file.count")
  [ "${count:-0}" -gt 0 ] || return 1
  mv "$file.shifted" "$file"
}

# Make each case's inputs, and the message by which it must fail
prepare() {
  local name=$1 folder=$build/$1
  copy_inputs "$folder"
  export MODEL_VIEWS=$folder/views MODEL_FLAT=$folder/flat MODEL_FLAT_TT=$folder/flat_tt MODEL_OUT=$folder/out
  case $name in
    early_output_arcs)
      shift_arcs "$folder/views/tlbi_top_ss.lib" '^fill_ready$' clk rising_edge -100 || return 1
      expected="failed: fill outputs setup at ss: the model reads"
      ;;
    early_hold_arcs)
      shift_arcs "$folder/views/tlbi_top_ff.lib" '^h' hclk hold_rising -50 || return 1
      expected="failed: ahb_lite inputs hold at ff: the model reads"
      ;;
    late_typical_arcs)
      shift_arcs "$folder/views/tlbi_top_tt.lib" '^lookup2_' clk rising_edge 60 || return 1
      expected="failed: lookup2 outputs hold at tt: the model reads"
      ;;
    missing_typical_group)
      grep -v '^slack fill ' "$flat_tt/func_tt/boundary.rpt" > "$folder/flat_tt/func_tt/boundary.rpt"
      expected="failed: fill inputs setup at tt: flat has no line"
      ;;
    missing_group)
      grep -v '^slack sync_completion ' "$flat/func_ff/boundary.rpt" > "$folder/flat/func_ff/boundary.rpt"
      expected="failed: sync_completion inputs hold at ff: flat has no line"
      ;;
    no_flat_path)
      sed -i 's/^slack lookup2 outputs setup [-0-9.]* /slack lookup2 outputs setup none /' "$folder/flat/func_ss/boundary.rpt"
      grep -q '^slack lookup2 outputs setup none ' "$folder/flat/func_ss/boundary.rpt" || return 1
      expected="failed: lookup2 outputs setup at ss: flat has no path"
      ;;
    unparsed_line)
      sed -i 's/^\(slack command_link outputs setup [-0-9.]*\) /\1x /' "$folder/flat/func_ss/boundary.rpt"
      grep -q '^slack command_link outputs setup [-0-9.]*x ' "$folder/flat/func_ss/boundary.rpt" || return 1
      expected="not understood: slack command_link outputs setup"
      ;;
    unmatched_port)
      sed -i '1i unmatched fill inputs fill_tag[*]' "$folder/flat/func_ff/boundary.rpt"
      expected="no port matches fill_tag[*] of the fill inputs"
      ;;
    missing_reference)
      grep -v '^reference clk ' "$flat/func_ss/boundary.rpt" > "$folder/flat/func_ss/boundary.rpt"
      expected="gives no reference arrival for clk"
      ;;
    missing_model)
      rm "$folder/views/tlbi_top_ff.lib"
      expected="failed: missing $folder/views/tlbi_top_ff.lib"
      ;;
  esac
  echo "$expected" > "$folder/expected.txt"
}

# Run the good inputs first, because a case must not fail only with a message that they give too
say "good inputs: started"
MODEL_VIEWS=$views MODEL_FLAT=$flat MODEL_FLAT_TT=$flat_tt MODEL_OUT=$build/good/out scripts/top_model_compare.sh > "$build/good.log" 2>&1
say "good inputs, for reference: $(tail -n 1 "$build/good.log")"

# Run one case and keep its verdict
run_case() {
  local name=$1 folder=$build/$1
  if ! prepare "$name"; then
    echo "its bad input could not be made" > "$folder/verdict.txt"
    return
  fi
  scripts/top_model_compare.sh > "$folder/run.log" 2>&1
  local status=$?
  local expected
  expected=$(cat "$folder/expected.txt")
  if [ "$status" -eq 0 ]; then
    echo "passed, but must fail" > "$folder/verdict.txt"
  elif ! grep -q -F -- "$expected" "$folder/run.log"; then
    echo "failed, but without '$expected'" > "$folder/verdict.txt"
  elif grep -q -F -- "$expected" "$build/good.log"; then
    echo "failed with '$expected', which the good inputs give too" > "$folder/verdict.txt"
  else
    echo "failed as expected: $(grep -m 1 -F -- "$expected" "$folder/run.log")" > "$folder/verdict.txt"
  fi
  say "$name: $(cat "$folder/verdict.txt")"
}

names="early_output_arcs early_hold_arcs late_typical_arcs missing_typical_group missing_group no_flat_path unparsed_line unmatched_port missing_reference missing_model"
for name in $names; do
  say "$name: started"
  run_case "$name"
done

# Pass only if every case failed for its own reason
passed=1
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

#!/usr/bin/env bash
# Flat timing on bad inputs

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases=tests/cases/flat_timing
build=${FLAT_CASES_OUT:-build/flat/cases}
slice=${FLAT_SLICE:-build/signoff/tlbi_slice}
partition=${FLAT_ROOT:-build/signoff/tlbi_root}
top=${FLAT_TOP:-build/signoff/tlbi_top}
func_sdc="constraints/tlbi_top_func.sdc constraints/tlbi_top_crossings.sdc"
rm -rf "$build"
mkdir -p "$build"

say() {
  echo "flat timing cases: $*"
}

# Mirror a level's folder as links, so that one file can be replaced
mirror() {
  local from=$1 to=$2 file
  mkdir -p "$to/layout" "$to/parasitics"
  for file in "$from"/layout/final.v "$from"/parasitics/*.spef; do
    if [ ! -f "$file" ]; then
      say "the good input $file is missing, so no case can be made"
      exit 1
    fi
    ln -s "$(realpath "$file")" "$to/${file#"$from"/}"
  done
}

# Make each case's inputs, and the message by which it must fail
prepare() {
  local name=$1 folder=$build/$1
  mkdir -p "$folder"
  export FLAT_SLICE=$slice FLAT_ROOT=$partition FLAT_TOP=$top FLAT_SDC=$func_sdc FLAT_OUT=$folder/out
  case $name in
    missing_spef)
      mirror "$slice" "$folder/slice"
      rm "$folder/slice/parasitics/SS.spef"
      FLAT_SLICE=$folder/slice
      expected="failed: missing $folder/slice/parasitics/SS.spef"
      ;;
    black_box)
      mirror "$partition" "$folder/root"
      rm "$folder/root/layout/final.v"
      sed 's/^module tlbi_root\b/module tlbi_root_renamed/' "$partition/layout/final.v" > "$folder/root/layout/final.v"
      grep -q '^module tlbi_root_renamed' "$folder/root/layout/final.v" || return 1
      FLAT_ROOT=$folder/root
      expected="failed: black box tlbi_root"
      ;;
    unannotated_net)
      # Drop the first net of the root that has a plainly named driver and a load. The report of
      # unannotated nets must then list that driver, by its name in the SPEF's name map.
      mirror "$partition" "$folder/root"
      rm "$folder/root/parasitics/SS.spef"
      awk '
        /^\*NAME_MAP/ { mapping = 1; print; next }
        mapping && /^\*[0-9]+ / { names[$1] = $2; print; next }
        mapping { mapping = 0 }
        /^\*D_NET/ { block = $0 "\n"; inside = 1; driver = ""; load = 0; net = $2; next }
        inside && /^\*I [^\/\\]+:[^ ]+ O( |$)/ { driver = $2 }
        inside && /^\*I .* I( |$)/ { load = 1 }
        inside { block = block $0 "\n" }
        inside && /^\*END/ {
          inside = 0
          if (!dropped && driver != "" && load) {
            dropped = net
            split(driver, parts, ":")
            listed = ((parts[1] in names) ? names[parts[1]] : parts[1]) "/" parts[2]
            next
          }
          printf "%s", block
          next
        }
        !inside { print }
        END { if (dropped) print dropped, listed > "/dev/stderr" }
      ' "$partition/parasitics/SS.spef" > "$folder/root/parasitics/SS.spef" 2> "$folder/dropped.txt"
      read -r net driver < "$folder/dropped.txt"
      [ -n "${driver:-}" ] || return 1
      FLAT_ROOT=$folder/root
      expected="unannotated nets or loads"
      echo " u_root/$driver" > "$folder/listed.txt"
      ;;
    unmatched_name)
      FLAT_SDC="$func_sdc $cases/unmatched_name.sdc"
      expected="failed: constraints: Warning"
      ;;
    module_pin)
      FLAT_SDC="$func_sdc $cases/module_pin.sdc"
      expected="failed: constraints name the module pin u_root/tree_valid"
      ;;
    command_error)
      FLAT_SDC="$func_sdc $cases/command_error.sdc"
      expected="invalid command name \"set_clock_uncertanity\""
      ;;
    tight_clock)
      sed 's/-name clk -period 1000 /-name clk -period 500 /' constraints/tlbi_top_func.sdc > "$folder/tlbi_top_func.sdc"
      grep -q -- '-name clk -period 500 ' "$folder/tlbi_top_func.sdc" || return 1
      FLAT_SDC="$folder/tlbi_top_func.sdc constraints/tlbi_top_crossings.sdc"
      expected="failed: setup slack"
      ;;
    station_offset)
      # Set the limit far below any offset that the clock trees give, so that every partition is over it
      export FLAT_STATION_OFFSET=-1000
      expected="failed: station_offset: u_slice0: worst"
      ;;
  esac
  echo "$expected" > "$folder/expected.txt"
}

# Run one case at func and ss, and keep its verdict
run_case() {
  local name=$1 folder=$build/$1
  if ! prepare "$name"; then
    echo "its bad input could not be made" > "$folder/verdict.txt"
    return
  fi
  scripts/flat_timing.sh func ss > "$folder/run.log" 2>&1
  local status=$?
  local expected
  expected=$(cat "$folder/expected.txt")
  if [ "$status" -eq 0 ]; then
    echo "passed, but must fail" > "$folder/verdict.txt"
  elif ! grep -q -F -- "$expected" "$folder/run.log"; then
    echo "failed, but without '$expected'" > "$folder/verdict.txt"
  elif [ -f "$folder/listed.txt" ] && ! grep -q -x -F -f "$folder/listed.txt" "$folder/out/annotation.rpt"; then
    echo "failed, but $(cat "$folder/listed.txt") is not reported unannotated" > "$folder/verdict.txt"
  else
    echo "failed as expected: $(grep -m 1 -F -- "$expected" "$folder/run.log")" > "$folder/verdict.txt"
  fi
  say "$name: $(cat "$folder/verdict.txt")"
}

# Two cases at a time, one thread each
names="missing_spef black_box command_error unannotated_net unmatched_name module_pin tight_clock station_offset"
running=0
for name in $names; do
  say "$name: started"
  run_case "$name" &
  running=$((running + 1))
  if [ "$running" -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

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

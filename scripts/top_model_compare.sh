#!/usr/bin/env bash
# Top timing model against flat timing

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
views=${MODEL_VIEWS:-build/views/tlbi_top}
flat=${MODEL_FLAT:-build/flat}
flat_tt=${MODEL_FLAT_TT:-build/flat_tt}
out=${MODEL_OUT:-build/model_compare}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export MODEL_SDC=${MODEL_SDC:-constraints/tlbi_top_func.sdc}
name="top model compare"

say() {
  echo "$name: $*"
}

# Start from an empty folder, so that no report of an earlier run is left
rm -rf "$out"
mkdir -p "$out"
for tool in sta tclsh; do
  if ! command -v $tool > /dev/null; then
    say "$tool is not installed"
    say FAIL
    exit 1
  fi
done
say "model $views, flat reports $flat and $flat_tt"

# Time the model at SS, TT and FF side by side, one thread each
session() {
  local corner=$1 reports=$2
  MODEL_CORNER=$corner MODEL_LIBRARY=$views/tlbi_top_$corner.lib MODEL_FLAT_REPORT=$reports/func_$corner/boundary.rpt \
    MODEL_OUT=$out/$corner sta -no_init -no_splash -threads 1 -exit scripts/top_model_timing.tcl \
    > "$out/$corner.log" 2>&1
  echo $? > "$out/$corner.exit"
}
say "timing the model at ss, tt and ff"
session ss "$flat" &
session tt "$flat_tt" &
session ff "$flat" &
wait

# Accept a session only on a clean exit that printed its verdict last
sessions=1
for corner in ss tt ff; do
  grep "^top model $corner: " "$out/$corner.log"
  if [ "$(cat "$out/$corner.exit")" != 0 ] || [ "$(tail -n 1 "$out/$corner.log")" != "top model $corner: PASS" ]; then
    say "the $corner session failed (exit $(cat "$out/$corner.exit")), see $out/$corner.log"
    tail -n 5 "$out/$corner.log"
    sessions=0
  fi
done
if [ "$sessions" -eq 0 ]; then
  say FAIL
  exit 1
fi

# Compare group by group
tclsh scripts/top_model_compare.tcl "$flat/func_ss/boundary.rpt" "$flat_tt/func_tt/boundary.rpt" \
  "$flat/func_ff/boundary.rpt" "$out/ss/boundary.rpt" "$out/tt/boundary.rpt" "$out/ff/boundary.rpt" "$out/compare.txt"

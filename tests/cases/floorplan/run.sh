#!/usr/bin/env bash
# Floorplan check cases

set -u -o pipefail
cd "$(dirname "$0")/../../.."
for name in CHECK_DESIGN CHECK_ODB CHECK_VARS; do
  if [ -z "${!name:-}" ]; then
    echo "floorplan cases: $name is not set"
    echo "FLOORPLAN CASES FAIL"
    exit 1
  fi
done
out=${FLOORPLAN_CASES_OUT:-build/targets/floorplan_cases}
script=scripts/check_floorplan.tcl
rm -rf "$out"
mkdir -p "$out"

# Each case, and the failure that the check must give for it
cases=(
  "spare_on_chain|FAIL: chain 0 passes the spare register spare_"
  "spare_scan_enable|FAIL: spare register spare_[^ ]* has scan_en on SE"
  "loose_flop|FAIL: 1 scan flops are on no chain"
)

# Skip the spare cases unless the build placed spare clusters (SPARE_CELLS=1), since they edit a spare register
if [ "${SPARE_CELLS:-0}" = 0 ]; then
  skipped=()
  kept=()
  for entry in "${cases[@]}"; do
    if [[ $entry == spare_* ]]; then
      skipped+=("${entry%%|*}")
    else
      kept+=("$entry")
    fi
  done
  cases=("${kept[@]}")
  echo "SKIP: floorplan cases ${skipped[*]}, SPARE_CELLS is 0, so the build places no spare registers"
fi
if [ "${#cases[@]}" -eq 0 ]; then
  echo "floorplan cases: no case to run"
  echo "FLOORPLAN CASES FAIL"
  exit 1
fi

# The good database must pass, so that each failure below comes from its edit
echo "floorplan cases: checking the good database $CHECK_ODB"
openroad -no_splash -threads 1 -exit "$script" > "$out/good.log" 2>&1
if ! grep -q "^FLOORPLAN CHECK PASS$" "$out/good.log"; then
  grep -E "^FAIL" "$out/good.log" | head -5
  echo "floorplan cases: the good database does not pass, see $out/good.log"
  echo "FLOORPLAN CASES FAIL"
  exit 1
fi
grep -E "spare registers off them" "$out/good.log"

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  log=$out/$name.log
  openroad -no_splash -threads 1 -exit tests/cases/floorplan/$name.tcl > "$log" 2>&1
  status=$?
  seen=$(grep -E -m1 "$expected" "$log")
  if [ "$status" -ne 0 ] && [ -n "$seen" ]; then
    echo "  ok   $name: $seen"
  else
    tail -2 "$log"
    echo "  FAIL $name did not fail with '$expected' (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FLOORPLAN CASES FAIL: $failed of ${#cases[@]}"
  exit 1
fi
echo "FLOORPLAN CASES PASS: ${#cases[@]} cases"

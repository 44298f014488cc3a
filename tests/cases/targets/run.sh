#!/bin/bash
# Target check cases

set -u
cd "$(dirname "$0")/../../.."
flow=${TARGETS_FLOW:-build/flow}
out=build/targets/cases
script=scripts/check_targets.tcl
cases=0
failed=0

# Report a case that did not fail as it should
miss() {
  echo "  FAIL $1"
  failed=$((failed + 1))
}

# A subset can be run, for example TARGETS_LEVELS="slice root" TARGETS_CASES="spare_*"
levels=${TARGETS_LEVELS:-slice root top}
pattern=${TARGETS_CASES:-*}

# Spare clusters are off unless the build placed them (SPARE_CELLS=1). The check then leaves out the spare
# targets, so their cases are skipped.
export SPARE_CELLS=${SPARE_CELLS:-0}
skipped=0

for level in $levels; do
  stage_variable=TARGETS_STAGE_$level
  stage=${!stage_variable:-${TARGETS_STAGE:-6_final}}
  variant_variable=FINAL_VARIANT_$level
  variant=${!variant_variable:-base}
  export CHECK_DESIGN=tlbi_$level
  export CHECK_ODB=$flow/$level/results/asap7/tlbi_$level/$variant/$stage.odb
  export CHECK_FLOORPLAN_ODB=$flow/$level/results/asap7/tlbi_$level/base/2_floorplan.odb
  export CHECK_SUMMARY=$flow/$level/reports/asap7/tlbi_$level/$variant/${stage/5_1_grt/5_grt}_summary.rpt
  mkdir -p "$out/$level"

  # Check the good database first, so that each case can be held to a target that passes there
  echo "$level: $CHECK_ODB"
  openroad -no_splash -threads 1 -exit "$script" > "$out/$level/good.log" 2>&1
  if ! grep -q '^TARGETS ' "$out/$level/good.log"; then
    tail -3 "$out/$level/good.log"
    miss "$level: the check did not run on the good database"
    continue
  fi

  spare_cases=()
  for case in tests/cases/targets/$level/$pattern.tcl; do
    [ -f "$case" ] || continue
    name=$(basename "$case" .tcl)
    target=${name%%.*}
    if [ "$SPARE_CELLS" = 0 ] && [[ $target == spare_* ]]; then
      spare_cases+=("$level/$name")
      continue
    fi
    log=$out/$level/$name.log
    cases=$((cases + 1))
    openroad -no_splash -threads 1 -exit "$case" > "$log" 2>&1
    status=$?
    before=$(grep -E "^[A-Z]+ +$target( |$)" "$out/$level/good.log" | head -1)
    after=$(grep -E "^FAIL +$target( |$)" "$log" | head -1)
    if [ $status -eq 0 ]; then
      miss "$level/$name: the check passed"
    elif [ -z "$after" ]; then
      tail -2 "$log"
      miss "$level/$name: the check stopped without failing $target"
    elif [[ ! $before =~ ^(PASS|REPORT) ]]; then
      echo "  good: ${before:-no line for $target}"
      miss "$level/$name: $target does not pass on the good database, so the case shows nothing"
    else
      echo "  ok   $level/$name: $after"
    fi
  done
  if [ ${#spare_cases[@]} -gt 0 ]; then
    echo "  SKIP ${spare_cases[*]}: SPARE_CELLS is 0, so the build places no spare clusters"
    skipped=$((skipped + ${#spare_cases[@]}))
  fi
done

if [ $cases -eq 0 ]; then
  echo "TARGET CASES FAIL: no case run of those matching '$pattern' in $levels ($skipped skipped)"
  exit 1
fi
if [ $failed -gt 0 ]; then
  echo "TARGET CASES FAIL: $failed of $cases"
  exit 1
fi
echo "TARGET CASES PASS: $cases cases, $skipped skipped"

#!/usr/bin/env bash
# Credit proofs on copies with planted faults

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases_dir=tests/cases/root_credit
build=${PROOF_CASES_BUILD:-build/proof_cases/root_credit}

# Each case, the task it runs and the assertion that must fail
cases=(
  "no_credit_rule|slice0|assert \(outstanding \+ SUM_W'\(sent\) <= "
  "sender_nine_credits|slice0|assert \(credit \+ returned \+ outstanding |assert \(credit <= "
  "no_root_bound|top|assert \(slice_outstanding \+ SUM_W'\(slice_valid\[slice\]\) <= "
  "station_credit_no_reset|top|assert \(root_outstanding == |assert \(root_outstanding \+ SUM_W'\(root_sent\) != "
)

rm -rf "$build"
mkdir -p "$build"

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  task=${rest%%|*}
  expected=${rest#*|}
  copy=$build/$name

  # Patch a copy of the proof's sources
  mkdir -p "$copy/tb" "$copy/formal"
  cp -r rtl "$copy/rtl"
  cp -r tb/cells tb/macros "$copy/tb/"
  cp -r formal/root_credit "$copy/formal/"
  if ! patch -s -p1 -d "$copy" < "$cases_dir/$name.patch" > "$copy/patch.log" 2>&1; then
    echo "root credit cases: $name does not apply, see $copy/patch.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the case's task, which must give a counterexample from reset on the expected assertion
  echo "root credit cases: $name ($task)"
  PROOF_SOURCE=$copy PROOF_BUILD=$copy/proof PROOF_TASKS=$task PROOF_TIME_LIMIT=${PROOF_TIME_LIMIT:-600} \
    formal/root_credit/run.sh > "$copy/run.log" 2>&1
  status=$?
  result=$(grep -oE "^root credit proof: $task [A-Z]+" "$copy/run.log" | awk '{print $5}')
  trace=$(grep -E -m1 "^  counterexample trace \[basecase\]: " "$copy/run.log")
  seen=$(grep -E -m1 "^  tlbi_[a-z_]+_proof.sv:[0-9]+: ($expected)" "$copy/run.log")
  if [ "$status" -ne 0 ] && [ "$result" = FAIL ] && [ -n "$trace" ] && [ -n "$seen" ]; then
    echo "root credit cases: $name fails as it must, with a trace from reset, at ${seen#  }"
  else
    echo "root credit cases: $name did not fail from reset on the expected assertion (exit $status, result '${result:-none}'), see $copy/run.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "root credit cases: FAIL ($failed of ${#cases[@]} cases did not fail as they must)"
  exit 1
fi
echo "root credit cases: PASS (every case fails as it must)"

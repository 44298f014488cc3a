#!/usr/bin/env bash
# SYNC tracker proof on copies with planted faults

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases_dir=tests/cases/sync_tracker
build=${PROOF_CASES_BUILD:-build/proof_cases/sync_tracker}

# Each case, and the assertion that must fail
cases=(
  "no_ack_rule|assert \(unanswered <= |assert \(order_count == ack_count"
  "ack_register_no_reset|assert \(order_count == ack_count"
)

rm -rf "$build"
mkdir -p "$build"

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}
  copy=$build/$name

  # Patch a copy of the proof's sources
  mkdir -p "$copy/tb" "$copy/formal"
  cp -r rtl "$copy/rtl"
  cp -r tb/cells tb/macros "$copy/tb/"
  cp -r formal/sync_tracker "$copy/formal/"
  if ! patch -s -p1 -d "$copy" < "$cases_dir/$name.patch" > "$copy/patch.log" 2>&1; then
    echo "sync tracker cases: $name does not apply, see $copy/patch.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the first slice's proof, which must fail on the expected assertion
  echo "sync tracker cases: $name"
  PROOF_SOURCE=$copy PROOF_BUILD=$copy/proof PROOF_TASKS=slice0 PROOF_TIME_LIMIT=${PROOF_TIME_LIMIT:-600} \
    formal/sync_tracker/run.sh > "$copy/run.log" 2>&1
  status=$?
  result=$(grep -oE "^sync tracker proof: slice0 [A-Z]+" "$copy/run.log" | awk '{print $5}')
  seen=$(grep -E -m1 "^  tlbi_root_sync_proof.sv:[0-9]+: ($expected)" "$copy/run.log")
  if [ "$status" -ne 0 ] && { [ "$result" = FAIL ] || [ "$result" = UNKNOWN ]; } && [ -n "$seen" ]; then
    echo "sync tracker cases: $name fails as it must ($result) at ${seen#  }"
  else
    echo "sync tracker cases: $name did not fail on the expected assertion (exit $status, result '${result:-none}'), see $copy/run.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "sync tracker cases: FAIL ($failed of ${#cases[@]} cases did not fail as they must)"
  exit 1
fi
echo "sync tracker cases: PASS (every case fails as it must)"

#!/usr/bin/env bash
# SYNC acknowledgement proofs on copies with planted faults

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases_dir=tests/cases/slice_sync_ack
build=${PROOF_CASES_BUILD:-build/proof_cases/slice_sync_ack}

# Each case, the task it runs and the assertion that must fail
cases=(
  "walker_double_ack|slice|assert \(!\(sync_pending & tree_sync_ack\)\)|assert \(unanswered == "
  "fifo_head_flag_stale|slice|assert \(empty \| \(head_sync == "
  "no_credit_rule|slice|assert \(credits_used <= "
  "walker_credit_on_sync|slice|assert \(credits_used \+ SUM_W'\(tree_valid\) != "
  "station_ack_no_reset|station|assert \(root_sync_ack\[slice\] == "
  "no_slice_rule|top|assert \(unanswered \+ SUM_W'\(sync_sent\) != "
  "station_ack_no_reset|top|assert \(unanswered == slice_unanswered |assert \(unanswered \+ SUM_W'\(sync_sent\) != "
  "station_ack_twice|top|assert \(unanswered == slice_unanswered |assert \(unanswered \+ SUM_W'\(sync_sent\) != "
)

rm -rf "$build"
mkdir -p "$build"

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  rest=${entry#*|}
  task=${rest%%|*}
  expected=${rest#*|}
  copy=$build/${name}_$task

  # Patch a copy of the proof's sources
  mkdir -p "$copy/tb" "$copy/formal"
  cp -r rtl "$copy/rtl"
  cp -r tb/cells tb/macros "$copy/tb/"
  cp -r formal/slice_sync_ack "$copy/formal/"
  if ! patch -s -p1 -d "$copy" < "$cases_dir/$name.patch" > "$copy/patch.log" 2>&1; then
    echo "slice sync ack cases: $name does not apply, see $copy/patch.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the case's task, which must give a counterexample from reset on the expected assertion
  echo "slice sync ack cases: $name ($task)"
  PROOF_SOURCE=$copy PROOF_BUILD=$copy/proof PROOF_TASKS=$task PROOF_TIME_LIMIT=${PROOF_TIME_LIMIT:-600} \
    formal/slice_sync_ack/run.sh > "$copy/run.log" 2>&1
  status=$?
  result=$(grep -oE "^slice sync ack proof: $task [A-Z]+" "$copy/run.log" | awk '{print $6}')
  trace=$(grep -E -m1 "^  counterexample trace \[basecase\]: " "$copy/run.log")
  seen=$(grep -E -m1 "^  tlbi_[a-z_]+_proof.sv:[0-9]+: ($expected)" "$copy/run.log")
  if [ "$status" -ne 0 ] && [ "$result" = FAIL ] && [ -n "$trace" ] && [ -n "$seen" ]; then
    echo "slice sync ack cases: $name fails as it must, with a trace from reset, at ${seen#  }"
  else
    echo "slice sync ack cases: $name did not fail from reset on the expected assertion (exit $status, result '${result:-none}'), see $copy/run.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "slice sync ack cases: FAIL ($failed of ${#cases[@]} cases did not fail as they must)"
  exit 1
fi
echo "slice sync ack cases: PASS (every case fails as it must)"

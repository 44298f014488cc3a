#!/usr/bin/env bash
# Late-synchronizer runs on RTL without the crossings' extra stages

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases_dir=tests/cases/sync_late
build=${SYNC_LATE_CASES_BUILD:-build/sync_late_cases}

# Each case, and the error that the runs must give for it
cases=(
  "receive_toggle_stage|sensor: the sensor saw SENSOR_CFG [0-9a-f]+, written just before hresetn"
  "status_ack_stage|ahb: SENSOR reads 80000000 after rst_n pulse"
)

rm -rf "$build"
mkdir -p "$build"

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}

  # Patch a copy of the RTL
  mkdir -p "$build/$name"
  cp -r rtl "$build/$name/rtl"
  if ! patch -s -p1 -d "$build/$name" < "$cases_dir/$name.patch" > "$build/$name/patch.log" 2>&1; then
    echo "sync-late cases: $name does not apply, see $build/$name/patch.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the late-synchronizer runs, which must fail with the expected error
  echo "sync-late cases: $name"
  tests/sync_late/run.sh "$build/$name/rtl" "$build/$name/runs" > "$build/$name/runs.log" 2>&1
  status=$?
  grep -E "^sync-late: .* FAIL " "$build/$name/runs.log" | sed 's/^sync-late: /  /'
  seen=$(grep -E -m1 "$expected" "$build/$name/runs.log")
  if [ "$status" -eq 1 ] && [ -n "$seen" ]; then
    echo "sync-late cases: $name fails as it must: ${seen#*ERROR }"
  else
    echo "sync-late cases: $name did not fail with '$expected' (exit $status), see $build/$name/runs.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "sync-late cases: FAIL ($failed of ${#cases[@]} cases did not fail as they must)"
  exit 1
fi
echo "sync-late cases: PASS (every case fails as it must)"

#!/usr/bin/env bash
# Root testbench on RTL copies with planted faults

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
cases_dir=tests/cases/root_bench
build=${ROOT_BENCH_CASES_BUILD:-build/root_bench_cases}

# Each case, and the error that its runs must give
cases=(
  "sync_three_acks|done: SYNC [0-9a-f]+ completed with acknowledgements"
)

# Take the root's files from its design file and the runs from its sign-off configuration
if ! rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/tlbi_root.json"))["files"]))'); then
  echo "root bench cases: cannot read designs/tlbi_root.json"
  exit 1
fi
if ! runs=$(python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/tlbi_root.toml", "rb"))["extra_bench"][0]["plusargs"]))'); then
  echo "root bench cases: cannot read the extra bench's runs from signoff/tlbi_root.toml"
  exit 1
fi
mapfile -t runs <<< "$runs"

rm -rf "$build"
mkdir -p "$build"

# Build the bench on one copy of the RTL and run every run, printing the number of failed runs
build_and_run() {
  local copy=$1
  local sources=()
  for file in $rtl_files; do
    sources+=("$copy/$file")
  done
  sources+=(tb/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v tb/tlbi_root_tb.sv)
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module tlbi_root_tb -Mdir "$copy/obj" -o tlbi_root_tb "${sources[@]}" > "$copy/build.log" 2>&1; then
    echo "build failed"
    return
  fi
  local failed=0
  for run in "${runs[@]}"; do
    local name
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=,]/_/g')
    # shellcheck disable=SC2086
    "$copy/obj/tlbi_root_tb" $run +period_ns=1 > "$copy/$name.log" 2>&1
    if ! grep -q "^BENCH PASS" "$copy/$name.log"; then
      failed=$((failed + 1))
    fi
  done
  echo "$failed"
}

# Check the clean copy first, so that a failure below comes from the fault
echo "root bench cases: clean RTL, ${#runs[@]} runs"
mkdir -p "$build/clean"
cp -r rtl "$build/clean/rtl"
clean=$(build_and_run "$build/clean")
if [ "$clean" != "0" ]; then
  echo "root bench cases: the clean RTL gives '$clean' failed runs, see $build/clean"
  echo "root bench cases: FAIL"
  exit 1
fi

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}

  # Patch a copy of the RTL
  mkdir -p "$build/$name"
  cp -r rtl "$build/$name/rtl"
  if ! patch -s -p1 -d "$build/$name" < "$cases_dir/$name.patch" > "$build/$name/patch.log" 2>&1; then
    echo "root bench cases: $name does not apply, see $build/$name/patch.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the bench, which must fail with the expected error
  echo "root bench cases: $name"
  count=$(build_and_run "$build/$name")
  seen=$(grep -E -h -m1 "^ERROR .*$expected" "$build/$name"/*.log | head -1)
  if [ "$count" != "build failed" ] && [ "$count" -gt 0 ] && [ -n "$seen" ]; then
    echo "root bench cases: $name fails as it must, in $count of ${#runs[@]} runs: ${seen#ERROR }"
  else
    echo "root bench cases: $name did not fail with '$expected' ($count failed runs), see $build/$name"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "root bench cases: FAIL ($failed of ${#cases[@]} cases did not fail as they must)"
  exit 1
fi
echo "root bench cases: PASS (every case fails as it must)"

#!/usr/bin/env bash
# Scan shift check on broken netlists

set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: tests/cases/scan_shift/run.sh SLICE_NETLIST"
  echo "The netlist is a Verilog file, or a database (.odb) to write one from."
  exit 2
fi
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
good=$1
cases_dir=tests/cases/scan_shift
build=${SCAN_CASES_BUILD:-build/scan/cases}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${SCAN_THREADS:-2}

# Each case, and the failure that the check must give for it
cases=(
  "broken_si|chain 0 stops after 99 flops"
  "skipped_flop|chain 0 forks after 99 flops"
  "swapped_ends|chain 0 ends on scan_out\[1\], not on scan_out\[0\]"
  "synchronizer_end|chain 1 ends on the synchronizer first stage"
  "scan_enable_low|FAIL chain 1 has [0-9]+ of [0-9]+ bits wrong"
  "spare_on_chain|chain 0 passes the spare register spare_[^ ]* after 10 flops"
  "spare_scan_enable|spare register spare_[^ ]* has scan_en on SE"
)

fail() {
  echo "scan-shift cases: $*"
  echo "scan-shift cases: FAIL"
  exit 1
}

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
  echo "SKIP: scan-shift cases ${skipped[*]}, SPARE_CELLS is 0, so the build places no spare registers"
fi
[ "${#cases[@]}" -gt 0 ] || fail "no case to run"

rm -rf "$build"
mkdir -p "$build"

# The good netlist must pass, so that each failure below comes from its edit
[ -f "$good" ] || fail "missing netlist $good"
echo "scan-shift cases: checking the good netlist $good"
if ! scripts/scan_shift.sh tlbi_slice "$build/good" "$good" > "$build/good.log" 2>&1; then
  tail -5 "$build/good.log"
  fail "the good netlist does not pass, see $build/good.log"
fi

# A database was written out as Verilog by the good run, and the cases start from that
case "$good" in
  *.odb) good=$build/good/netlists/0_$(basename "$good" .odb).v ;;
esac

failed=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  expected=${entry#*|}

  # Make the bad netlist from the good one
  mkdir -p "$build/$name"
  CASE_GOOD=$good CASE_DESIGN=tlbi_slice CASE_CHAINS=$build/good/chain_flops.txt \
    CASE_EDIT=$cases_dir/$name.tcl CASE_NETLIST=$build/$name/tlbi_slice.v \
    openroad -no_splash -threads "$threads" -exit $cases_dir/edit.tcl > "$build/$name/edit.log" 2>&1
  if [ $? -ne 0 ] || ! grep -q "^case: wrote" "$build/$name/edit.log"; then
    echo "scan-shift cases: $name could not be made, see $build/$name/edit.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the check, which must fail with the expected message
  echo "scan-shift cases: $name"
  scripts/scan_shift.sh tlbi_slice "$build/$name/check" "$build/$name/tlbi_slice.v" > "$build/$name/check.log" 2>&1
  status=$?
  seen=$(grep -E -m1 "$expected" "$build/$name/check.log")
  if [ "$status" -eq 1 ] && [ -n "$seen" ]; then
    echo "scan-shift cases: $name fails as it must: ${seen#scan-shift: }"
  else
    echo "scan-shift cases: $name did not fail with '$expected' (exit $status), see $build/$name/check.log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  fail "$failed of ${#cases[@]} cases did not fail as they must"
fi
echo "scan-shift cases: PASS, every case fails"

#!/usr/bin/env bash
# Flat timing of one mode and corner

set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/flat_timing.sh MODE CORNER   (func or shift, ss, tt or ff)"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLAT_MODE=$1
export FLAT_CORNER=$2
export FLAT_OUT=${FLAT_OUT:-build/flat/${FLAT_MODE}_${FLAT_CORNER}}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
name="flat timing $FLAT_MODE $FLAT_CORNER"

# Start from an empty folder, so that no report of an earlier run is left
rm -rf "$FLAT_OUT"
mkdir -p "$FLAT_OUT"
if ! command -v sta > /dev/null; then
  echo "$name: sta is not installed"
  echo "$name: FAIL"
  exit 1
fi

# Run one session on one thread, with its time and peak memory
echo "$name: slice ${FLAT_SLICE:-build/signoff/tlbi_slice}, root ${FLAT_ROOT:-build/signoff/tlbi_root}, top ${FLAT_TOP:-build/signoff/tlbi_top}"
/usr/bin/time -f "%e %M" -o "$FLAT_OUT/usage.txt" \
  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl 2>&1 | tee "$FLAT_OUT/flat_timing.log"
status=$?
verdict=$(tail -n 1 "$FLAT_OUT/flat_timing.log")
read -r seconds kilobytes < <(tail -n 1 "$FLAT_OUT/usage.txt")
echo "$name: ${seconds:-?} s, peak $((${kilobytes:-0} / 1024)) MB" | tee -a "$FLAT_OUT/flat_timing.log"

# Pass only on a clean exit that printed the verdict last
if [ "$status" -ne 0 ] || [ "$verdict" != "$name: PASS" ]; then
  if [ "$verdict" != "$name: FAIL" ]; then
    echo "$name: sta stopped with exit $status" | tee -a "$FLAT_OUT/flat_timing.log"
    echo "$name: FAIL" | tee -a "$FLAT_OUT/flat_timing.log"
  fi
  exit 1
fi

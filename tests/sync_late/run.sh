#!/usr/bin/env bash
# Crossing runs with late synchronizers

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=${2:-build/sync_late}
seeds=(${SYNC_LATE_SEEDS:-1 2 3 4 5 6})
percent=${SYNC_LATE_PERCENT:-50}
model=tb/models/tlbi_sync_late.sv

runs=(
  "+test=reset_clk"
  "+test=reset_hclk"
  "+test=registers"
  "+test=crossings"
  "+test=crossings +hclk_period_ns=1.5"
)

# Collect sources as the bench does, with the late model in place of the synchronizer
sources=(model/tlbi_model_pkg.sv tb/sensor_stim_pkg.sv "$rtl/tlbi_pkg.sv" "$model")
for file in "$rtl"/*.sv; do
  case "$(basename "$file")" in
    tlbi_pkg.sv | thermal_droop_sensor.sv | tlbi_sync.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(views/thermal_droop_sensor.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v
          tb/cells/ICGx1_ASAP7_75t_R.v tb/tlbi_tb.sv)
if [ ! -f "$rtl/tlbi_sync.sv" ]; then
  echo "sync-late: $rtl has no tlbi_sync.sv to replace"
  echo "sync-late: FAIL"
  exit 1
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "sync-late: missing source $file"
    echo "sync-late: FAIL"
    exit 1
  fi
done

# Build
mkdir -p "$build"
echo "sync-late: building tlbi_tb from $rtl with $model (${#sources[@]} files)"
if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --output-split 4000 --output-split-cfuncs 400 --top-module tlbi_tb -Mdir "$build/obj" -o tlbi_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "sync-late: build failed, see $build/build.log"
  echo "sync-late: FAIL"
  exit 1
fi

# Run each entry with each seed of the late draws, with the clk period last
echo "sync-late: ${#runs[@]} runs with late seeds ${seeds[*]}, each change late with probability ${percent}%"
failed=0
total=0
late_total=0
change_total=0
start_all=$(date +%s)
for run in "${runs[@]}"; do
  for seed in "${seeds[@]}"; do
    total=$((total + 1))
    name="$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g'),late_seed=$seed"
    log="$build/$(echo "$name" | tr '=,' '__').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/tlbi_tb" $run +late_seed="$seed" +late_percent="$percent" +period_ns=1 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Verilator's own lines after $finish, and the model's counts, are not the bench's
    last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } /^(FIGURE|SYNC_LATE) / { next } NF { line = $0 } END { print line }' "$log")
    read -r late changes < <(awk '/^SYNC_LATE / { late += $3; changes += $5 } END { print late + 0, changes + 0 }' "$log")
    late_total=$((late_total + late))
    change_total=$((change_total + changes))
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$changes" -gt 0 ]; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf "sync-late: %-36s %-4s %5.2f s, %4d of %4d changes late\n" "$name" "$verdict" "$seconds" "$late" "$changes"
    if [ "$verdict" = FAIL ]; then
      grep -m 3 '^ERROR' "$log" | sed 's/^/  /'
      if [ "$changes" -eq 0 ]; then
        echo "  the late model counted no change, see $log"
      elif ! grep -q '^BENCH' "$log"; then
        echo "  no verdict line, exit status $status"
        tail -n 5 "$log" | sed 's/^/  /'
      fi
    fi
  done
done

echo "sync-late: $late_total of $change_total synchronizer changes resolved late over $total runs in $(( $(date +%s) - start_all )) s"
if [ "$failed" -ne 0 ]; then
  echo "sync-late: FAIL ($failed of $total runs failed)"
  exit 1
fi
echo "sync-late: PASS"

#!/usr/bin/env bash
# Top-level testbench build and runs

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb"
cd "$root"

runs=(
  "+test=workload"
  "+test=commands"
  "+test=backpressure"
  "+test=collisions"
  "+test=generation"
  "+test=reset_clk"
  "+test=reset_hclk"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=sets"
  "+test=fill_stall"
)

# Collect sources, with the sensor model in place of its synthesis black box
sources=(model/tlbi_model_pkg.sv tb/sensor_stim_pkg.sv rtl/tlbi_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    rtl/tlbi_pkg.sv | rtl/thermal_droop_sensor.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(views/thermal_droop_sensor.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v
          tb/cells/ICGx1_ASAP7_75t_R.v tb/tlbi_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "bench: missing source $file"
    echo "bench: FAIL"
    exit 1
  fi
done

# Build
mkdir -p "$build"
echo "bench: building tlbi_tb with Verilator (${#sources[@]} files)"
if ! verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --output-split 4000 --output-split-cfuncs 400 --top-module tlbi_tb -Mdir "$build/obj" -o tlbi_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench: build failed, see $build/build.log"
  echo "bench: FAIL"
  exit 1
fi

# Run each entry, as the sign-off command does, with the clk period last
failed=0
total_start=$(date +%s.%N)
summary=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  echo "bench: running $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/tlbi_tb" $run +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own lines after $finish are not the bench's
  last=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } /^FIGURE / { next } NF { line = $0 } END { print line }' "$log")
  grep '^FIGURE ' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep -m 3 '^ERROR' "$log" | sed 's/^/  /'
    if ! grep -q '^BENCH' "$log"; then
      echo "  no verdict line, exit status $status"
      tail -n 5 "$log" | sed 's/^/  /'
    fi
  fi
  printf -v line "%-24s %-4s %6.2f s" "$name" "$verdict" "$seconds"
  summary+=("$line")
  echo "bench: $line"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

echo "bench: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
printf "  %-24s      %6.2f s\n" "all runs" "$total"
if [ "$failed" -ne 0 ]; then
  echo "bench: FAIL ($failed of ${#runs[@]} runs failed)"
  exit 1
fi
echo "bench: PASS"

#!/usr/bin/env bash
# Scan shift simulation of one level

set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_shift.sh DESIGN OUT NETLIST [NETLIST...]"
  echo "A netlist is a Verilog file, or a database (.odb) to write one from. List the top first."
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=$1
out=$2
shift 2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${SCAN_THREADS:-2}
start=$SECONDS

fail() {
  echo "scan-shift: $*"
  echo "scan-shift: $design FAIL"
  exit 1
}

# Start from an empty folder, so that nothing stale can pass
[ -n "$out" ] && [ "$out" != / ] || fail "no output folder given"
rm -rf "$out"
mkdir -p "$out/netlists"
for tool in openroad yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Take each netlist as given, or write it from its database
netlists=()
index=0
for source in "$@"; do
  [ -f "$source" ] || fail "missing netlist $source"
  case "$source" in
    *.odb)
      netlist="$out/netlists/${index}_$(basename "$source" .odb).v"
      echo "scan-shift: writing $netlist from $source"
      echo "read_db $source
write_verilog $netlist" > "$out/netlists/write_$index.tcl"
      openroad -no_splash -threads "$threads" -exit "$out/netlists/write_$index.tcl" > "$out/netlists/write_$index.log" 2>&1 \
        && [ -s "$netlist" ] || fail "could not write a netlist from $source, see $out/netlists/write_$index.log"
      netlists+=("$netlist")
      ;;
    *)
      netlists+=("$source")
      ;;
  esac
  index=$((index + 1))
done

# Cell models from the kit's slow Liberty, every Vt
libraries=()
for group in AO OA INVBUF SIMPLE SEQ; do
  for vt in L R SL; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no $group ${vt}VT Liberty in $platform/lib/NLDM"
    libraries+=("$library")
  done
done
echo "scan-shift: writing cell models from ${#libraries[@]} Liberty files"
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "${script}write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  && [ -s "$out/cells.v" ] || fail "yosys could not write the cell models, see $out/cells.log"

# Trace the chains and write the wrapper
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for lef in asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram_256x64 fakeregfile_128x64; do
  lefs+=" $platform/lef/$lef.lef"
done
lefs+=" $root/views/thermal_droop_sensor.lef"
echo "scan-shift: tracing $design in ${netlists[*]}"
step=$SECONDS
SCAN_DESIGN=$design SCAN_OUT=$out SCAN_NETLISTS="${netlists[*]}" SCAN_LEFS=$lefs \
  openroad -no_splash -threads "$threads" -exit scripts/scan_shift.tcl > "$out/trace.log" 2>&1
status=$?
grep -E "^scan-shift|ERROR" "$out/trace.log"
[ "$status" -eq 0 ] || fail "trace failed (exit $status), see $out/trace.log"
grep -q "^scan-shift: [0-9]* chains traced" "$out/trace.log" && [ -s "$out/scan_shift_dut.sv" ] \
  || fail "the trace did not finish, see $out/trace.log"
echo "scan-shift: traced in $((SECONDS - step)) s"

# Build the simulation. read_liberty writes no model of the clock gate, so the project's own serves.
sources=("$out/cells.v" "$out/physical_cells.v" tb/cells/ICGx1_ASAP7_75t_R.v tb/macros/fakeram_256x64.v
         tb/macros/fakeregfile_128x64.v tb/sensor_stim_pkg.sv views/thermal_droop_sensor.v "${netlists[@]}"
         "$out/scan_shift_dut.sv" tb/scan/scan_shift_tb.sv)
# The C++ is compiled without optimization, because a shift run is short and the top's build is most of the time.
echo "scan-shift: building with Verilator"
step=$SECONDS
timeout 3600 verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_sim \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" > "$out/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -E "%Error" "$out/build.log" | head -20
  fail "build failed (exit $status), see $out/build.log"
fi
echo "scan-shift: built in $((SECONDS - step)) s"

# Shift
step=$SECONDS
timeout 3600 "$out/obj/scan_shift_sim" > "$out/sim.log" 2>&1
status=$?
grep -E "^(scan-shift|SCAN SHIFT)" "$out/sim.log"
if [ "$status" -ne 0 ] || [ "$(grep -c '^SCAN SHIFT PASS$' "$out/sim.log")" -ne 1 ]; then
  fail "shift simulation failed (exit $status), see $out/sim.log"
fi
echo "scan-shift: shifted in $((SECONDS - step)) s"
echo "scan-shift: $design PASS in $((SECONDS - start)) s"

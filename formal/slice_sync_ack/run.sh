#!/usr/bin/env bash
# SYNC acknowledgement proofs with SymbiYosys

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source_dir=${PROOF_SOURCE:-.}
build=${PROOF_BUILD:-build/proof/slice_sync_ack}
jobs=${PROOF_JOBS:-4}
limit=${PROOF_TIME_LIMIT:-600}
read -r -a tasks <<< "${PROOF_TASKS:-slice cover station station_cover top top_cover}"
config=$source_dir/formal/slice_sync_ack/slice_sync_ack.sby

# Check the tools and the configuration
for tool in sby yosys yosys-smtbmc yices-smt2 z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "slice sync ack proof: $tool not found"
    echo "slice sync ack proof: FAIL"
    exit 1
  fi
done
if [ ! -f "$config" ]; then
  echo "slice sync ack proof: missing $config"
  echo "slice sync ack proof: FAIL"
  exit 1
fi

# Run every task, each in its own folder
mkdir -p "$(dirname "$build")"
for task in "${tasks[@]}"; do
  rm -rf "${build}_$task"
done
echo "slice sync ack proof: tasks ${tasks[*]}, $jobs jobs, limit $limit s"
start=$(date +%s)
# Start sby in the configuration's folder, because it takes the source paths from there
build=$(realpath -m "$build")
(cd "$(dirname "$config")" && timeout "$limit" sby -f -j "$jobs" --prefix "$build" slice_sync_ack.sby "${tasks[@]}") \
  > "$build.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
  echo "slice sync ack proof: no result within $limit s, see $build.log"
  echo "slice sync ack proof: FAIL"
  exit 1
fi

# Report each task from its status file and its summary
failed=0
for task in "${tasks[@]}"; do
  folder=${build}_$task
  result=MISSING
  if [ -f "$folder/status" ]; then
    read -r result _ < "$folder/status"
  fi
  task_seconds=$(sed -n 's/^.*summary: Elapsed clock time .*(\([0-9]*\)).*$/\1/p' "$folder/logfile.txt" 2>/dev/null)
  echo "slice sync ack proof: $task $result in ${task_seconds:-?} s"
  grep -E "summary: +(successful proof|reached cover|unreached cover|counterexample trace|engine_[0-9]+ .* returned)" \
    "$folder/logfile.txt" 2>/dev/null | sed -e 's/^.*summary: */  /'

  # Show the source line of each failed assertion
  grep -oE "failed assertion .* at [A-Za-z0-9_.]+:[0-9]+" "$folder/logfile.txt" 2>/dev/null | sort -u |
    while read -r line; do
      location=${line##* at }
      file=${location%%:*}
      number=${location##*:}
      if [ -f "$folder/src/$file" ]; then
        echo "  $file:$number: $(sed -n "${number}p" "$folder/src/$file" | sed -e 's/^ *//')"
      fi
    done

  if [ "$result" != PASS ]; then
    failed=$((failed + 1))
  fi
done

if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
  echo "slice sync ack proof: FAIL ($failed of ${#tasks[@]} tasks did not pass, sby exit $status, $seconds s), see $build.log"
  exit 1
fi
echo "slice sync ack proof: PASS (${#tasks[@]} tasks in $seconds s)"

#!/bin/bash
# Runs the CI steps, each lane in order and the lanes side by side, keeps each
# step's log, and closes with a pass and fail count
set -uo pipefail

steps_file="${1:-scripts/ci_steps.txt}"
log_dir=build/ci/logs
results=build/ci/results.txt
mkdir -p "$log_dir"
: > "$results"

run_lane() {
  local lane=$1
  while read -r step_lane name command; do
    [ "$step_lane" = "$lane" ] || continue
    local start status
    start=$(date +%s)
    if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
      status=PASS
    else
      status=FAIL
      tail -n 40 "$log_dir/$name.log"
    fi
    echo "ci: $status $name ($(( $(date +%s) - start )) s, lane $lane)"
    echo "$status $name" >> "$results"
  done < <(grep -v -e '^#' -e '^[[:space:]]*$' "$steps_file")
}

# Lanes share no build folder, so a lane's steps never wait on another's
steps=$(grep -v -e '^#' -e '^[[:space:]]*$' "$steps_file" | wc -l)
[ "$steps" -gt 0 ] || { echo "ci: no steps in $steps_file"; exit 1; }
lanes=$(grep -v -e '^#' -e '^[[:space:]]*$' "$steps_file" | awk '{print $1}' | sort -u)
pids=()
for lane in $lanes; do
  run_lane "$lane" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# A step without a result died with its lane, and counts as failed
expected=$(grep -v -e '^#' -e '^[[:space:]]*$' "$steps_file" | awk '{print $2}' | sort)
recorded=$(awk '{print $2}' "$results" | sort)
missing=$(comm -23 <(echo "$expected") <(echo "$recorded"))
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
for name in $(grep '^FAIL ' "$results" | awk '{print $2}') $missing; do
  echo "ci: failed step $name"
done
failed=$((failed + $(echo "$missing" | grep -c .)))
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

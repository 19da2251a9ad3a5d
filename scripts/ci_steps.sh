#!/bin/bash
# Runs each CI step in order, keeps its log, and closes with a pass and fail count
set -uo pipefail

log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

while read -r name command; do
  [ -z "$name" ] && continue
  case "$name" in \#*) continue ;; esac
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names+=("$name")
    tail -n 40 "$log_dir/$name.log"
  fi
  echo "ci: $status $name ($(( $(date +%s) - start )) s)"
done < "${1:-scripts/ci_steps.txt}"

for name in "${failed_names[@]}"; do
  echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

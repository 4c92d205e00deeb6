#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_checks.sh : runs named check commands and counts the results
# ---------------------------------------------------------------------------
# Usage: run_checks.sh LOGDIR NAME=COMMAND ...
set -u
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  start=$(date +%s)
  echo "=== $name: $command"
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    verdict=FAIL
    tail -n 30 "$log_dir/$name.log"
  fi
  echo "=== $name: $verdict in $(( $(date +%s) - start )) s (log $log_dir/$name.log)"
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

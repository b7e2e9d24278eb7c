#!/bin/bash
# runs each make target given, logs it under build/checks, and closes with a count
set -u
mkdir -p build/checks
passed=0
failed=0
failures=()
for target in "$@"; do
  log=build/checks/$target.log
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "FAIL  $target ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

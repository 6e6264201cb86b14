#!/usr/bin/env bash
# Each step is one test; the last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

step model-test make model-test
step signoff-function make signoff-function
step synth make synth
step four-state make four-state
step eqcheck make eqcheck
step place make place
step layout-check make layout-check
step layout-check-fault make layout-check-fault
step early-placed make early-placed
step route make layout-final
step layout-check-routed make layout-check-routed
step layout-check-routed-fault make layout-check-routed-fault
step signoff-routed make signoff-routed

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

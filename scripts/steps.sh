# Sourced by ci.sh and signoff.sh. Each step is one command whose log goes to $step_logs; the
# summary counts them and fails when any step failed.
passed=0
failed=0
failures=()
mkdir -p "$step_logs"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($step_logs/$name.log)"
    tail -n 30 "$step_logs/$name.log"
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

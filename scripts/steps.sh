# Sourced by ci.sh and signoff.sh. Each step is one command whose log goes to $step_logs; the
# summary counts them and fails when any step failed. A step started with "background" runs
# beside the ones after it, and "join" waits for every such step before its result counts.
passed=0
failed=0
failures=()
background_names=()
background_pids=()
mkdir -p "$step_logs"

step_report() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($step_logs/$name.log)"
    tail -n 30 "$step_logs/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" >"$step_logs/$name.log" 2>&1
  local status=$?
  echo "    $name took $((SECONDS - start)) s"
  step_report "$name" "$status"
}

background() {
  local name=$1
  shift
  echo "=== $name (beside the next steps): $*"
  rm -f "$step_logs/$name.status"
  ( start=$SECONDS; "$@" >"$step_logs/$name.log" 2>&1; status=$?
    echo "$status $((SECONDS - start))" >"$step_logs/$name.status" ) &
  background_names+=("$name")
  background_pids+=($!)
}

join() {
  local index name status seconds
  for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}"
    if [ -s "$step_logs/$name.status" ]; then
      read -r status seconds <"$step_logs/$name.status"
      echo "    $name took $seconds s"
    else
      echo "$name left no status" >>"$step_logs/$name.log"
      status=1
    fi
    step_report "$name" "$status"
  done
  background_names=()
  background_pids=()
}

summary() {
  join
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

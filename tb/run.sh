#!/usr/bin/env bash
# Usage: tb/run.sh [PLUSARGS ...]   e.g. tb/run.sh "+test=stalls +seed=2"
# With no arguments every plusargs entry of design.json is run. RTL_FILES, if set, replaces the
# RTL file list of design.json, BENCH_BUILD the build folder and BENCH_JOBS the build threads.
# BENCH_PARALLEL runs that many at once, BENCH_TIMEOUT bounds each run in seconds.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/run}
mkdir -p "$build"

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); $1"
}

if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  mapfile -t rtl < <(read_design 'print("\n".join(d["files"]))')
fi
mapfile -t bench < <(read_design 'print("\n".join(d["bench"]["files"]))')
top=$(read_design 'print(d["bench"]["top"])')
period=$(read_design 'print(d["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(read_design 'print("\n".join(d["bench"]["plusargs"]))')
fi

# BUILD
verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$build/obj" -o bench \
  tb/models/*.v "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
# Each run leaves its log and its exit status; the verdicts follow in the order of the runs.
run_one() {
  local plusargs=$1 log=$2
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "${BENCH_TIMEOUT:-300}" "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  local status=$?
  echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$log.status"
}

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^ *+//; s/  *+/,/g')
  rm -f "$build/run.$name.log.status"
  run_one "$plusargs" "$build/run.$name.log" &
  while [ "$(jobs -rp | wc -l)" -ge "${BENCH_PARALLEL:-1}" ]; do
    wait -n
  done
done
wait

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^ *+//; s/  *+/,/g')
  log="$build/run.$name.log"
  status=1
  seconds=0
  [ -s "$log.status" ] && read -r status seconds < "$log.status"
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-4s %-40s %6.1f s  %s\n' "$verdict" "$name" "$seconds" \
    "$(grep -m1 'BENCH FAIL\|%Error\|^ERROR' "$log" | cut -c1-150)"
  grep '^FIGURE' "$log" | sed 's/^/       /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

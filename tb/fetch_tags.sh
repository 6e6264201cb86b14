#!/usr/bin/env bash
# Usage: tb/fetch_tags.sh   (RTL_FILES, BENCH_BUILD and BENCH_JOBS as for tb/run.sh)
# Runs input_fetch_tb, the main testbench with a check of the input stage's pending fetch tags,
# over every bench run of design.json and a few more stall patterns on one CTU column.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/fetch}
mkdir -p "$build"

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); $1"
}

if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  mapfile -t rtl < <(read_design 'print("\n".join(d["files"]))')
fi
period=$(read_design 'print(d["clocks"][0]["period_ns"])')
mapfile -t runs < <(read_design 'print("\n".join(d["bench"]["plusargs"]))')
runs+=("+test=stalls +case=pic_1x3 +seed=4 +stall_streams=2" "+test=stalls +case=pic_1x3 +seed=5"
       "+test=stalls +case=pic_3x3 +seed=6 +stall_streams=3")

# BUILD
verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module input_fetch_tb --Mdir "$build/obj" -o bench \
  tb/models/*.v "${rtl[@]}" tb/lanai_dbf_tb.sv tb/input_fetch_tb.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
  tail -40 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^ *+//; s/  *+/,/g')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && grep -q '^FETCH PASS$' "$log" &&
     ! grep -q 'BENCH FAIL\|FETCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-4s %-52s %s\n' "$verdict" "$name" \
    "$(grep -m1 'FETCH FAIL\|BENCH FAIL\|%Error\|^ERROR' "$log" | cut -c1-110)"
  grep '^fetch stream' "$log" | sed 's/^/       /'
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Usage: tb/formal/copy_reset.sh   (FORMAL_BUILD sets the build folder, build/formal by default)
# The sign-off's mutant of lanai_copy that keeps loading queue_valid[3] during reset cannot change
# an output while every core reset lasts two slot clock edges or more.
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${FORMAL_BUILD:-build/formal}/copy_reset
mkdir -p "$build"
build=$(cd "$build" && pwd)

passed=0
failed=0
verdict() {
  if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  printf '%-4s %s\n' "$1" "$2"
}

finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

for tool in sby yosys yices-smt2; do
  if ! command -v $tool > /dev/null; then
    verdict FAIL "$tool is not installed"
    finish
  fi
done

# MUTANT COPY
if ! python3 - "$root/rtl/lanai_copy.sv" "$build/lanai_copy_mutant.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
reset = ("      for (int d = 1; d < DEPTH; d++)\n"
         "        queue_valid[d] <= 1'b0;\n"
         "      beat_valid <= 1'b0;\n")
if text.count(reset) != 1 or text.count("module lanai_copy\n") != 1:
    sys.exit("reset of queue_valid or the module line not found in " + sys.argv[1])
text = text.replace(reset, reset.replace("      beat_valid", "      queue_valid[3] <= valid_next[3];\n      beat_valid"))
open(sys.argv[2], "w").write(text.replace("module lanai_copy\n", "module lanai_copy_mutant\n"))
PY
then
  verdict FAIL "mutant copy of lanai_copy not written"
  finish
fi

# PROOF, COVER AND SHORT RESET
sources="lanai_pkg.sv lanai_luma_filter.sv lanai_chroma_filter.sv lanai_transpose.sv lanai_copy.sv"
sources="$sources lanai_copy_mutant.sv copy_reset_miter.sv"
cat > "$build/copy_reset.sby" <<SBY
[tasks]
proof
cover
short

[options]
proof: mode prove
cover: mode cover
cover: depth 16
short: mode bmc
short: depth 16

[engines]
proof: abc pdr
cover: smtbmc yices
short: smtbmc yices

[script]
~short: read_slang --top copy_reset_miter $sources
short: read_slang --top copy_reset_miter -D SHORT_RESET $sources
prep -top copy_reset_miter

[files]
$root/rtl/lanai_pkg.sv
$root/rtl/lanai_luma_filter.sv
$root/rtl/lanai_chroma_filter.sv
$root/rtl/lanai_transpose.sv
$root/rtl/lanai_copy.sv
$build/lanai_copy_mutant.sv
$root/tb/formal/copy_reset_miter.sv
SBY

# run TASK: prints the status that sby gave the task
run() {
  (cd "$build" && timeout 600 sby -f copy_reset.sby "$1" > "$1.log" 2>&1)
  sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/$1.log" | tail -1
}

status=$(run proof)
[ "$status" = PASS ] && result=pass || result=FAIL
verdict $result "beat_valid equal with resets of two edges or more: ${status:-no result}"

status=$(run cover)
[ "$status" = PASS ] && result=pass || result=FAIL
verdict $result "a valid beat is reachable under the same assumptions: ${status:-no result}"

# The reset assumption is what the proof rests on, so without it the assertion must fail.
status=$(run short)
[ "$status" = FAIL ] && grep -q 'Assert failed in copy_reset_miter' "$build/short.log" && result=pass || result=FAIL
verdict $result "with one-edge resets allowed the assertion fails: ${status:-no result}"

# DATA CONE
# beat_data takes nothing from queue_valid, so the proof of beat_valid covers both outputs.
cone() {
  cat > "$build/cone_$1.ys" <<YS
read_slang --top lanai_copy_mutant $root/rtl/lanai_pkg.sv $root/rtl/lanai_luma_filter.sv $root/rtl/lanai_chroma_filter.sv $root/rtl/lanai_transpose.sv $build/lanai_copy_mutant.sv
prep -flatten -top lanai_copy_mutant
memory_map
opt_clean
select -assert-$2 w:$1 %ci* w:*queue_valid* c:*queue_valid* %u %i
YS
  yosys -q -s "$build/cone_$1.ys" > "$build/cone_$1.log" 2>&1
}

cone beat_data none && result=pass || result=FAIL
verdict $result "beat_data does not depend on queue_valid"
cone beat_valid any && result=pass || result=FAIL
verdict $result "beat_valid depends on queue_valid (the cone query finds it)"

finish

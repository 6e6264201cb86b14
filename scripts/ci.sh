#!/usr/bin/env bash
# Each step is one test; the last line counts them. The layout runs on cores 7 to 14 with eight
# threads; the function sign-off takes cores 0 to 3 beside it, and the netlist checks 4 to 6.
# The routed design's two sign-off groups start as soon as the route stands, the path audit
# (about 30 minutes, the two modes side by side) first, and run beside the routed checks.
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci
source scripts/steps.sh
layout_threads=8

background model-test taskset -c 0-3 make model-test
background signoff-function taskset -c 0-3 make signoff-function

step synth taskset -c 4-14 make synth
background four-state taskset -c 4-6 make four-state
background equivalence taskset -c 4-6 make equivalence

step place make place LAYOUT_THREADS=$layout_threads
step layout-check make layout-check
step layout-check-fault make layout-check-fault
background early-placed taskset -c 4-6 make early-placed

step route make layout-final LAYOUT_THREADS=$layout_threads
background signoff-paths make signoff-paths
background signoff-routed make signoff-routed
step layout-check-routed make layout-check-routed
step layout-check-routed-fault make layout-check-routed-fault
step equivalence-final make equivalence-final

summary

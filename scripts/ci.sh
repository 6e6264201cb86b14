#!/usr/bin/env bash
# Each step is one test; the last line counts them.
set -u
cd "$(dirname "$0")/.."
step_logs=build/ci
source scripts/steps.sh

step model-test make model-test
step signoff-function make signoff-function
step synth make synth
step four-state make four-state
step equivalence make equivalence
step place make place
step layout-check make layout-check
step layout-check-fault make layout-check-fault
step early-placed make early-placed
step route make layout-final
step layout-check-routed make layout-check-routed
step layout-check-routed-fault make layout-check-routed-fault
step signoff-routed make signoff-routed

summary

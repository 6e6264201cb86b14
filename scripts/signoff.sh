#!/usr/bin/env bash
# Each step is one line of the summary; a failed step does not stop the ones after it, except
# that nothing runs on a layout that was not built.
set -u
cd "$(dirname "$0")/.."
step_logs=build/signoff-steps
source scripts/steps.sh

step synth make synth
step layout make layout-final
if [ ${#failures[@]} -eq 0 ]; then
  step signoff signoff run signoff/lanai_dbf.toml --out build/signoff-full -j 4 "$@"
  step four-state make four-state FOUR_STATE_NETLISTS="build/synth/lanai_dbf.v build/flow/results/asap7/lanai_dbf/base/6_final.odb"
  step four-state-fault make four-state-fault
  step netlist-checks make netlist-checks
  step netlist-checks-fault make netlist-checks-fault
  step signoff-reports make signoff-reports
  step signoff-reports-fault make signoff-reports-fault
  step clock-slew make clock-slew
  step clock-slew-fault make clock-slew-fault
  step layout-check-spare-fault make layout-check-spare-fault \
    SPARE_FAULT_DEF=build/flow/results/asap7/lanai_dbf/base/6_final.def
  step layout-check-routed make layout-check-routed
  step layout-check-routed-fault make layout-check-routed-fault
  step equivalence-final make equivalence-final
  step equivalence-final-fault make equivalence-final-fault
  step handoff make handoff
  step handoff-check make handoff-check
  step handoff-check-fault make handoff-check-fault
  step picture make layout-picture-routed
fi

# RELEASE 1.3
# The metal-only ECO on the release 1.2 layout just judged: the patched RTL's synthesis, proof and
# bench, the ECO's layout, its own sign-off, and the project's checks on its netlist and views.
if [ -f build/flow/results/asap7/lanai_dbf/base/6_final.def ]; then
  step eco-synth make eco-synth
  step eco-equivalence make eco-equivalence
  step eco-bench make eco-bench
  step eco-layout make eco-layout
  step eco-route-fault make eco-route-fault ECO_BASE_DEF=build/flow/results/asap7/lanai_dbf/base/6_final.def \
    ECO_OUT=$PWD/build/eco/layout/lanai_dbf.def
  step eco-signoff signoff run signoff/lanai_dbf_eco.toml --out build/signoff-eco -j 4 "$@"
  step eco-four-state make eco-four-state
  step eco-netlist-checks make eco-netlist-checks
  step eco-equivalence-final make eco-equivalence-final
  step eco-locked-bench make eco-locked-bench
  step eco-handoff make eco-handoff
  step eco-handoff-check make eco-handoff-check
fi

# RTL CHECKS
# These read only the RTL, so they run whether or not the layout was built.
step formal-copy-reset make formal-copy-reset
step fetch-tags make fetch-tags

summary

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
  step gated-hold make gated-hold
  step gated-hold-fault make gated-hold-fault
  step count make count POWER_TSV=build/signoff-full/power/instances.tsv \
    POWER_REPORT=build/signoff-full/report.json
  step count-faults make tree-count-fault hold-count-fault power-split-fault \
    POWER_TSV=build/signoff-full/power/instances.tsv POWER_REPORT=build/signoff-full/report.json
  step hold-margin make hold-margin
  step hold-margin-fault make hold-margin-fault
  step layout-check-spare-fault make layout-check-spare-fault \
    SPARE_FAULT_DEF=build/flow/results/asap7/lanai_dbf/base/6_final.def \
    LAYOUT_CHECK_CHAINS=build/flow/reports/asap7/lanai_dbf/base/scan_chains.txt
  step layout-check-routed make layout-check-routed
  step layout-check-routed-fault make layout-check-routed-fault
  step equivalence-final make equivalence-final
  step equivalence-final-fault make equivalence-final-fault
  step handoff make handoff
  step handoff-check make handoff-check
  step handoff-check-fault make handoff-check-fault
  step picture make layout-picture-routed
fi

# STAND-IN ECO
# A metal-only edit that changes no function, on the layout just judged, to keep the ECO flow in
# use: the edits, hold and the route, the route's faults and the frozen check.
if [ -f build/flow/results/asap7/lanai_dbf/base/6_final.def ]; then
  step standin-edits make standin-edits
  step standin-route make standin-route
  step standin-route-fault make standin-route-fault
  step standin-frozen make standin-frozen
fi

# RTL CHECKS
# These read only the RTL, so they run whether or not the layout was built.
step formal-copy-reset make formal-copy-reset
step fetch-tags make fetch-tags

summary

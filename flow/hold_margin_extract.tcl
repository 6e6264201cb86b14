# ROUTED DATABASE WITHOUT A SPEF
# As the final report does, so that the routed database before the ECO is timed like the final one.
foreach path [list $::env(HOLD_MARGIN_DATABASE) $::env(HOLD_MARGIN_RCX_RULES)] {
  if { ![file readable $path] } {
    utl::error FLW 1109 "hold_margin_extract: cannot read $path"
  }
}
read_db $::env(HOLD_MARGIN_DATABASE)
source [file join [file dirname [info script]] final_rc.tcl]
extract_parasitics -ext_model_file $::env(HOLD_MARGIN_RCX_RULES)
write_spef $::env(HOLD_MARGIN_SPEF)

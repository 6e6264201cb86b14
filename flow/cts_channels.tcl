# The clock tree step with the channel pairs (LAYOUT_CHANNEL_PAIRS=1): the grid is built again
# with them on the placed design, then the step goes on as without.
source [file join [file dirname [info script]] channel_pairs.tcl]
source [file join [file dirname [info script]] cts_prepare.tcl]

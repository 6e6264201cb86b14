# CLOCK WIRE ESTIMATE
# The tree is routed on M4 and above, so its wires are estimated with M4's
# resistance and not the platform's average, which is about three times higher.
set_wire_rc -clock -layer M4
source [file join [file dirname [info script]] clock_spine.tcl]

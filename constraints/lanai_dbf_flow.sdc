# LAYOUT FLOW
# The functional constraints with scan_en and scan_mode left free, so that placement and repair
# also see the scan enable tree's slew, the hold of the shift paths and the slew of the reset
# bypasses' selects, all of which functional mode holds still.
set scan_enable_free 1
set scan_mode_free 1
source [file join [file dirname [info script]] lanai_dbf_func.sdc]

# CLOCK PATHS
# Every pin of both trees, gates and buffers included, stays within 60 ps at every corner. The
# tree and the repairs aim at 50 ps at SS, because a limit of 60 ps left pins over it once the
# routes were extracted.
set_max_transition 50 -clock_path [all_clocks]

# SCAN ENABLE
# scan_en only changes between shift and capture, at the 100 MHz shift clock. It reaches
# registers of both clocks, so its core_clk budget goes, and its paths are bounded by one
# core_clk period from the pin.
unset_input_delay -clock core_clk [get_ports scan_en]
set_max_delay 709 -ignore_clock_latency -from [get_ports scan_en]
# Held still around every capture edge, no hold relation to either clock.
set_false_path -hold -from [get_ports scan_en]

# SCAN MODE
# scan_mode is static in test and selects each reset's bypass. Held constant, it would carry no
# slew, so the nets behind it would go unrepaired while the sign-off still reads their slew. Its
# paths are not timed: it never changes while a clock runs, and in each mode the sign-off holds
# it constant.
unset_input_delay -clock core_clk [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

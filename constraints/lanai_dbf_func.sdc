# CLOCKS
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# MODE
# Functional mode: scan shift and test mode are off. The layout flow's constraints leave
# scan_en and scan_mode free.
if {![info exists scan_enable_free]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
}
if {![info exists scan_mode_free]} {
  # Test mode is off, so the resets come through their synchronizers.
  set_case_analysis 0 [get_ports scan_mode]
}

source [file join [file dirname [info script]] lanai_dbf_common.sdc]

# CORE STREAMS
set stream_inputs [get_ports {rec_valid rec_data* src_valid src_data* edge_valid edge_data*}]
set_input_delay {*}$core_outside -max 280 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {rec_ready src_ready edge_ready}]
set_output_delay {*}$core_outside -max 280 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# DEBLOCKED BEATS
set_output_delay {*}$core_outside -max 320 [get_ports dbk_*]
set_output_delay {*}$core_outside -min 0 [get_ports dbk_*]

# SUMS
set_output_delay {*}$core_outside -max 390 [get_ports sse_*]
set_output_delay {*}$core_outside -min 0 [get_ports sse_*]

# REGISTER BUS
set bus_inputs [get_ports ahb_* -filter "direction == input"]
set bus_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fab_outside -max 1250 $bus_inputs
set_input_delay {*}$fab_outside -min 0 $bus_inputs
set_output_delay {*}$fab_outside -max 1250 $bus_outputs
set_output_delay {*}$fab_outside -min 0 $bus_outputs

# SCAN PORTS
# The layout flow stitches the fab_clk registers into the last chain, so scan_in[15] and
# scan_out[15] are timed on fab_clk and the other chains on core_clk.
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max 280 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_outside -max 280 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_input_delay {*}$fab_outside -max 280 [get_ports {scan_in[15]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside -max 280 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asserted asynchronously at the ports and enter the block only through reset
# synchronizers, since the scan bypass is off. Each is bounded by one period of its own domain in
# place of a port budget.
set_max_delay 709 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input, no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# Register file reset, bounded by one fab_clk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
# Asynchronous input, no hold relation to fab_clk.
set_false_path -hold -from [get_ports fab_rst_n]

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# MODE
# Scan shift: test mode is on, so the reset pins drive the internal resets.
set_case_analysis 1 [get_ports scan_mode]
# Shift enable is held at the scan flops' SE pins and not at scan_en, because OpenSTA passes no
# clock through a gate whose SE is held at 1. The spare flops keep SE tied low.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* && name !~ spare_*" *] \
                       -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] lanai_dbf_common.sdc]

# CORE PORTS
# The layout flow stitches the fab_clk registers into the last chain, so scan_in[15] and
# scan_out[15] are timed on fab_clk.
set core_inputs [get_ports {rec_valid rec_data* src_valid src_data* edge_valid edge_data*
                            scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {rec_ready src_ready edge_ready dbk_* sse_* scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER FILE PORTS
set fab_inputs [get_ports {ahb_* scan_in[15]} -filter "direction == input"]
set fab_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# SCAN ENABLE
# scan_en stays free at the clock gates, whose SE paths are timed on its core_clk budget. The two
# gates of the register file take it across the clocks.
set register_file_gates [get_cells -filter "ref_name =~ ICG* && name =~ u_regs.*" *]
# scan_en holds still through the shift, so its path into the register file's gates is bounded by
# one shift period, like the reset pins, in place of the 709 ps bound between the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins -of_objects $register_file_gates -filter "lib_pin_name == SE"]

# RESETS
# The reset pins are held inactive while chains shift, and reach the non-scan first stages of
# the reset synchronizers, which take them as asynchronous inputs as in functional mode. Each
# is bounded by one shift period in place of a port budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input, no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# Register file reset, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n]
# Asynchronous input, no hold relation to fab_clk.
set_false_path -hold -from [get_ports fab_rst_n]

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# MODE
# Scan shift: shift enable and test mode are on, so the reset pins drive the internal resets.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] lanai_dbf_common.sdc]

# CORE PORTS
set core_inputs [get_ports {core_rst_n rec_valid rec_data* src_valid src_data* edge_valid edge_data*
                            scan_en scan_mode scan_in*}]
set core_outputs [get_ports {rec_ready src_ready edge_ready dbk_* sse_* scan_out*}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER FILE PORTS
set fab_inputs [get_ports {fab_rst_n ahb_*} -filter "direction == input"]
set fab_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

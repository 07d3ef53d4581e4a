source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks run at the tester's shift rate.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode: scan_en selects the scan input of every flop and opens every clock gate, and
# scan_mode takes both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set dfe_inputs [get_ports -filter "direction == input" dfe_*]
set dfe_outputs [get_ports -filter "direction == output" dfe_*]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_scan_in [get_ports {scan_in[7]}]
set cfg_scan_out [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_cfg_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $dfe_inputs
set_load 0.010 $dfe_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $cfg_inputs
set_load 0.030 $cfg_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]
set_load 0.030 [get_ports scan_out*]

# RESETS
# The tester holds both resets inactive while it shifts. They still reach every flop through the
# scan bypass, so the pins keep the functional bound, with no hold or removal check.
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# CLOCK DOMAIN CROSSINGS
# Chains never cross between the clocks, and the functional crossing paths carry no data
# while scan_en is 1. They keep the functional bound of one clk_core period, with hold cut.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# PORT BUDGETS
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# DFE interface on clk_core
set_input_delay {*}$core_outside -max 2.9 $dfe_inputs
set_input_delay {*}$core_outside -min 0.0 $dfe_inputs
set_output_delay {*}$core_outside -max 2.9 $dfe_outputs
set_output_delay {*}$core_outside -min 0.0 $dfe_outputs

# Register port on clk_cfg
set_input_delay {*}$cfg_outside -max 11.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 11.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan chains 0 to 6 on clk_core, chain 7 on clk_cfg
set_input_delay {*}$core_outside -max 3.6 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.6 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max 3.6 $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0.0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max 3.6 $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_scan_out

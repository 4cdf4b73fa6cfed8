# Rhodonite-TRM top, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit ships the record-table SRAM at one corner only, so its delays carry
# 10% each way and its setup and hold checks are 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# Scan shift
# Shift holds scan_en and scan_mode high: every chain shifts and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan chains
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cluster ports
set cluster_inputs [get_ports {cluster*_req_valid cluster*_req_opcode* cluster*_req_operand* cluster*_req_tag* cluster*_req_data*}]
set cluster_outputs [get_ports {cluster*_req_ready cluster*_rsp_*}]
set_input_delay {*}$outside -max 400 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 400 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Front-end link
set frontend_inputs [get_ports {frontend_out_ready frontend_in_valid frontend_in_data*}]
set frontend_outputs [get_ports {frontend_out_valid frontend_out_data* frontend_in_ready}]
set_input_delay {*}$outside -max 500 $frontend_inputs
set_input_delay {*}$outside -min 0 $frontend_inputs
set_output_delay {*}$outside -max 500 $frontend_outputs
set_output_delay {*}$outside -min 0 $frontend_outputs

# Reset
# In scan mode rst_n bypasses the synchronizer and must be held low whenever scan_mode changes, so it keeps one period as its bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n comes from the tester with no timed relation to the shift clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

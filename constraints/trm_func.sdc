# Rhodonite-TRM top, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Scan held off
# Functional operation keeps shift and test mode low, which also puts the reset synchronizer in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Cluster ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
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
# rst_n asserts asynchronously and is released through the synchronizer, so it keeps only a one-period bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage samples rst_n without a hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# Scan chain ports
# The chains carry no data in functional operation. With scan_en at 0 no flop takes its scan input, and the placed
# partition is proved equal to its RTL with scan_en held at 0 (make bank-equiv), where scan_in is read by nothing.
# The scan inputs are still timed here as inputs of clk, with the shift mode's lowest delay for hold, so that the first
# flop of each chain and the partitions' scan inputs get their hold check and repair in the functional flow too
# (trm-route-4, with scan_in cut for hold here, missed shift-mode hold by 112 ps at those flops).
# scan_out is undefined in functional operation by the interface specification, and every testbench run holds
# scan_en, scan_mode and scan_in at 0.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# Setup from the scan inputs gets the shift mode's ten periods, hold stays on the launch edge. Proof: scan_in
# is read by nothing with scan_en at 0 (the equivalence run above), so no functional value depends on when it
# arrives; in the shift mode the same paths are timed at the 10 ns shift period.
set_multicycle_path 10 -setup -from [get_ports scan_in*]
set_multicycle_path 9 -hold -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

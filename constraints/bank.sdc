# trm_bank constraints, in ps and fF, for the modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "bank.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "func"} {
    create_clock -name clk -period 1000 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit has only a typical view of the SRAM, so its own delays and checks
# get twice the derate at every corner. A check's early factor scales its
# hold time and its late factor its setup time, so both are above one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Scan mode
# Scan enable is held per mode, so that func times only the functional
# paths and shift only the chains through the scan inputs of the flops.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# Spine ports, drive and load
# The timing views of the partition are written without the driving cell,
# because the top times its own repeater at every pin. The view sessions set
# BANK_VIEW_SESSION; its name is the partition's own, so that the top's
# BANK_VIEWS (the folder of the views) cannot switch the driving cell off.
set spine_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk bank_id[0] bank_id[1] bank_id[2]}} {
        lappend spine_inputs $port
    }
}
set spine_outputs [all_outputs]
if {![info exists ::env(BANK_VIEW_SESSION)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $spine_outputs

# Spine ports, budgets
# Every input is captured and every output launched by a register at the
# spine edge. The top's share is its worst run in any of the eight places,
# south station to the farthest write pin of pair 2 (690 ps) and pair 4's
# return lane to the mid station with the station's sort (630 ps), and 16 ps
# of OCV on the station's clock path beyond the partition's clock pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 710 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs
set_output_delay {*}$outside -max 650 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# The bank number is tied at the top and never changes while the clock runs,
# so it gets a token outside delay instead of the spine budget.
set_input_delay {*}$outside -max 10 [get_ports bank_id*]
set_input_delay {*}$outside -min 0 [get_ports bank_id*]

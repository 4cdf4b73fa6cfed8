# trm_bank antennas, fill cells, final database and extracted timing

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/bank.sdc
set_propagated_clock [all_clocks]
source flow/bank/rc.tcl
estimate_like_extraction $platform/rcx_patterns.rules

# Antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so any violation found here stops the stage.
file mkdir $build/reports
set antenna_violations [check_antennas -report_file $build/reports/final_antennas.rpt]
if {$antenna_violations > 0} {
    error "final: $antenna_violations antenna violations, see $build/reports/final_antennas.rpt"
}

# Fill
# One filler set for each threshold, so every gap matches its neighbours' implant
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires, after the database is written
# A router short left in the layout must not hide the timing report; the
# short itself is counted by the router's check.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/final_hold.rpt
report_clock_skew -digits 1 > $build/reports/final_skew.rpt
foreach name $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $name] 0]
        puts [format "corner %s worst slack %s %.1f" $name $delay [get_property $path slack]]
    }
}
report_wns -digits 1
report_tns -digits 1
report_design_area
report_cell_usage > $build/reports/final_cells.rpt

# Top fill, final database and timing on extracted wires

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values

# Rail vias that a cell cut comes too close to (V1.S.3)
source $::env(FLOW_DIR)/rail_vias.tcl

# Fill
# One filler set for each threshold, so every gap matches its neighbours' implant
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set reports $::env(STAGE_DIR)
write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def
write_verilog $reports/rhodonite_trm.v

# Timing on extracted wires, after the database is written
# A router short left in the layout must not hide the timing report; the router's check counts the short itself.
extract_for_timing_despite_faults $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_clock_skew -digits 1 > $reports/skew.rpt
foreach name $corners {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $name] 0]
        puts [format "corner %s worst slack %s %.1f" $name $delay [get_property $path slack]]
    }
}
report_tns -digits 1
report_design_area
report_cell_usage > $reports/cells.rpt

# Top timing ECO on the routed database, on extracted wires
#
# Setup, hold and the slew and load limits are repaired on extracted wires; the changed nets are routed again and
# extracted, in rounds, and a round that leaves timing worse is taken back. The router also works off the markers
# that the detailed route left.

source $::env(FLOW_DIR)/corner_views.tcl
source $::env(PNR_HOOKS)
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
set_wire_values
estimate_like_extraction $platform/rcx_patterns.rules

set reports $::env(STAGE_DIR)
extract_for_timing_despite_faults $platform/rcx_patterns.rules
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold repair may use the kit's delay cells, as in the earlier stages. The routes have no wall-clock limit, which
# would let the machine's speed decide the rounds and so the layout.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_on_routes $platform/rcx_patterns.rules 5 5 [list \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1]
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

write_db $reports/rhodonite_trm.odb
write_def $reports/rhodonite_trm.def

# Timing on the final wires of the stage
extract_for_timing_despite_faults $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

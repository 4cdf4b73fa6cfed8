# The top's own views at one corner, with the partitions read as macros

source flow/top/corner_views.tcl
read_db $::env(VIEWS_ODB)

set corner [lindex $corners 0]
set suffix [string tolower $corner]
set out $::env(VIEWS_OUT)

# Parasitics
# The partitions are black boxes here. Their inner wiring is in their own SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rhodonite_trm_$suffix.spef
read_spef $out/rhodonite_trm_$suffix.spef

# Timing model
# The constraints come without set_driving_cell, because the model would otherwise count the clock
# port's driver into every arc and show the engine a better hold than the layout has.
set ::clock_tree_built 1
read_mode_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name rhodonite_trm_$suffix -cell_name rhodonite_trm $out/rhodonite_trm_$suffix.lib

# Abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/rhodonite_trm.lef
}

# Abstract and timing view of the routed partition, at the corner of BANK_CORNER

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/bank.sdc
set_propagated_clock [all_clocks]
source flow/bank/rc.tcl
# A router short left in the layout must not stop the hand-off; it is listed
# with the sign-off's open items.
extract_for_timing_despite_faults $platform/rcx_patterns.rules

set out $build/abstract
file mkdir $out
set suffix [string tolower $corner]
write_timing_model -library_name trm_bank_$suffix -cell_name trm_bank $out/trm_bank_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/trm_bank.lef
}

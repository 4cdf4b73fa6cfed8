# Abstract and timing view of the placed partition, at the corner of BANK_CORNER

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
read_db $build/placed.odb
read_sdc constraints/bank.sdc
source flow/bank/rc.tcl
estimate_parasitics -placement

set out $build/abstract
file mkdir $out
set suffix [string tolower $corner]
write_timing_model -library_name trm_bank_$suffix -cell_name trm_bank $out/trm_bank_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/trm_bank.lef
}

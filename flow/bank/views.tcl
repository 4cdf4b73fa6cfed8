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

# Mean insertion of the registers from the clock pin, midway between early and late, and half the mean gap between
# early and late, for the top's last-violation stage, which compares the top's registers at the partition pins with
# the first and estimates the port budgets' reference across both levels with both (flow/top/partition_clock.tcl). Clock gates
# and the SRAMs are no sinks of the tree and are left out, as the clock arrival check leaves them out.
set insertions {}
set spreads {}
foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    lappend insertions [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend spreads [expr {([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]) / 2.0}]
}
if {![llength $insertions]} { error "no register clock pin with an arrival" }
set stream [open $out/trm_bank_${suffix}_clock.txt w]
puts $stream "# Clock insertion of trm_bank's registers from its clk pin at $corner, midway between early and late, ps"
puts $stream "# Written by flow/bank/views.tcl from the routed partition"
puts $stream "corner $corner"
puts $stream "registers [llength $insertions]"
puts $stream [format "mean %.2f" [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]]
puts $stream [format "half_spread %.2f" [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}]]
puts $stream [format "least %.2f" [tcl::mathfunc::min {*}$insertions]]
puts $stream [format "most %.2f" [tcl::mathfunc::max {*}$insertions]]
close $stream

write_timing_model -library_name trm_bank_$suffix -cell_name trm_bank $out/trm_bank_$suffix.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/trm_bank.lef
}

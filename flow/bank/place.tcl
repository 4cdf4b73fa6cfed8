# trm_bank global placement, scan stitching and placement-stage timing

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
read_db $build/scan.odb
read_sdc constraints/bank.sdc
source flow/bank/rc.tcl

# Corridor members: the SRAM-side registers and clock gates, the logic
# between the SRAM outputs and the next registers (read data select), and
# the logic between the last registers and the SRAM inputs (address and
# enable select). The write select stays on the spine side, so that only
# the selected write crosses the gaps.
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}
}

proc cone {net direction members_name} {
    upvar 1 $members_name members
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "forward" && ![$iterm isInputSignal]} {
            continue
        }
        if {$direction eq "backward" && ![$iterm isOutputSignal]} {
            continue
        }
        if {![is_logic $inst] || [dict exists $members [$inst getName]]} {
            continue
        }
        dict set members [$inst getName] $inst
        foreach next [$inst getITerms] {
            if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {($direction eq "forward" && [$next isOutputSignal]) ||
                ($direction eq "backward" && [$next isInputSignal])} {
                cone [$next getNet] $direction members
            }
        }
    }
}

set block [ord::get_db_block]
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_storage.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set members [$inst getName] $inst
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            cone $net forward members
        } else {
            cone $net backward members
        }
    }
}
set corridor_group [odb::dbGroup_create [$block findRegion corridor] corridor]
dict for {name inst} $members {
    $corridor_group addInst $inst
}
puts "corridor: [dict size $members] cells"

# First placement, by wire length alone, for the chain order
global_placement -density 0.62 -random_seed 1

# Scan
source flow/bank/scan_stitch.tcl

# Timing-driven placement from there; the scan enable tree stays as built.
global_placement -timing_driven -incremental -density 0.62 -random_seed 1

# The corridor region only guides global placement. The layout tool keeps
# every other cell out of a region, so repair buffers on corridor nets would
# be legalized far away; it goes before repair and legalization.
odb::dbGroup_destroy $corridor_group
odb::dbRegion_destroy [$block findRegion corridor]

# Repair and legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage > $build/reports/place_cells.rpt

# Threshold mix: SLVT at most 35% of the cells
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells by threshold: RVT %d LVT %d SLVT %d (SLVT %.1f%%)" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
if {[dict get $counts SL] > 0.35 * $total} {
    error "place: SLVT over 35% of the cells"
}

# Every endpoint constrained
check_setup -unconstrained_endpoints -verbose > $build/reports/place_unconstrained.rpt
if {![check_setup -unconstrained_endpoints]} {
    error "place: unconstrained endpoints, see $build/reports/place_unconstrained.rpt"
}

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v

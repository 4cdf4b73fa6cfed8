# trm_bank global placement, scan stitching and placement-stage timing

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
read_db $build/scan.odb
read_sdc constraints/bank.sdc
source flow/bank/rc.tcl

# Corridor groups, found from the SRAM pins. The write side holds the
# logic between the last registers and the SRAM inputs (address, enable and
# write data) and the SRAM-side registers that end it. The read side holds
# the logic between the SRAM outputs and the next registers (read data
# select), those registers, and the SRAM-side registers that steer the
# select. Logic fed only by spine-side registers, such as the read lane
# select, stays on the spine side, so that only its result crosses a gap.
set block [ord::get_db_block]

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock] && [$master getType] eq "CORE"}
}

proc is_storage_register {inst} {
    set master [$inst getMaster]
    expr {[string match u_storage.* [$inst getName]] && [$master isSequential] && ![$master isBlock]}
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return ""
    }
    return $net
}

# Whether the logic cone in front of a cell starts at an SRAM-side register
proc fed_by_storage {inst} {
    global storage_fed
    set name [$inst getName]
    if {[info exists storage_fed($name)]} {
        return $storage_fed($name)
    }
    set storage_fed($name) 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            if {[is_storage_register $source] || ([is_logic $source] && [fed_by_storage $source])} {
                set storage_fed($name) 1
                return 1
            }
        }
    }
    return 0
}

proc cone {net direction group_name} {
    upvar 1 $group_name group
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {($direction eq "forward" && ![$iterm isInputSignal]) ||
            ($direction eq "backward" && ![$iterm isOutputSignal])} {
            continue
        }
        if {[dict exists $group [$inst getName]]} {
            continue
        }
        if {[is_storage_register $inst]} {
            dict set group [$inst getName] $inst
            continue
        }
        if {![is_logic $inst] || ($direction eq "backward" && ![fed_by_storage $inst])} {
            continue
        }
        dict set group [$inst getName] $inst
        foreach next [$inst getITerms] {
            if {[set next_net [signal_net $next]] eq ""} {
                continue
            }
            if {($direction eq "forward" && [$next isOutputSignal]) ||
                ($direction eq "backward" && [$next isInputSignal])} {
                cone $next_net $direction group
            }
        }
    }
}

set write_side [dict create]
set read_side [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[set net [signal_net $iterm]] eq "" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            cone $net forward read_side
        } else {
            cone $net backward write_side
        }
    }
}

# SRAM-side registers that steer the read data select
dict for {name inst} $read_side {
    if {![is_logic $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [signal_net $iterm]] eq ""} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [is_storage_register [$driver getInst]]} {
                dict set read_side [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
}

# Clock gates go with the side that holds most of their registers.
foreach inst [$block getInsts] {
    if {![string match u_storage.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set votes [dict create write 0 read 0]
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        set name [[$sink getInst] getName]
        if {[dict exists $write_side $name]} {
            dict incr votes write
        } elseif {[dict exists $read_side $name]} {
            dict incr votes read
        }
    }
    if {[dict get $votes write] >= [dict get $votes read]} {
        dict set write_side [$inst getName] $inst
    } else {
        dict set read_side [$inst getName] $inst
    }
}

foreach side {write read} {
    set group [odb::dbGroup_create [$block findRegion corridor_$side] corridor_$side]
    dict for {name inst} [set ${side}_side] {
        $group addInst $inst
    }
    puts "corridor: [dict size [set ${side}_side]] cells on the $side side"
}

# First placement, by wire length alone, for the chain order
global_placement -density 0.62 -random_seed 1

# Scan
source flow/bank/scan_stitch.tcl

# Timing-driven placement from there. It buffers nets as it goes, and scan
# enable is kept from that until its own tree is built on the new places.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -incremental -density 0.62 -random_seed 1
unset_dont_touch [get_nets scan_en]
source flow/bank/scan_enable.tcl

# The corridor regions only guide global placement. The layout tool keeps
# every other cell out of a region, so repair buffers on corridor nets would
# be legalized far away; they go before repair and legalization.
foreach side {write read} {
    odb::dbGroup_destroy [$block findGroup corridor_$side]
    odb::dbRegion_destroy [$block findRegion corridor_$side]
}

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

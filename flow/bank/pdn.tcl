# Power grid of trm_bank: M1 rails, M5 straps over cells and SRAMs

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M5 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5}

# SRAMs: the core straps cross their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Gap vias
# The via stacks from the straps down to the rails block M2 to M4 around
# each strap, and in the gaps beside the inner column those tracks carry
# every wire to and from the corridor. The stacks there are taken out, but
# for the two rails next to the die edge, which tie the straps over the
# inner column to the rest of the grid. The gaps hold no cell but taps.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set gap_shapes 0
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            foreach gap $plan_gap_vias {
                lassign [lmap value $gap {expr {round($value * $units)}}] x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    odb::dbSBox_destroy $box
                    incr gap_shapes
                    break
                }
            }
        }
    }
}
puts "pdn: $gap_shapes supply vias and patches taken out of the gaps"

# Keep-outs around the rail vias
# The rail vias have no 5 nm M2 end-cap, and the kit's rule deck then wants
# 30 nm corner to corner to the next V1, where the router keeps only the
# LEF's 18 nm. A frame of V1 obstructions 18 nm outside each rail via holds
# signal vias at least 54 nm off it in x or y.
set cut [expr {round(0.018 * $units)}]
set v1 [[ord::get_db_tech] findLayer V1]
set rail_vias 0
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" ||
                [[[$box getBlockVia] getBottomLayer] getName] ne "M1"} {
                continue
            }
            set cuts {}
            foreach via_box [$box getViaBoxes] {
                if {[[$via_box getTechLayer] getName] eq "V1"} {
                    lappend cuts [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
                }
            }
            set x0 [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set a}]]
            set y0 [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set b}]]
            set x1 [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set c}]]
            set y1 [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set d}]]
            set inner $cut
            set outer [expr {2 * $cut}]
            foreach {a b c d} [list \
                [expr {$x0 - $outer}] [expr {$y0 - $outer}] [expr {$x0 - $inner}] [expr {$y1 + $outer}] \
                [expr {$x1 + $inner}] [expr {$y0 - $outer}] [expr {$x1 + $outer}] [expr {$y1 + $outer}] \
                [expr {$x0 - $outer}] [expr {$y0 - $outer}] [expr {$x1 + $outer}] [expr {$y0 - $inner}] \
                [expr {$x0 - $outer}] [expr {$y1 + $inner}] [expr {$x1 + $outer}] [expr {$y1 + $outer}]] {
                odb::dbObstruction_create [ord::get_db_block] $v1 $a $b $c $d
            }
            incr rail_vias
        }
    }
}
puts "pdn: V1 keep-outs around $rail_vias rail vias"

# Every supply pin on its net, and both nets whole
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

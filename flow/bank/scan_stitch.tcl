# Scan chains stitched by location, and a buffer tree on scan enable

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2
set stripe [expr {10.0 * [$block getDbUnitsPerMicron]}]
set north [[$block getDieArea] yMax]

# Flops in serpentine order: stripes from north to south, west to east in
# even stripes and back in odd ones
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {int(($north - $y) / $stripe)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName]]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Two chains of equal length; the first starts at the north
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set previous [$block findNet "scan_in\[$chain\]"]
    foreach member $members {
        set inst [$block findInst [lindex $member 2]]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The chain's last QN drives scan_out; its tied driver goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $previous
    odb::dbNet_destroy $old_net
    puts "scan: chain $chain holds [llength $members] flops"
}

# Scan enable tree: one buffer for each tile of loads, and one for each
# group of those. The tree is kept out of later repairs.
proc buffer_by_tiles {net tile_um level} {
    set block [ord::get_db_block]
    set tile [expr {$tile_um * [$block getDbUnitsPerMicron]}]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set tiles [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles "[expr {int($x / $tile)}],[expr {int($y / $tile)}]" $iterm
    }
    set count 0
    foreach key [lsort [dict keys $tiles]] {
        set loads [dict get $tiles $key]
        # Buffer and net get different names, because a netlist reader
        # refuses a cell named like a wire.
        set name "scan_en_tree_${level}_$count"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "scan_en_branch_${level}_$count"]
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_nets [$branch getName]]
        incr count
    }
    puts "scan: $count scan enable buffers at level $level"
}

set scan_enable [$block findNet scan_en]
buffer_by_tiles $scan_enable 8 1
buffer_by_tiles $scan_enable 30 2
global_connect

# Scan enable tree: one buffer for each tile of loads, and one for each
# group of those. The tree is kept out of later repairs, so it is built from
# the flops' final places, after the timing-driven placement.

set block [ord::get_db_block]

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

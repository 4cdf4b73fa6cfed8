# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 2
set stripe [expr {10.0 * [$block getDbUnitsPerMicron]}]
set north [[$block getDieArea] yMax]

# The inner SRAM column parts the corridor from the spine side, and every
# link across it is a wire through a gap. The chains therefore run through
# the corridor first, from north to south, and then through the spine side
# from south to north, which crosses the column once.
set corridor_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set corridor_west [expr {min($corridor_west, [[$inst getBBox] xMax])}]
    }
}

# Flops in serpentine order within each band: stripes of 10 um, alternating
# in direction
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        if {$x >= $corridor_west} {
            set row [expr {int(($north - $y) / $stripe)}]
        } else {
            set row [expr {1001 + int($y / $stripe)}]
        }
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName]]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Two chains of equal length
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

# Scan chain stitching by place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set top_chains {16 17 18 19}
set band [expr {round(10.0 * $dbu)}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# Drive a scan_out port from a chain's last net, through the buffer that held it at zero
proc drive_scan_out {block buffer_master port source} {
    set net [port_net $block $port]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set buffer $driver
        } else {
            $iterm disconnect
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_[string map {[ _ ] {}} $port]]
        [$buffer findITerm Y] connect $net
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source
}

# Top chains, in bands of 10 um that turn at each end
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "[$inst getName] is already stitched" }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    set along [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend flops [list $row $along [$inst getName]]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double([llength $top_chains])))}]
foreach chain $top_chains {
    set members [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set previous [port_net $block scan_in\[$chain\]]
    foreach member $members {
        set inst [$block findInst [lindex $member 2]]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [lindex $member 2]_scan_QN]
            [$inst findITerm QN] connect $previous
        }
    }
    drive_scan_out $block $buffer_master scan_out\[$chain\] $previous
    puts "chain $chain: [llength $members] flops"
}

# Partition chains
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trm_bank"} continue
    regexp {^u_bank(\d)$} [$inst getName] -> bank
    foreach local {0 1} {
        set chain [expr {2 * $bank + $local}]
        set input [$inst findITerm scan_in\[$local\]]
        set net [port_net $block scan_in\[$chain\]]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        set output [$inst findITerm scan_out\[$local\]]
        set source [$output getNet]
        if {$source eq [port_net $block scan_out\[$chain\]]} continue
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block u_bank${bank}_scan_out_$local]
            $output connect $source
        }
        drive_scan_out $block $buffer_master scan_out\[$chain\] $source
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}
global_connect

# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    # The reset synchronizer stays out of the chains: scan_mode bypasses it.
    if {[string match u_reset_sync.* $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops to SDFH, [llength $kept] kept out: $kept"

set left [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[string match u_reset_sync.* [$inst getName]]} continue
    $inst getName
}]
if {[llength $left]} { error "[llength $left] flops without a scan twin, such as [lindex $left 0]" }

# Scan flops in place of plain ones, scan enable on every scan flop

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
read_db $build/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Replace each DFFHQNx<n> by SDFHx<n> of the same threshold. Both have only
# QN. The masters differ in their pins, so the flop is made anew under its
# own name and takes over the old one's nets.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}__scan"]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Nothing but scan flops may be left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] &&
        ![string match ICG* [$master getName]] && ![$master isBlock]} {
        error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped"

write_db $build/scan.odb
write_def $build/scan.def

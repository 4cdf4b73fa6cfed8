# Netlist and parasitics of the top from its DEF, for flat timing

set platform $::env(PLATFORM_DIR)
set def $::env(FLAT_TOP_DEF)
set wires $::env(FLAT_TOP_WIRES)
set out $::env(FLAT_TOP_OUT)
if {$wires ni {extracted estimated}} {
    error "FLAT_TOP_WIRES must be extracted or estimated, not $wires"
}
foreach file [list $def $::env(BANK_LEF) $::env(BANK_VIEWS)/trm_bank_ss.lib] {
    if {![file exists $file]} {
        error "cannot run without $file"
    }
}

# Views at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(BANK_LEF)
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(BANK_VIEWS)/trm_bank_ss.lib
read_def $def

# Netlist without the physical-only cells, which have no timing view
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        lappend physical $master
    }
}
file mkdir $out
write_verilog -remove_cells $physical $out/rhodonite_trm.v

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
if {$wires eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/rhodonite_trm.spef
} else {
    # Wire values of the top's flow before routing
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M6 M7}
    estimate_parasitics -placement -spef_file $out/rhodonite_trm.spef
}
set stamp [open $out/wires.txt w]
puts $stamp "$wires $def"
close $stamp

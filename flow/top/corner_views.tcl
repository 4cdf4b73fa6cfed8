# Kit and partition views at the corners of TOP_CORNERS, for the stages from the clock tree on

set platform $::env(PLATFORM_DIR)
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(BANK_LEF)

# One scene a corner, the slow one first
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The kit ships one view of the record-table SRAM, which the constraints derate.
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $::env(BANK_VIEWS)/trm_bank_[string tolower $corner].lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

proc read_mode_constraints {} {
    read_sdc $::env(TOP_SDC)
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit leaves M8 and M9 without resistance, which stops any grid analysis; values from its extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M6 M7}
}

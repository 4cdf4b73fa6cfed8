# Kit and partition views at the slow corner, shared by every top stage

set platform $::env(PLATFORM_DIR)
set vt_names {R RVT L LVT SL SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {suffix name} $vt_names {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(BANK_LEF)

foreach {suffix name} $vt_names {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${name}_SS_nldm_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(BANK_LIB)

# Cells left out of every repair
# The fractional drives are barred as in the kit's own flow, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

proc read_mode_constraints {} {
    read_sdc $::env(TOP_SDC)
}

proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit leaves M8 and M9 without resistance, which stops any grid analysis; values from its extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    # The spine clock trunk runs on M5, not on the kit's averaged clock layer.
    set_wire_rc -clock -layer M5
    # The top's long wires run north on M7 and across on M6, so estimates take those layers by direction.
    set_wire_rc -signal -layers {M6 M7}
}

# Kit views for every bank stage, at the corners of BANK_CORNERS (SS by default)

set platform $::env(PLATFORM_DIR)
set corners SS
if {[info exists ::env(BANK_CORNERS)]} {
    set corners $::env(BANK_CORNERS)
} elseif {[info exists ::env(BANK_CORNER)]} {
    set corners $::env(BANK_CORNER)
}
set corner [lindex $corners 0]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# One scene a corner when there are several, the first the slow one
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach name $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $name]
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }
    # The kit ships one typical view of the SRAM, used at every corner.
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
}

# Cells kept out of repair: tiny drives that crowd pins, flops without a
# scan twin, negative-edge flops, latches and the larger clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Parasitics of the routed top from OpenROAD's own extraction (OpenRCX), for the last-violation stage
#
# The layout tool's extraction splits long straight wires into short pieces, and OpenRCX does not: it keeps each
# straight piece of metal as one resistance with its capacitance at one end, which reads a long spine run slower.
# On trm-route-19 the same wires read 279.8 ps at spine_repeater9786/A from the layout tool's extraction and
# 372.5 ps from OpenRCX's, the figure that the sign-off reported; on ordinary nets the two agree. The last-violation
# stage reads this file so that it repairs the slew that sign-off will see. OpenROAD reads DEF, not the layout
# tool's database.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(BANK_LEF)
read_def $::env(RCX_DEF)

# Via resistances from the kit's wire values; its technology file has none. A kit Liberty sets the units in which
# the wire values are written.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
set tech [ord::get_db_tech]
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} { error "rcx: $layer has no resistance after the kit's wire values" }
    puts [format "rcx: %s %.1f ohm a cut" $layer $ohms]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "rcx: wrote $::env(RCX_SPEF)"

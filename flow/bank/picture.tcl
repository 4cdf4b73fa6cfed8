# Picture of the partition, placed unless BANK_PICTURE_DEF names another stage

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set layout $::env(BANK_BUILD)/placed.def
if {[info exists ::env(BANK_PICTURE_DEF)]} {
    set layout $::env(BANK_PICTURE_DEF)
}
read_def $layout

# Cells and SRAMs without the supply rails and straps, which would hide them
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -resolution 0.12 $::env(BANK_PICTURE)

# Picture of the placed top, drawn by OpenROAD from the DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# Layers in PICTURE_LAYERS stay visible, so that a routed top shows its buses
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {$layer in $shown} continue
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)

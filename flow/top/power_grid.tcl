# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows, spine and channels
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.2 -pitch 21.6 -offset 2.16
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.2 -pitch 21.6 -offset 2.16
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
# Default via arrays between M8 and M9 break the kit's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: via stacks from the mesh onto their M5 straps
define_pdn_grid -name partition -macro -cells {trm_bank} -voltage_domains CORE
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078

# Record-table SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram7_256x32} -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

pdngen

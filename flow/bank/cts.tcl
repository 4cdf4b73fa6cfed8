# trm_bank clock tree, timing repair at the slow and fast corners

set build $::env(BANK_BUILD)
source flow/bank/load.tcl
source $::env(PNR_HOOKS)
read_db $build/placed.odb
read_sdc constraints/bank.sdc
source flow/bank/rc.tcl
estimate_like_extraction $platform/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable tree
# Its buffers drive a tile of about 50 scan enables each, too much for
# BUFx4 at the slow corner. Repair leaves the tree alone, so it is sized
# here.
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_R]
    }
}

# Port buffers
# An input that meets logic, or an output driven by logic, gets a buffer of
# its own, so that the top sees one known cell at every pin. The net between
# pin and buffer is kept from repair, which otherwise took some of these
# buffers out again and hung logic on the pin.
set buffer_cell BUFx2_ASAP7_75t_R
proc is_buffer_or_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock] || [string match BUF* [$master getName]]}
}
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set needed 0
    foreach iterm [$net getITerms] {
        if {![is_buffer_or_register [$iterm getInst]]} {
            set needed 1
        }
    }
    if {$needed} {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]]
        set_dont_touch [get_nets [[$port getNet] getName]]
        incr port_buffers
    }
}
puts "cts: $port_buffers port buffers"

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, and every SRAM input would then need a long hold
# chain. They are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# SRAM-side clock gates stay where placement put them, beside their
# registers in the corridor. Left free, the tree builder moved them towards
# the trunk, the read data gate to the spine side, and every gated branch
# then crossed a gap to reach its registers.
set sram_side_gates {}
foreach inst [$block getInsts] {
    if {[string match u_storage.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend sram_side_gates $inst
    }
}

# Tree
# LVT buffers keep the insertion delay, and with it the 5% derate that
# every port's hold check pays, about 20% shorter than RVT ones. A slew of
# 55 ps at the slow corner stays under the 60 ps limit at the typical one.
# The skew bound keeps the port registers within the spine budget.
set tree_skew 30
set tree_slew 55
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_max_diameter 20 \
    {*}[tree_limit_options $tree_skew $tree_slew]

foreach inst $sram_side_gates {
    $inst setPlacementStatus PLACED
}

# SRAM clocks
# Each SRAM is clocked through a buffer of its own from the net that feeds
# the nearest SRAM-side clock gate. The write and read data registers beside
# the SRAMs sit behind those gates, so the SRAM sees the edge about a gate
# and a buffer level before the registers that drive its inputs, which its
# 50 ps input hold time needs. A register leaf would clock it after them,
# and a leaf behind a gate would stop its clock whenever that gate is closed.
set gate_nets {}
foreach inst $sram_side_gates {
    lappend gate_nets [list [[$inst findITerm CLK] getNet] [$inst getLocation] [$inst getName]]
}
if {$gate_nets eq ""} {
    error "cts: no SRAM-side clock gate to take the SRAM clock from"
}

# The buffer stands 2 um off the SRAM edge that carries the clock pin.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach gate $gate_nets {
        lassign $gate net location gate_name
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_gate $gate_name
            set best_distance $distance
        }
    }
    # Buffer and net get different names, because a netlist reader refuses
    # a cell named like a wire.
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set sram_box [$sram getBBox]
    if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set buffer_x [expr {[$sram_box xMax] + 2000}]
    } else {
        set buffer_x [expr {[$sram_box xMin] - 2000 - [$buffer_master getWidth]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "cts: [$sram getName] clocked from [$best getName], the clock of $best_gate [expr {$best_distance / 1000.0}] um away"
    incr index
}
global_connect
detailed_placement

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
source constraints/bank.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build/reports
report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
report_checks -path_delay max -digits 1 -format full_clock_expanded > $build/reports/cts_setup_before.rpt
report_checks -path_delay min -digits 1 -format full_clock_expanded > $build/reports/cts_hold_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair at both corners
# Hold is repaired to 10 ps beyond the 8 ps uncertainty, for the change
# from placement estimates to extracted wires.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_skew -digits 1 >> $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/reports/cts_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage > $build/reports/cts_cells.rpt

write_db $build/cts.odb
write_def $build/cts.def

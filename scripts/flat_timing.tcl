# Flat timing of rhodonite_trm with its eight trm_bank partitions, one mode and corner a session

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_wires $::env(FLAT_TOP_WIRES)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
file mkdir $out
set summary [open $out/summary.txt w]

proc note {args} {
    puts $::summary [join $args]
    flush $::summary
    puts "flat: [join $args]"
}

# A missing input ends the session at once, and the check fails.
proc cannot_run {reason} {
    note verdict FAIL cannot run: $reason
    close $::summary
    exit 1
}

# Inputs
if {$mode ni {func shift} || $corner ni {SS FF}} {
    cannot_run "mode $mode and corner $corner, expected func or shift and SS or FF"
}
set sdc constraints/trm_$mode.sdc
set inputs [list $::env(FLAT_BANK_NETLIST) $::env(FLAT_BANK_SPEF) $::env(FLAT_TOP_NETLIST) $sdc]
if {$::env(FLAT_TOP_SPEF) ne ""} {
    lappend inputs $::env(FLAT_TOP_SPEF)
}
foreach file $inputs {
    if {![file exists $file]} {
        cannot_run "no $file"
    }
}
note mode $mode
note corner $corner
note bank_netlist $::env(FLAT_BANK_NETLIST)
note bank_spef $::env(FLAT_BANK_SPEF)
note top_netlist $::env(FLAT_TOP_NETLIST)
note top_spef [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : $::env(FLAT_TOP_SPEF)}]
note top_wires $top_wires

# Kit views at the corner
# The kit has only a typical view of both SRAMs. The mode's SDC derates the
# record-table SRAM, and the partition's SRAM gets the lines of the partition
# constraints below.
set lib $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib/fakeram_256x128.lib
read_liberty $lib/fakeram7_256x32.lib

# Netlists, the partition as a module
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes rhodonite_trm} message]} {
    cannot_run "link: $message"
}
foreach bank $banks {
    set cell [get_cells -quiet $bank]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        cannot_run "$bank is not a linked trm_bank module"
    }
}
note leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# Parasitics
set start [clock seconds]
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
note spef_seconds [expr {[clock seconds] - $start}]

# Constraints of the mode
# The SDC places its port delays at the mean register arrival, which needs the
# built tree. Its set_load comes after the SPEF, so the top's SPEF is read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {[array exists ::clock_arrival::chosen]} {
    note port_reference [lindex [array names ::clock_arrival::chosen] 0]
}

# Partition SRAM derate
# The partition constraints' own lines are run here, so that both levels
# derate the SRAM's delays and checks alike.
set bank_sdc constraints/bank.sdc
if {![file exists $bank_sdc]} {
    cannot_run "no $bank_sdc"
}
set stream [open $bank_sdc]
set bank_derates {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*\*/fakeram_256x128\]\s*$} $line]} {
        lappend bank_derates [string trim $line]
    }
}
close $stream
if {[llength $bank_derates] != 4} {
    cannot_run "$bank_sdc has [llength $bank_derates] SRAM derate lines, expected 4"
}
foreach line $bank_derates {
    eval $line
    note bank_sram_derate $line
}

# Annotation
# Every driver with a load must carry parasitics. A port or pin that drives
# nothing (an unused input bit) has no wire to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    cannot_run "annotation report not understood"
}
set report [open $out/unannotated.rpt w]
puts $report $annotation
close $report
set unannotated 0
set counted {}
set section none
foreach line [split $annotation "\n"] {
    if {[string match "Found * partially*" $line]} {
        set section partial
    } elseif {[string match "Found * unannotated drivers*" $line]} {
        set section unannotated
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set object [get_pins -quiet $name]
        set driver_pins 1
        if {$object eq ""} {
            set object [get_ports -quiet $name]
            set driver_pins 0
        }
        # A name that can't be found again counts against the check.
        if {$object eq ""} {
            incr unannotated
            lappend counted $name
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} continue
        set net_pins [llength [get_pins -quiet -of_objects $net]]
        if {$net_pins > $driver_pins} {
            incr unannotated
            lappend counted $name
        }
    }
}
note unannotated_drivers_with_loads $unannotated
if {[llength $counted]} {
    note unannotated_with_loads [lrange $counted 0 9]
}
note partially_unannotated_drivers $partial

# Worst slack and paths
set start [clock seconds]
set slack(setup) [sta::worst_slack_cmd max]
set slack(hold) [sta::worst_slack_cmd min]
note timing_seconds [expr {[clock seconds] - $start}]
foreach check {setup hold} {
    note worst_$check [format %.1f [sta::time_sta_ui $slack($check)]]
}
with_output_to_variable tns { report_tns -digits 1 }
note [string trim $tns]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold_paths.rpt

# Worst paths into and out of each partition
# The setup search keeps the worst path to every endpoint, whose launching and
# capturing registers the clock check reads.
set start [clock seconds]
set boundary [open $out/boundary.txt w]
puts $boundary "instance direction check slack startpoint endpoint"
set pairs [open $out/crossing_paths.txt w]
puts $pairs "instance direction slack launch capture"
foreach bank $banks {
    set ins [get_pins -filter "direction == input" $bank/*]
    set pins(into) [lsearch -all -inline -not -exact $ins [get_pins $bank/clk]]
    set pins(out) [get_pins -filter "direction == output" $bank/*]
    foreach direction {into out} {
        # A search frees the paths of the one before, so each is read at once.
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -through $pins($direction) -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1]
            if {![llength $paths]} {
                puts $boundary "$bank $direction $check none - -"
                continue
            }
            set worst [lindex $paths 0]
            foreach path $paths {
                if {[get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
                if {$check ne "setup" || $mode ne "func"} continue
                set capture [get_property $path endpoint_clock_pin]
                if {$capture eq "" || $capture eq "NULL"} continue
                puts $pairs [format "%s %s %.1f %s %s" $bank $direction [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name $capture]]
            }
            set from [get_full_name [get_property $worst startpoint]]
            set to [get_full_name [get_property $worst endpoint]]
            puts $boundary [format "%s %s %s %.1f %s %s" $bank $direction $check [get_property $worst slack] $from $to]
        }
    }
}
close $boundary
close $pairs
note boundary_seconds [expr {[clock seconds] - $start}]

# The clock check reads the functional sessions only.
if {$mode eq "func"} {
    # Clock arrival at every register clock pin
    # Written as the early and late arrival of the rising edge. Clock gates and
    # SRAMs are no sinks of the tree and are left out.
    set arrivals [open $out/clock_arrivals.txt w]
    puts $arrivals "level pin early late"
    set missing 0
    foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
        set instance [$pin instance]
        set cell [get_property $instance ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        set name [get_full_name $pin]
        set level [expr {[regexp {^(u_bank\d)/} $name -> bank] ? $bank : "top"}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            incr missing
            continue
        }
        puts $arrivals "$level $name $early $late"
    }
    close $arrivals
    note registers_without_arrival $missing

    # Registers at the partition boundaries
    # The top's registers that launch into a partition or capture from it, found
    # through the fan-in and fan-out of its pins.
    set crossing [open $out/crossing_registers.txt w]
    puts $crossing "instance direction register"
    foreach bank $banks {
        set ins [get_pins -filter "direction == input" $bank/*]
        set ins [lsearch -all -inline -not -exact $ins [get_pins $bank/clk]]
        foreach pin [get_fanin -to $ins -flat -startpoints_only] {
            puts $crossing "$bank into [get_full_name $pin]"
        }
        foreach pin [get_fanout -from [get_pins -filter "direction == output" $bank/*] -flat -endpoints_only] {
            puts $crossing "$bank out [get_full_name $pin]"
        }
    }
    close $crossing
}

# Verdict
set failures {}
if {$unannotated || $partial} {
    lappend failures "$unannotated unannotated and $partial partially unannotated drivers"
}
if {[info exists missing] && $missing} {
    lappend failures "$missing register clock pins without an arrival"
}
if {$slack(hold) < 0} {
    lappend failures "hold slack below zero"
}
if {$corner eq "SS" && $slack(setup) < 0} {
    lappend failures "setup slack below zero"
}
if {$top_wires ne "extracted" || $::env(FLAT_TOP_SPEF) eq ""} {
    lappend failures "the top's wires are $top_wires, not extracted, so this run is an estimate"
}
if {[llength $failures]} {
    note verdict FAIL [join $failures "; "]
    close $summary
    exit 1
}
note verdict PASS
close $summary
exit 0

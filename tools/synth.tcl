# Synthesis of one level with gatesyn
#
# Run as: gatesyn tools/synth.tcl name=value ...
# Words: top, files, sdc, out, libs (kit Liberty, slow corner, macros last),
# params (NAME=VALUE list), reset, dont_use, threads, stages, sdc_dir, keep
# (modules whose borders the build keeps).

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: word '$word' is not name=value"
    }
    set option($key) $value
}
foreach key {top files sdc out libs threads} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
foreach key {params reset dont_use stages sdc_dir keep} {
    if {![info exists option($key)]} {
        set option($key) ""
    }
}

set_thread_count $option(threads)

# Libraries
foreach lib $option(libs) {
    read_liberty $lib
}
if {$option(dont_use) ne ""} {
    set_dont_use $option(dont_use)
}

# Registers keep their RTL names and polarity, so that the sign-off RTL
# check and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
if {$option(reset) ne ""} {
    set_reset_inputs $option(reset)
}

# Sources
set read_options [list -top $option(top)]
foreach param $option(params) {
    lappend read_options -parameter $param
}
read_rtl {*}$read_options {*}$option(files)
if {$option(keep) ne ""} {
    set_keep_hierarchy {*}$option(keep)
}
link_design $option(top)

# Constraints
if {$option(sdc_dir) ne ""} {
    read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
    read_sdc $option(sdc)
}

# Build
set build_options {}
if {$option(stages) ne ""} {
    file mkdir $option(stages)
    lappend build_options -stages $option(stages)
}
synthesize {*}$build_options

# Results
file mkdir [file dirname $option(out)]
write_netlist -flat $option(out)
report_results
report_cell_usage -flat
report_checks -path_count 5 -digits 1

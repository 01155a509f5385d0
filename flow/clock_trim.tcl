# CLOCK TREE TRIM, a session of its own
# Reads a copy of the layout at the tree or ECO stage with the functional constraints at SS alone,
# the wires estimated from placement or read from the given extraction, sizes the core_clk tree's
# buffers and gates in the phase or phases named by CLOCK_TRIM_PHASES (trim_clock_tree in
# flow/clock_balance.tcl), toward the target in ps given by CLOCK_TRIM_TARGET if it is set and
# not empty, and writes the sizes that changed, one "instance master" line each,
# between a header and a summary line.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
foreach name {CLOCK_TRIM_STAGE CLOCK_TRIM_DB CLOCK_TRIM_SPEF CLOCK_TRIM_OUT} {
    if {![info exists ::env($name)]} {
        error "clock trim: $name is not set"
    }
}
set stage $::env(CLOCK_TRIM_STAGE)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CLOCK_TRIM_DB)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(CLOCK_TRIM_SPEF) ne ""} {
    read_spef $::env(CLOCK_TRIM_SPEF)
} else {
    estimate_parasitics -placement
}
# Only clock arrivals are asked for. The constraints are read as before the tree is built, whose
# port delays do not count from the registers' clock arrival: with them counted from it, the
# timer took ten times as long over each size (7 ms against 0.6 ms).
read_sdc $mode_sdc(func)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $flow_dir/clock_balance.tcl
set phases [expr {[info exists ::env(CLOCK_TRIM_PHASES)] ? $::env(CLOCK_TRIM_PHASES) : "both"}]
set target [expr {[info exists ::env(CLOCK_TRIM_TARGET)] ? $::env(CLOCK_TRIM_TARGET) : ""}]
set summary [trim_clock_tree $stage $phases $target]

set out [open $::env(CLOCK_TRIM_OUT) w]
puts $out "# clock trim $stage"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
        puts $out [list [$inst getName] $master]
    }
}
puts $out "# $summary"
close $out

source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/8_route_global.odb
set ::clock_tree_built 1
read_sdc $mode_sdc([lindex $modes 0])
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Signals stay on M2 to M7, and the M7 band's obstruction keeps them out of the band.
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
    -output_drc $layout_dir/route_detail_drc.rpt -verbose 1

write_db $layout_dir/9_route_detail.odb
write_def $layout_dir/9_route_detail.def

# REPORT
set drc_count 0
if {[file exists $layout_dir/route_detail_drc.rpt]} {
    set drc [open $layout_dir/route_detail_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match violation* [string trim $line]]} {
            incr drc_count
        }
    }
    close $drc
}
set report [open $layout_dir/route_detail.rpt w]
puts $report "drc_violations $drc_count"
puts $report "antenna_violations [check_antennas -report_file $layout_dir/route_detail_antenna.rpt]"
close $report
puts [exec cat $layout_dir/route_detail.rpt]

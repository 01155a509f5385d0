source [file join [file dirname [info script]] settings.tcl]

foreach lib [concat $slow_libs [lrange $fast_libs 0 end-1]] {
    read_liberty $lib
}
read_db $layout_dir/7_cts.odb
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_slack {label} {
    global modes corners report
    foreach mode $modes {
        foreach corner $corners {
            set scene [sta::find_scene ${mode}_$corner]
            puts $report [format "%s %s_%s setup_slack_ps %.1f setup_tns_ps %.1f hold_slack_ps %.1f hold_tns_ps %.1f" \
                $label $mode $corner \
                [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
        }
    }
}
set report [open $layout_dir/route_global.rpt w]

# GLOBAL ROUTE
# The M7 band is an obstruction of the floorplan, so no route enters it.
global_route -congestion_report_file $layout_dir/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack routed

# REPAIR ON THE ROUTES
# Cells that the repairs add or move are legalized and their nets routed again.
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# The delay cells serve hold repair only. Freed earlier, they were taken as slew buffers on
# nets of forty loads, which then broke the slew limit once extracted.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hook_hold_repair_options route_global]
source $flow_dir/test_nets.tcl
build_test_nets route_global -estimate -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/route_global_congestion.rpt
estimate_parasitics -global_routing
report_slack repaired
check_test_nets route_global -estimate -global_routing
check_placement -report_file_name $layout_dir/route_global_placement.rpt

write_db $layout_dir/8_route_global.odb
write_def $layout_dir/8_route_global.def

# ANTENNAS
# Counted on the global routes, for the record. The kit gives no antenna rules.
puts $report "antenna_violations [check_antennas -report_file $layout_dir/route_global_antenna.rpt]"
close $report
puts [exec cat $layout_dir/route_global.rpt]

foreach mode $modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -sort_by_slack \
        -fields {fanout capacitance} -digits 1 > $layout_dir/route_global_${mode}_setup.rpt
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -sort_by_slack \
        -digits 1 > $layout_dir/route_global_${mode}_hold.rpt
}

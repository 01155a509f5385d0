source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/5_scan_stitch.odb
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
}
set_mode [lindex $modes 0]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DESIGN REPAIR
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# TEST CONTROL NETS
source $flow_dir/test_nets.tcl
build_test_nets place_detail -rebuild -legalize -estimate -placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -report_file_name $layout_dir/place_detail_placement.rpt

write_db $layout_dir/6_place_detail.odb
write_def $layout_dir/6_place_detail.def

# REPORT
set report [open $layout_dir/place_detail.rpt w]

set placed 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr placed
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "placed_cells $placed"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $placed}]]

# Scan enable tree: the SE pins of the scan flops and the B2 pins of the scan muxes.
set scan_enable_loads 0
set direct_loads 0
set fanouts {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
    } elseif {[string match scan_mux_* [$inst getName]]} {
        set net [[$inst findITerm B2] getNet]
    } else {
        continue
    }
    incr scan_enable_loads
    dict incr fanouts [$net getName]
    if {[$net getName] eq "scan_en"} {
        incr direct_loads
    }
}
puts $report "scan_en_loads $scan_enable_loads"
puts $report "scan_en_nets [dict size $fanouts]"
puts $report "scan_en_largest_fanout [tcl::mathfunc::max {*}[dict values $fanouts]]"
puts $report "scan_en_loads_on_port_net $direct_loads"

foreach mode $modes {
    set scene [sta::find_scene ${mode}_ss]
    set worst [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    puts $report [format "%s_ss worst_slack_ps %.1f wns_ps %.1f tns_ps %.1f" $mode $worst [expr {min(0.0, $worst)}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
}
close $report

foreach mode $modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -sort_by_slack \
        -fields {fanout capacitance} -digits 1 > $layout_dir/place_detail_${mode}_paths.rpt
}

# CONGESTION
# A trial global route, not saved, for the congestion over the macro columns.
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/place_detail_congestion.rpt

puts [exec cat $layout_dir/place_detail.rpt]

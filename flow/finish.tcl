source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/10_eco.odb
set ::clock_tree_built 1
read_sdc $mode_sdc([lindex $modes 0])
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $routing_layers -] bottom_layer top_layer
set report [open $layout_dir/finish.rpt w]

# ANTENNAS
# Nets that break a rule get jumpers, or diodes where the kit has them, and are routed again.
set antenna_before [check_antennas -report_file $layout_dir/finish_antenna_before.rpt]
if {$antenna_before} {
    if {$diode_master eq ""} {
        repair_antennas -jumper_only
    } else {
        repair_antennas $diode_master
    }
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed
}
set antenna_after [check_antennas -report_file $layout_dir/finish_antenna.rpt]
puts $report "antenna_violations_before_repair $antenna_before"
puts $report "antenna_violations $antenna_after"

# NETLIST
# Written ahead of the fill, whose cells have no function and no Liberty view.
write_verilog $layout_dir/wcb.v

# FILL
# Every gap in every row gets a filler, so that the wells run through and reach a tap.
filler_placement $filler_masters
global_connect
check_placement -report_file_name $layout_dir/finish_placement.rpt

# FINAL CHECK OF THE WIRES
detailed_route -check_only -output_drc $layout_dir/finish_drc.rpt
set drc_count 0
if {[file exists $layout_dir/finish_drc.rpt]} {
    set drc [open $layout_dir/finish_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match violation* [string trim $line]]} {
            incr drc_count
        }
    }
    close $drc
}
puts $report "drc_violations $drc_count"

write_db $layout_dir/11_finish.odb
write_def $layout_dir/11_finish.def

write_def $layout_dir/wcb.def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set placed 0
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
    } elseif {[$master getType] eq "CORE"} {
        incr placed
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts $report "placed_cells $placed"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "filler_cells $fill"
close $report
puts [exec cat $layout_dir/finish.rpt]

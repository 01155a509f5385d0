source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $layout_dir/6_place_detail.def
source $platform_dir/openRoad/make_tracks.tcl

# A global route of the placed cells gives the congestion map.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

# The viewer runs the drawing in a window of its own and closes it after.
proc draw_pictures {} {
    global layout_dir

    # LAYOUT
    # Cells, macros, pins, blockages and the M6 and M7 straps, whose gap marks the M7 band.
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.12 $layout_dir/layout.png

    # CONGESTION
    # All layers, then M6 alone, the only east-west layer over the macros.
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 0.12 $layout_dir/congestion.png
    gui::set_heatmap Routing Layer M6
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.12 $layout_dir/congestion_m6.png
    gui::dump_heatmap Routing $layout_dir/congestion_m6.csv
}
gui::show draw_pictures false

# M6 OVER THE MACROS
# Usage of the gcells that lie wholly over a macro, column by column.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set heatmap [open $layout_dir/congestion_m6.csv]
gets $heatmap
set cells {}
while {[gets $heatmap line] >= 0} {
    lappend cells [split $line ,]
}
close $heatmap
set report [open $layout_dir/congestion.rpt w]
puts $report "column_x_um gcells mean_m6_usage_pct max_m6_usage_pct"
foreach x [lsort -integer [dict keys $columns]] {
    set values {}
    foreach cell $cells {
        lassign $cell x0 y0 x1 y1 value
        foreach box [dict get $columns $x] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 * $dbu >= $bx0 && $x1 * $dbu <= $bx1 && $y0 * $dbu >= $by0 && $y1 * $dbu <= $by1} {
                lappend values $value
            }
        }
    }
    if {[llength $values]} {
        puts $report [format "%.2f %d %.1f %.1f" [expr {double($x) / $dbu}] [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
}
close $report
puts [exec cat $layout_dir/congestion.rpt]

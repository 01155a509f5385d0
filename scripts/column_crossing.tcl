source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

# The routed DEF is read, since the router may write its database in a newer schema than
# this OpenROAD reads.
set layout $layout_dir/11_finish.def
if {[info exists ::env(LAYOUT_DEF)]} {
    set layout $::env(LAYOUT_DEF)
}

set failed 0
proc check {name ok detail} {
    global failed
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failed
    }
}

if {![file exists $layout]} {
    check column_crossing 0 "no layout at $layout"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $layout

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# MACRO COLUMNS
# Macros that share their west edge form a column, and its box spans all of them.
set column_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
        dict lappend column_macros [[$inst getBBox] xMin] $inst
    }
}
if {![dict size $column_macros]} {
    check column_crossing 0 "no placed macro in $layout"
    exit 1
}
set columns {}
set macros {}
set column_index 0
foreach x [lsort -integer [dict keys $column_macros]] {
    incr column_index
    set boxes {}
    foreach inst [dict get $column_macros $x] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macros [list macro [$inst getName] [lindex $boxes end]]
    }
    lappend columns [list column "column $column_index ([llength $boxes] macros)" \
        [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
            [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]]
}
set regions [concat $columns [lsort -integer -index {2 0} [lsort -integer -index {2 1} $macros]]]
set region_count [llength $regions]
set span_low [tcl::mathfunc::min {*}[lmap region $regions {lindex $region 2 0}]]
set span_high [tcl::mathfunc::max {*}[lmap region $regions {lindex $region 2 2}]]

# FREE TRACKS
# A supply shape takes every track whose wire would come closer to it than the layer's spacing.
# What it leaves of each track inside a box is that track's free length there.
set layer_names {M5 M6}
foreach layer_name $layer_names {
    set layer($layer_name) [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer($layer_name)]
    if {$grid eq "NULL"} {
        check column_crossing 0 "no $layer_name track grid in $layout"
        exit 1
    }
    set horizontal($layer_name) [expr {[$layer($layer_name) getDirection] eq "HORIZONTAL"}]
    set tracks($layer_name) [expr {$horizontal($layer_name) ? [$grid getGridY] : [$grid getGridX]}]
    set keep($layer_name) [expr {[$layer($layer_name) getSpacing] + [$layer($layer_name) getWidth] / 2.0}]
    set supply_shapes($layer_name) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $layer_names} {
                lappend supply_shapes([[$sbox getTechLayer] getName]) \
                    [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

proc covered_length {intervals} {
    set length 0
    set reach {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$reach eq "" || $low > $reach} {
            incr length [expr {$high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            incr length [expr {$high - $reach}]
            set reach $high
        }
    }
    return $length
}

# Tracks are taken across the box, from its south to its north side on a horizontal layer.
proc free_tracks {layer_name box} {
    global horizontal tracks keep supply_shapes
    lassign $box x0 y0 x1 y1
    if {!$horizontal($layer_name)} {
        lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
    }
    set blockers {}
    foreach shape $supply_shapes($layer_name) {
        lassign $shape low_x low_y high_x high_y
        if {!$horizontal($layer_name)} {
            lassign [list $low_y $low_x $high_y $high_x] low_x low_y high_x high_y
        }
        if {$high_x > $x0 && $low_x < $x1 && $high_y + $keep($layer_name) > $y0 && $low_y - $keep($layer_name) < $y1} {
            lappend blockers [list [expr {max($low_x, $x0)}] [expr {min($high_x, $x1)}] \
                [expr {$low_y - $keep($layer_name)}] [expr {$high_y + $keep($layer_name)}]]
        }
    }
    set count 0
    set free 0
    foreach track $tracks($layer_name) {
        if {$track < $y0 || $track > $y1} {
            continue
        }
        incr count
        set taken {}
        foreach blocker $blockers {
            if {$track > [lindex $blocker 2] && $track < [lindex $blocker 3]} {
                lappend taken [lrange $blocker 0 1]
            }
        }
        incr free [expr {$x1 - $x0 - [covered_length $taken]}]
    }
    return [list $count $free [expr {$x1 - $x0}]]
}

# SIGNAL WIRES
# Every routed net but the supplies. Inside each box the wire on M5 and M6 is summed, and the
# spans that the net covers from west to east are joined, on M6 alone and on any layer.
for {set index 0} {$index < $region_count} {incr index} {
    foreach key {M5_nets M6_nets M6_crossing any_crossing M5_length M6_length} {
        set figure($index,$key) 0
    }
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    array unset span
    array unset used
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set low_x [$shape xMin]
            set high_x [$shape xMax]
            if {$high_x <= $span_low || $low_x >= $span_high} {
                continue
            }
            set low_y [$shape yMin]
            set high_y [$shape yMax]
            set layer_name [[$shape getTechLayer] getName]
            for {set index 0} {$index < $region_count} {incr index} {
                lassign [lindex $regions $index 2] x0 y0 x1 y1
                if {$high_x <= $x0 || $low_x >= $x1 || $high_y <= $y0 || $low_y >= $y1} {
                    continue
                }
                set clipped [list [expr {max($low_x, $x0)}] [expr {min($high_x, $x1)}]]
                lappend span($index,any) $clipped
                if {$layer_name ni $layer_names} {
                    continue
                }
                set length [expr {max([lindex $clipped 1] - [lindex $clipped 0], min($high_y, $y1) - max($low_y, $y0))}]
                set figure($index,${layer_name}_length) [expr {$figure($index,${layer_name}_length) + $length}]
                set used($index,$layer_name) 1
                if {$layer_name eq "M6"} {
                    lappend span($index,M6) $clipped
                }
            }
        }
    }
    foreach key [array names used] {
        lassign [split $key ,] index layer_name
        incr figure($index,${layer_name}_nets)
    }
    foreach key [array names span] {
        lassign [split $key ,] index kind
        lassign [lindex $regions $index 2] x0 y0 x1 y1
        if {[covered_length $span($key)] >= $x1 - $x0} {
            incr figure($index,${kind}_crossing)
        }
    }
}
if {!$routed_nets} {
    check column_crossing 0 "no routed signal wire in $layout"
    exit 1
}

# REPORT
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
puts "layout $layout"
puts "routed signal nets $routed_nets"
puts ""
puts [format "%-28s %-5s %-17s %-17s %6s %9s %9s %10s %7s %7s %10s %6s" \
    region layer "x (um)" "y (um)" nets "crossing" "any layer" "wire (um)" tracks free "free (um)" use]
for {set index 0} {$index < $region_count} {incr index} {
    lassign [lindex $regions $index] kind name box
    lassign $box x0 y0 x1 y1
    foreach layer_name {M6 M5} {
        lassign [free_tracks $layer_name $box] count free across
        set use [expr {$free ? 100.0 * $figure($index,${layer_name}_length) / $free : 0.0}]
        set use_figure($index,$layer_name) $use
        set free_figure($index,$layer_name) [expr {double($free) / $across}]
        set crossing [expr {$layer_name eq "M6" ? $figure($index,M6_crossing) : "-"}]
        set any_layer [expr {$layer_name eq "M6" ? $figure($index,any_crossing) : "-"}]
        puts [format "%-28s %-5s %-17s %-17s %6d %9s %9s %10.1f %7d %7.1f %10.1f %5.1f%%" \
            $name $layer_name [format "%.3f-%.3f" [um $x0] [um $x1]] [format "%.3f-%.3f" [um $y0] [um $y1]] \
            $figure($index,${layer_name}_nets) $crossing $any_layer [um $figure($index,${layer_name}_length)] \
            $count $free_figure($index,$layer_name) [um $free] $use]
        if {!$count || !$free} {
            check column_crossing 0 "$name has no free $layer_name track"
        }
    }
}
puts ""

# BUDGET
# Each column may carry the planned crossing on at most its share of the free M6 tracks.
for {set index 0} {$index < $region_count} {incr index} {
    lassign [lindex $regions $index] kind name
    if {$kind ne "column"} {
        continue
    }
    set crossing $figure($index,M6_crossing)
    set share [expr {$crossing / $free_figure($index,M6)}]
    check column_crossing_wires [expr {$crossing <= $column_crossing_wires}] \
        [format "%s: %d nets cross on M6, budget %d" $name $crossing $column_crossing_wires]
    check column_crossing_share [expr {$share <= $column_crossing_share && $use_figure($index,M6) <= 100 * $column_crossing_share}] \
        [format "%s: crossing nets take %.1f%% and all M6 wire %.1f%% of %.0f free tracks, limit %.0f%%" \
            $name [expr {100 * $share}] $use_figure($index,M6) $free_figure($index,M6) [expr {100 * $column_crossing_share}]]
}

# PICTURE
# M6 signal wires over the columns, with the macros outlined. Supplies are hidden, so the M6
# straps show as the dark lines at their pitch. The viewer needs QT_QPA_PLATFORM=offscreen.
proc draw_columns {} {
    global picture picture_area
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    save_image -area $picture_area -resolution 0.08 $picture
}
if {[info exists ::env(COLUMN_PICTURE)]} {
    set picture $::env(COLUMN_PICTURE)
    set margin [expr {3.0 * $dbu}]
    set picture_area [lmap value [list [expr {$span_low - $margin}] \
        [expr {[tcl::mathfunc::min {*}[lmap region $regions {lindex $region 2 1}]] - $margin}] \
        [expr {$span_high + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap region $regions {lindex $region 2 3}]] + $margin}]] {um $value}]
    gui::show draw_columns false
}
exit [expr {$failed ? 1 : 0}]

source [file join [file dirname [info script]] settings.tcl]

foreach lib [concat $slow_libs [lrange $fast_libs 0 end-1]] {
    read_liberty $lib
}
read_db $layout_dir/6_place_detail.odb
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
set_mode [lindex $modes 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_root"} {
            return $iterm
        }
    }
    return ""
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORT BUFFERS
# Every port that switches meets a buffer first. The clocks get theirs from the tree, and the
# scan controls, which are held in every mode, keep their buffer trees from placement. The scan
# muxes are kept from the repairs, and a scan input that meets one directly would stay bare, so
# the mark is lifted for this step.
set kept {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach inst $kept {
    $inst setDoNotTouch 1
}
detailed_placement

# MACRO CLOCK PINS
# Each macro's two clock pins get a buffer of their own, standing just outside the pin channel
# level with the clock pins, since the macro's clock pins load the wire far more than a
# buffer's input does; where another macro's column fills that spot, the buffer stands beside
# the macro's far edge and its wire crosses the macro. The buffer hangs on the core_clk tree
# below the branches.
proc make_buffer {name master_name x y input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output_net
}
set macro_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin_y 0
    set pin_count 0
    set input_net NULL
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        set box [$iterm getBBox]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pin_count
        set input_net [$iterm getNet]
    }
    set master [$db findMaster $clock_macro_buffer]
    set x [expr {[[$inst getBBox] xMin] - round(($pin_channel + 0.5) * $dbu) - [$master getWidth]}]
    set y [expr {$pin_y / $pin_count - round($row_height * $dbu / 2)}]
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[[$other getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax]} {
            set x [expr {[[$inst getBBox] xMax] + round($row_height * $dbu)}]
            break
        }
    }
    set net [make_buffer clock_macro_$macro_index $clock_macro_buffer $x $y $input_net]
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    incr macro_index
}

# GROUPS BY PLACE
# A set of pins is cut in two across the longer side of its bounding box, into shares that
# keep each part near the size limit, until each part has at most limit pins and a
# half-perimeter of at most span.
proc split_points {points limit span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $limit && $dx + $dy <= $span)} {
        return [list $points]
    }
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set cut [expr {max(1, min($count - 1, ($count * ($parts / 2) + $parts / 2) / $parts))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_points [lrange $sorted $cut end] $limit $span]]
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [concat [location_of $iterm] [list $iterm]]
        }
    }
    return $points
}

# CLOCK GATES AS LEAVES
# A gate drives its registers directly, as a leaf buffer would: its registers are cut into
# groups of at most clock_leaf_size within clock_leaf_span, the gate serves the first group
# and a copy of it, with the same clock, enable and test enable, serves each other group, each
# at the middle of its registers. In run 024 a gate drove four to five leaf buffers, a stage
# of about 32 ps at SS that only the gated registers paid.
set leaf_span [expr {round($clock_leaf_span * $dbu)}]
set gate_copies 0
set gates 0
set gate_master [$db findMaster $clock_leaf_gate]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    $inst swapMaster $gate_master
    set master $gate_master
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set points [load_points $net]
    if {![llength $points]} {
        continue
    }
    incr gates
    set index 0
    foreach group [split_points $points $clock_leaf_size $leaf_span] {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master "[$inst getName]_leaf$index"]
            foreach iterm [$inst getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "GCLK"} {
                    continue
                }
                [$gate findITerm [[$iterm getMTerm] getName]] connect $pin_net
            }
            set output [odb::dbNet_create $block "[$net getName]_leaf$index"]
            $output setSigType CLOCK
            [$gate findITerm GCLK] connect $output
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr gate_copies
        }
        place_at $gate {*}[centroid $group]
        incr index
    }
}
puts "clock gates: $gates gates, $gate_copies copies, each at the middle of its registers"

# TOP OF THE CORE_CLK TREE
# A root buffer just inside the south edge under the clock pin drives one branch buffer for each
# region of clock_branches, at the middle of its sinks. The scan chains put a lockup latch where
# they pass from one region to the next, so every sink of a region hangs below its own branch.
set core [$block getCoreArea]
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMin] + round(2 * $row_height * $dbu)}]
set root_net [make_buffer clock_root $clock_root_buffer $root_x $root_y $clock_net]

set branch_count [llength $clock_branches]
for {set index 0} {$index < $branch_count} {incr index} {
    set region_sinks($index) {}
}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_root"} {
        continue
    }
    lassign [location_of $iterm] x y
    set fraction_x [expr {double($x - [$core xMin]) / [$core dx]}]
    set fraction_y [expr {double($y - [$core yMin]) / [$core dy]}]
    set region 0
    foreach branch $clock_branches {
        lassign $branch x0 y0 x1 y1
        if {$fraction_x >= $x0 && $fraction_x <= $x1 && $fraction_y >= $y0 && $fraction_y <= $y1} {
            break
        }
        incr region
    }
    lappend region_sinks($region) $iterm
}

# BELOW THE BRANCHES
# Below each branch buffer the tree is built here rather than by the tree builder: leaf buffers,
# each driving at most clock_leaf_size registers within clock_leaf_span, then levels of mid
# buffers, each driving at most clock_mid_size loads of the level below within a span that
# grows with the level, until the branch drives at most clock_mid_size; every buffer stands at
# the middle of its loads. With about 230 leaves to a branch that is two mid levels, and every
# register is five cell stages from the clock pin: root, branch, two mid buffers, and its leaf
# buffer or gate. In run 024 the tree builder left five or six stages, and the sixth set the
# latest arrival (238.7 ps at SS against about 208 ps for five).
set mid_span [expr {round($clock_mid_span * $dbu)}]
set band_urx [expr {[$core xMax] - round($m7_band_east_margin * $dbu)}]
set band_llx [expr {$band_urx - round([$core dx] * $m7_band_fraction)}]
set leaf_count 0
set mid_count 0
for {set index 0} {$index < $branch_count} {incr index} {
    set sinks $region_sinks($index)
    if {![llength $sinks]} {
        continue
    }
    set points [lmap iterm $sinks {concat [location_of $iterm] [list $iterm]}]
    # A vertical wire over the M7 band runs on M5 at about 1.6 times M7's resistance: in a
    # trial the trunk to a branch buffer in the band took 51 ps with 153 ps of slew at SS. A
    # branch whose sinks' middle lies in the band stands just west of it, so that its trunk
    # keeps to M7 and the branch's own wires cross the band on M6.
    lassign [centroid $points] x y
    if {$x > $band_llx && $x < $band_urx} {
        set x [expr {$band_llx - round($dbu)}]
    }
    set branch_net [make_buffer clock_branch_$index $clock_branch_buffer $x $y $root_net]
    set registers {}
    set leaves {}
    set macros {}
    foreach point $points {
        set inst [[lindex $point 2] getInst]
        set master [$inst getMaster]
        if {[regexp {^clock_macro_} [$inst getName]]} {
            lappend macros $point
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            lappend leaves $point
        } else {
            lappend registers $point
        }
    }
    foreach group [split_points $registers $clock_leaf_size $leaf_span] {
        lassign [centroid $group] x y
        set net [make_buffer clock_leaf_${index}_$leaf_count $clock_leaf_buffer $x $y $branch_net]
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaves [list $x $y [[$block findInst clock_leaf_${index}_$leaf_count] findITerm A]]
        incr leaf_count
    }
    # Each level above the leaves groups the loads of the level below, until the branch
    # drives at most clock_mid_size of them.
    set level 0
    while {[llength $leaves] > $clock_mid_size || $level == 0} {
        set uppers {}
        foreach group [split_points $leaves $clock_mid_size [expr {$mid_span * ($level + 1)}]] {
            lassign [centroid $group] x y
            set name clock_mid${level}_${index}_$mid_count
            set net [make_buffer $name $clock_mid_buffer $x $y $branch_net]
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend uppers [list $x $y [[$block findInst $name] findITerm A]]
            incr mid_count
        }
        set leaves $uppers
        incr level
    }
    # A macro's clock pins load its buffer's wire heavily, so the buffer hangs one level above
    # the leaves, on the output net of the nearest buffer that the branch drives, and the balance
    # brings it to the registers with a short delay cell. Hung on the branch net in a trial, it
    # took an 80 ps delay cell and came in 12 ps after the registers.
    foreach point $macros {
        lassign $point x y iterm
        set nearest ""
        set best 0
        foreach upper $leaves {
            set distance [expr {abs([lindex $upper 0] - $x) + abs([lindex $upper 1] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest [[lindex $upper 2] getInst]
                set best $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
    }
    foreach iterm $sinks {
        if {[$iterm getNet] eq $clock_net} {
            $iterm disconnect
            $iterm connect $branch_net
        }
    }
    puts "clock branch $index: [llength $registers] registers on leaf buffers, [llength $leaves] leaves"
}
puts "core_clk tree: $leaf_count leaf buffers, $mid_count mid buffers"
detailed_placement

# TCK
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter]
set tck_net [[$block findBTerm tck] getNet]
clock_tree_synthesis {*}$tree_options -clk_nets [list [$tck_net getName]]

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# CLOCK UNIT BALANCE
# Judged here on estimated wires, and again at the ECO stage on the extracted ones. The tree's
# buffers and gates are first sized for speed alone, so that the delay cells are chosen for the
# tree that the trim starts from: chosen on the builder's sizes, the delay cells of units that
# the trim then made early put some units 24 ps past the others.
source $flow_dir/clock_balance.tcl
estimate_parasitics -placement
trim_clock_tree_apart cts "" speed
balance_clock_units cts

# CLOCK TREE TRIM
# The tree's buffers are sized for a common arrival below the delay cells' steps, and the port
# delays then count again from the registers' new mean arrival.
trim_clock_tree_apart cts "" target
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
detailed_placement

# SCAN ORDER BY LEAF
# A scan step from one clock leaf to another sees the skew and the derate of the two clock paths
# below the point where they part, on a path of one wire, and most hold cells on scan paths came
# from steps between leaves that part near the root. Each run of a chain between its
# lockup latches is put in order again leaf by leaf, with its first and last flop kept, so the
# lockup latches, chain lengths and chain ends stay as stitched.
source $flow_dir/scan_leaf_order.tcl

# TIMING REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin

# INPUT DELAY CELLS
# An input's least delay is 0 ps from the registers' mean clock arrival, and the capturing
# register sees that edge late by its skew and derates, so an input path without hold cells
# misses hold at FF by up to 13 ps (run 019). Where the input keeps its setup reserve at SS, its
# port buffer becomes the delay cell that gives the missing delay, in place of hold cells behind
# it. The cells are tried from the
# one whose delay covers the miss down to the smallest, and the timer judges each.
estimate_parasitics -placement
set input_delay_cells 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[[$buffer getMaster] getName] ne $port_buffer} {
        continue
    }
    set output [get_pins [$buffer getName]/Y]
    set hold_slack [get_property $output slack_min]
    if {$hold_slack >= $hold_margin || [get_property $output slack_max] < $input_delay_setup_reserve} {
        continue
    }
    set candidates {}
    foreach entry $input_delay_cells_by_delay {
        lassign $entry cell added
        set candidates [linsert $candidates 0 $cell]
        if {$hold_slack + $added >= $hold_margin} {
            break
        }
    }
    set chosen $port_buffer
    foreach cell $candidates {
        replace_cell [$buffer getName] $cell
        if {[get_property $output slack_max] >= $input_delay_setup_reserve} {
            set chosen $cell
            break
        }
    }
    if {$chosen eq $port_buffer} {
        replace_cell [$buffer getName] $port_buffer
    } else {
        incr input_delay_cells
    }
}
puts "input delay cells: $input_delay_cells port buffers replaced"
detailed_placement

# The delay cells serve hold repair only. Freed earlier, they were taken as slew buffers on
# nets of forty loads, which then broke the slew limit once extracted.
unset_dont_use $hold_cells
# Only the ends under the margin are repaired. Padding beyond it on estimated wires cost 1,130
# cells at global route in run 019, most of which the routed wires did not need, and the ECO
# stage repairs what the estimates miss.
repair_timing -hold -hold_margin $hold_margin {*}[hook_hold_repair_options cts]
detailed_placement
check_placement -report_file_name $layout_dir/cts_placement.rpt

source $flow_dir/test_nets.tcl
build_test_nets cts -legalize -estimate -placement
write_db $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def

# REPORT
# Skew is the spread of the late latency over the registers of a clock, insertion its mean.
estimate_parasitics -placement
set report [open $layout_dir/cts.rpt w]
foreach mode $modes {
    foreach corner $corners {
        set scene [sta::find_scene ${mode}_$corner]
        puts $report [format "%s_%s setup_slack_ps %.1f setup_tns_ps %.1f hold_slack_ps %.1f hold_tns_ps %.1f" $mode $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
}
foreach clock {core_clk tck} {
    set arrivals [::clock_arrival::sinks $clock]
    foreach corner $corners {
        set scene [lindex $modes 0]_$corner
        if {![dict exists $arrivals $scene]} {
            continue
        }
        set values [dict values [dict get $arrivals $scene]]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%s %s registers %d latency_min_ps %.1f latency_max_ps %.1f skew_ps %.1f insertion_ps %.1f" \
            $clock $corner [llength $values] $low $high [expr {$high - $low}] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}
close $report
puts [exec cat $layout_dir/cts.rpt]
report_clock_skew > $layout_dir/cts_skew.rpt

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
        if {[$iterm isOutputSignal]} {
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
# The tree builder puts macros on a tree of their own, clocked well apart from the flops. Their
# clock pins leave the net for the build and are hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        lappend macro_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# CLOCK GATES AS LEAVES
# A clock gate drives its registers directly, as a leaf buffer does. Its registers are cut into
# groups of at most clock_sink_cluster whose half-perimeter is at most clock_gate_span; the gate
# serves the first group and a copy of it, with the same clock, enable and test enable, serves
# each other group, each at the middle of its registers. One gate driving a tree of its own below
# it brought its registers in 55 to 80 ps after its clock pin where they spread over about
# 110 um, later than any ungated register (run record 028). The span is wider than a leaf
# buffer's: each copy is one more sink of the branch trees, and with the leaf's 30 um the copies
# deepened them (run record 029).
proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [concat [location_of $iterm] [list $iterm]]
        }
    }
    return $points
}
proc split_points {points limit span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $limit && $dx + $dy <= $span)} {
        return [list $points]
    }
    # Cut across the longer side, into halves of whole groups where the count decides.
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set cut [expr {max(1, min($count - 1, ($count * ($parts / 2) + $parts / 2) / $parts))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_points [lrange $sorted $cut end] $limit $span]]
}
set gate_span [expr {round($clock_gate_span * $dbu)}]
set gates 0
set gate_copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set points [load_points $net]
    if {![llength $points]} {
        continue
    }
    incr gates
    $net setSigType CLOCK
    set index 0
    foreach group [split_points $points $clock_sink_cluster $gate_span] {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$index"]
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
        set sum_x 0
        set sum_y 0
        foreach point $group {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set master [$gate getMaster]
        $gate setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
            [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        incr index
    }
}
detailed_placement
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

proc make_buffer {name master_name x y input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output_net
}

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

set branch_nets {}
for {set index 0} {$index < $branch_count} {incr index} {
    set sinks $region_sinks($index)
    if {![llength $sinks]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [location_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set branch_net [make_buffer clock_branch_$index $clock_branch_buffer \
        [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $root_net]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $branch_net
    }
    lappend branch_nets [$branch_net getName]
    puts "clock branch $index: [llength $sinks] sinks"
}
detailed_placement

set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_sink_diameter]

# BRANCHES, ROOT AND TCK
clock_tree_synthesis {*}$tree_options -clk_nets $branch_nets
clock_tree_synthesis {*}$tree_options -clk_nets [list [$root_net getName]]
set tck_net [[$block findBTerm tck] getNet]
clock_tree_synthesis {*}$tree_options -clk_nets [list [$tck_net getName]]

# STAGES WITH ONE LOAD
# The builder runs once for each gate, each branch and the root, and each run starts from a
# root buffer of its own: a gate, a branch buffer or the root then drives one buffer beside it
# or at the middle of its sinks, which drives the rest. Each such buffer is a stage of 15 to
# 35 ps at SS that splits no load. With every buffer at its fastest size and its delay cells
# taken out, the tree of run 022 brought its latest registers in at 287.7 ps, and at 247.9 ps
# with 306 such buffers taken out too (the tree stage's placement, estimated wires, a probe
# script outside the flow). A core_clk buffer whose input net has no other
# load and is driven by a buffer or gate of the tree is taken out, and its loads move to its
# input net; where it is a branch buffer, the buffer that drives it is taken out instead.
proc single_load_stages {root_net} {
    global block
    set removed 0
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [driver_of $net]
        set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
        if {[llength $loads] == 1 && $driver_inst ne ""} {
            set load_inst [[lindex $loads 0] getInst]
            set load_master [[$load_inst getMaster] getName]
            set driver_master [[$driver_inst getMaster] getName]
            if {[string match BUF* $load_master] && ([string match BUF* $driver_master] ||
                    [[$driver_inst getMaster] findMTerm GCLK] ne "NULL")} {
                set victim $load_inst
                if {[regexp {^clock_branch_} [$load_inst getName]] && [string match BUF* $driver_master] &&
                        ![regexp {^clock_(root|branch)} [$driver_inst getName]]} {
                    set victim $driver_inst
                }
                set input [[$victim findITerm A] getNet]
                set output [[$victim findITerm Y] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                odb::dbInst_destroy $victim
                odb::dbNet_destroy $output
                incr removed
                if {$victim eq $load_inst} {
                    # The net now holds the removed buffer's loads; look at it again.
                    set pending [linsert $pending 0 $input]
                } else {
                    # The branch buffer hangs where its driver did; go on below it.
                    lappend pending [[$load_inst findITerm Y] getNet]
                }
                continue
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $removed
}
puts "core_clk tree: [single_load_stages $clock_net] buffers with one load taken out"

# STAGES IN FRONT OF GATES
# The branch's tree treats a gate as one more register, so a gate hung on a leaf buffer, most
# often one that drove one or two gates and nothing else: a stage of 16 to 33 ps that only the
# gated registers pay. The gates of a leaf buffer move together to the net above it where that
# leaves the latest register group below that net no later, by the timer at SS on estimated
# wires, since their clock pins load that net and delay every group below it. A buffer left
# without loads is taken out.
proc latest_group_below {net} {
    set latest 0.0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                set arrival [get_property [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]] arrival_max_rise]
                if {[string is double -strict $arrival]} {
                    set sum [expr {$sum + $arrival}]
                    incr count
                }
            }
        }
        if {$count} {
            set latest [expr {max($latest, $sum / $count)}]
        }
    }
    return $latest
}
proc gate_leaf_stages {} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
            continue
        }
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || [regexp {^clock_(root|branch)} [$leaf getName]]} {
            continue
        }
        dict lappend leaves $leaf $clock_pin
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set moved 0
    set kept 0
    set removed 0
    dict for {leaf clock_pins} $leaves {
        set input [[$leaf findITerm A] getNet]
        set output [[$leaf findITerm Y] getNet]
        # The gates of one leaf move together, since each one's load delays the others.
        set before [latest_group_below $input]
        foreach clock_pin $clock_pins {
            $clock_pin disconnect
            $clock_pin connect $input
        }
        estimate_parasitics -placement
        if {[latest_group_below $input] > $before + 0.1} {
            foreach clock_pin $clock_pins {
                $clock_pin disconnect
                $clock_pin connect $output
            }
            estimate_parasitics -placement
            incr kept [llength $clock_pins]
        } else {
            incr moved [llength $clock_pins]
        }
        if {[$output getITermCount] == 1} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return [list $moved $kept $removed]
}
lassign [gate_leaf_stages] moved_up kept_down removed
puts "core_clk tree: $moved_up gates moved above their leaf buffers, $kept_down kept on them, $removed buffers left without loads taken out"

# MACROS ON THE REGISTER TREE
# Each macro's two clock pins get a buffer of their own, hung on the tree near the macro and
# balanced with the registers afterwards.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
            return 1
        }
    }
    return 0
}
set leaves {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[drives_registers $output]} {
            lappend leaves $inst
        }
        lappend pending $output
    }
}
puts "[llength $leaves] leaf buffers on the ungated core_clk tree"
set macro_index 0
foreach entry $macro_pins {
    lassign $entry iterm old_net
    set inst [$iterm getInst]
    if {[info exists macro_clock_net([$inst getName])]} {
        $iterm connect $macro_clock_net([$inst getName])
        continue
    }
    # The buffer stands just outside the pin channel, level with the clock pins, since the
    # macro's clock pins load the wire far more than a buffer's input does.
    set pin_y 0
    set pin_count 0
    foreach pin $macro_clock_pins {
        set box [[$inst findITerm $pin] getBBox]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pin_count
    }
    # Where another macro's column fills that spot, the buffer stands beside the macro's far
    # edge and its wire crosses the macro.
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
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    # The macro's wire is long and its pins heavy, so its buffer hangs one level above the
    # nearest leaf buffer, beside the buffer that drives that leaf.
    set input [[$nearest findITerm A] getNet]
    set parent [driver_of $input]
    if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]] &&
            ![regexp {^clock_(root|branch)} [[$parent getInst] getName]]} {
        set input [[[$parent getInst] findITerm A] getNet]
    }
    set net [make_buffer clock_macro_$macro_index $clock_macro_buffer $x $y $input]
    $net setSigType CLOCK
    $iterm connect $net
    set macro_clock_net([$inst getName]) $net
    if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
        odb::dbNet_destroy $old_net
    }
    incr macro_index
}
detailed_placement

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

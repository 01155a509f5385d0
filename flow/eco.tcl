source [file join [file dirname [info script]] settings.tcl]

foreach lib [concat $slow_libs [lrange $fast_libs 0 end-1]] {
    read_liberty $lib
}
read_db $layout_dir/9_route_detail.odb
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
}
set_mode [lindex $modes 0]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# Extracted from the routed wires with the kit's rules, as sign-off does, before the constraints
# are read, so that the port delays count from the extracted mean clock arrival. The timer takes
# the extraction through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco_routed.spef
read_spef $layout_dir/eco_routed.spef
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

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
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts $report "$label slew_violations $slew capacitance_violations $capacitance fanout_violations $fanout"
}
set report [open $layout_dir/eco.rpt w]
report_slack routed

# CHANGES
# The stage works in two rounds, the clock first and the data paths after, each routed and
# extracted before the next. Only the cells that a round adds or resizes move: every other cell
# is locked for the legalization, and only the nets that changed are routed again. The trim
# resizes a thousand or so tree buffers; judged on the wires they had before, the hold repair of
# the same round left misses of 7 ps at FF once they were routed again.
set block [ord::get_db_block]
proc start_changes {} {
    global block masters
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}
proc route_changes {label spef} {
    global block masters report routing_layers route_seed layout_dir platform_dir modes mode_sdc
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts $report "${label}_added_cells $added"
    puts $report "${label}_resized_cells $resized"
    global_route -end_incremental
    lassign [split $routing_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed $route_seed \
        -output_drc $layout_dir/${label}_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    # The port delays count from the registers' mean clock arrival on these wires.
    foreach mode $modes {
        read_sdc -mode $mode $mode_sdc($mode)
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $modes 0]
}
start_changes

# CLOCK UNIT BALANCE
# On the extracted wires the tree's buffers and gates are sized for speed again, the units are
# balanced again, mostly by resizing the delay cells of the tree stage, and the tree is trimmed
# again for a common arrival. The constraints are read again afterwards, since the port delays
# count from the mean clock arrival.
source $flow_dir/clock_balance.tcl
puts $report [trim_clock_tree_apart eco $layout_dir/eco_routed.spef speed]
puts $report [balance_clock_units eco]
set first_trim [trim_clock_tree_apart eco $layout_dir/eco_routed.spef target]
puts $report $first_trim
if {![regexp {sized for a target of ([0-9.]+) ps} $first_trim -> eco_target]} {
    error "clock trim eco: no target in \"$first_trim\""
}
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]

# TCK LATENCY
# The tck tree is short, and its registers meet core_clk registers in the chains and at the
# crossings. Buffers at its root bring its latest arrival to within 25 ps of core_clk's. This is
# judged on the extracted wires, since the estimates before routing read the core_clk tree some
# 100 ps slower than it routes.
proc latest_arrival {clock} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        if {$arrival >= $half} {
            set arrival [expr {$arrival - $half}]
        }
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}
set tck_net [[$block findBTerm tck] getNet]
set gap [expr {[latest_arrival core_clk] - [latest_arrival tck]}]
puts $report [format "tck_gap_before_ps %.1f" $gap]
set delay_cells 0
while {$gap > $tck_latency_gap && $delay_cells < 12} {
    insert_buffer -net [$tck_net getName] -buffer_cell $tck_delay_cell \
        -buffer_name tck_delay_$delay_cells -net_name tck_delay_${delay_cells}_out
    incr delay_cells
    set gap [expr {[latest_arrival core_clk] - [latest_arrival tck]}]
}
puts $report [format "tck_delay_cells %d tck_gap_ps %.1f" $delay_cells $gap]
route_changes eco_clock $layout_dir/eco_clock.spef
report_slack clock

# CLOCK TRIM ON THE ROUTED CHANGES
# The pass above judged the nets that it changed on the wires that they had before, and their
# new routes moved single units by 10 ps or more. The tree is trimmed once more on the routed
# wires, toward the target of the pass above, and the resized cells are routed again. A group
# that the new routes made later is brought back toward that target where a faster size allows;
# trimmed toward the latest group on the new routes instead, every other group was slowed to it
# and the next routes moved the latest group later again. A second balance here chose delay
# cells past the latest group and raised it.
start_changes
puts $report [trim_clock_tree_apart eco_routed $layout_dir/eco_clock.spef target $eco_target]
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
route_changes eco_clock_trim $layout_dir/eco_clock_trim.spef
report_slack clock_trim

# REPAIR
start_changes
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin
# The delay cells serve hold repair only. Freed earlier, they were taken as slew buffers on
# nets of forty loads, which then broke the slew limit once extracted.
unset_dont_use $hold_cells
# On the extracted wires the margin is all that hold repair needs to keep: an end that meets it
# gets no further padding (the hook gives the option where the tool pads by default). Padded
# here, 419 scan links of run 016 had taken hold cells that the stage's own timing read at
# 10.8 ps or more.
repair_timing -hold -hold_margin $hold_margin {*}[hook_hold_repair_options eco]
source $flow_dir/test_nets.tcl
build_test_nets eco
route_changes eco $layout_dir/eco_repaired.spef

write_db $layout_dir/10_eco.odb
write_def $layout_dir/10_eco.def

report_slack repaired
check_test_nets eco
close $report
puts [exec cat $layout_dir/eco.rpt]

foreach mode $modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -sort_by_slack \
        -fields {fanout capacitance} -digits 1 > $layout_dir/eco_${mode}_setup.rpt
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -sort_by_slack \
        -digits 1 > $layout_dir/eco_${mode}_hold.rpt
}

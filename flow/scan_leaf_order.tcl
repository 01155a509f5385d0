source [file join [file dirname [info script]] scan_order.tcl]

# TRACING
# The next element of a chain is the first scan input, lockup latch or scan output found on a
# net or behind the buffers and inverter pairs that repairs put on it.
proc scan_next {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name [$bterm getName]]]} {
                return [list port $bterm ""]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                return [list flop $inst $iterm]
            }
            if {$pin eq "B1" && [string match scan_mux_* [$inst getName]]} {
                return [list flop [mux_flop [[$inst findITerm Y] getNet]] $iterm]
            }
            if {$pin eq "D" && [string match lockup_* [$inst getName]]} {
                return [list latch $inst $iterm]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return {}
}

proc mux_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [mux_flop [[$inst getFirstOutput] getNet]]
        }
    }
    error "scan mux output [$net getName] reaches no flop"
}

# Each chain as a list of {kind inst scan_input}, from its scan input port to its scan output.
proc trace_chains {} {
    global block chain_count
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set items {}
        while 1 {
            set found [scan_next $net]
            if {![llength $found]} {
                error "chain $chain breaks after [llength $items] elements at [$net getName]"
            }
            lassign $found kind object scan_input
            if {$kind eq "port"} {
                if {[plain_name [$object getName]] ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at [$object getName]"
                }
                break
            }
            lappend items [list $kind $object $scan_input]
            set net [[$object findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
        }
        lappend chains $items
    }
    return $chains
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# CLOCK PATHS
# A register's clock path, as the nets from its leaf up through buffers, inverters and clock
# gates to the root. Where the paths of two registers part decides how much of their clock is
# not shared. The 5% derate of each side counts on that part alone, so a scan step between
# leaves that part near the root loses some 10 ps of hold slack at FF even between leaves of equal
# arrival, while a step between leaves of one parent loses little.
proc clock_path {net} {
    global clock_path_memo
    set leaf [$net getName]
    if {[info exists clock_path_memo($leaf)]} {
        return $clock_path_memo($leaf)
    }
    set names {}
    while {$net ne "NULL" && [llength $names] < 64} {
        lappend names [$net getName]
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    set clock_path_memo($leaf) $names
    return $names
}

# The number of nets above the higher of two leaves at which their clock paths meet.
proc parting_level {a b} {
    global node_branch parting_memo
    set key "$node_branch($a) $node_branch($b)"
    if {![info exists parting_memo($key)]} {
        set path_a $::node_path($a)
        set path_b $::node_path($b)
        set level [llength $path_a]
        set index 0
        foreach net $path_a {
            set other [lsearch -exact $path_b $net]
            if {$other >= 0} {
                set level [expr {max($index, $other)}]
                break
            }
            incr index
        }
        set parting_memo($key) $level
    }
    return $parting_memo($key)
}

# A step is charged only where the clock paths of its two registers part further up than the
# set number of nets. This replaces the charge per group of the stitch.
proc step_length {a b} {
    global scan_step_penalty scan_leaf_common_levels
    set length [distance $a $b]
    if {[parting_level $a $b] > $scan_leaf_common_levels} {
        set length [expr {$length + $scan_step_penalty}]
    }
    return $length
}

proc leaf_steps {names} {
    global node_branch scan_leaf_common_levels
    set steps 0
    set far 0
    foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
        if {$node_branch($a) ne $node_branch($b)} {
            incr steps
        }
        if {[parting_level $a $b] > $scan_leaf_common_levels} {
            incr far
        }
    }
    return [list $steps $far]
}

proc count_steps {when names} {
    global counts
    lassign [leaf_steps $names] steps far
    dict incr counts steps_$when $steps
    dict incr counts far_$when $far
}

proc path_length {names} {
    set length 0.0
    foreach a [lrange $names 0 end-1] b [lrange $names 1 end] {
        set length [expr {$length + [distance $a $b]}]
    }
    return $length
}

# ORDER
# A run takes part only if every register in it takes the rising edge of core_clk. Within it
# the chain goes to the nearest register, a step between leaves whose clock paths part far up
# counting extra, and 2-opt and Or-opt moves then shorten it under the same charge.
set scan_step_penalty $scan_leaf_penalty
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains_before [trace_chains]
set runs {}
foreach items $chains_before {
    set run {}
    foreach item [concat $items [list {end {} {}}]] {
        lassign $item kind inst scan_input
        if {$kind eq "flop"} {
            if {[llength $run]} {
                set next_of([lindex $run end]) $inst
            }
            lappend run $inst
            set scan_input_of($inst) $scan_input
            continue
        }
        lappend runs $run
        set run {}
    }
}

set counts [dict create runs 0 kept 0 links 0 moved 0 steps_before 0 steps_after 0 far_before 0 far_after 0 length_before 0.0 length_after 0.0]
set stale_nets {}
foreach run $runs {
    set eligible [expr {[llength $run] >= 4}]
    foreach inst $run {
        set base [lindex [split [[$inst getMaster] getName] _] 0]
        if {[string match SDFL* $base] || [string match DFFL* $base] ||
            [lindex [clock_root [[$inst findITerm CLK] getNet] 1] 0] ne "core_clk"} {
            set eligible 0
        }
        set box [$inst getBBox]
        set node_x($inst) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set node_y($inst) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set node_branch($inst) [leaf_of $inst]
        set node_path($inst) [clock_path [[$inst findITerm CLK] getNet]]
    }
    dict incr counts links [expr {[llength $run] - 1}]
    count_steps before $run
    dict set counts length_before [expr {[dict get $counts length_before] + [path_length $run]}]
    if {!$eligible} {
        dict incr counts kept
        count_steps after $run
        dict set counts length_after [expr {[dict get $counts length_after] + [path_length $run]}]
        continue
    }
    dict incr counts runs

    set first [lindex $run 0]
    set last [lindex $run end]
    set rest [lrange $run 1 end-1]
    set path [list $first]
    set here $first
    while {[llength $rest]} {
        set best_at 0
        set best Inf
        set index 0
        foreach inst $rest {
            set length [step_length $here $inst]
            if {$length < $best} {
                set best $length
                set best_at $index
            }
            incr index
        }
        set here [lindex $rest $best_at]
        lappend path $here
        set rest [lreplace $rest $best_at $best_at]
    }
    lappend path $last
    set path [shorten_path $path]

    # The old order stays where the new one is no shorter under the same charge.
    set cost_old 0.0
    set cost_new 0.0
    foreach a [lrange $run 0 end-1] b [lrange $run 1 end] c [lrange $path 0 end-1] d [lrange $path 1 end] {
        set cost_old [expr {$cost_old + [step_length $a $b]}]
        set cost_new [expr {$cost_new + [step_length $c $d]}]
    }
    if {$cost_new >= $cost_old} {
        set path $run
    }
    count_steps after $path
    dict set counts length_after [expr {[dict get $counts length_after] + [path_length $path]}]

    # RECONNECTION
    foreach previous [lrange $path 0 end-1] inst [lrange $path 1 end] {
        if {$next_of($previous) eq $inst} {
            continue
        }
        set scan_input $scan_input_of($inst)
        set net [output_net $previous]
        set old_net [$scan_input getNet]
        if {$old_net eq $net} {
            continue
        }
        lappend stale_nets $old_net
        connect_scan_in $scan_input $net
        dict incr counts moved
    }
}

# A buffer or inverter that served only a moved scan input goes, and those above it that serve
# nothing else after it.
set removed_buffers 0
set pending [lsort -unique $stale_nets]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getBTermCount] > 0} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$input_net ne "NULL"} {
        lappend pending $input_net
    }
}

# CHAIN ORDER FILE
# Written again from the database, in the stitch's format.
set order [open $layout_dir/chains.txt w]
set chain 0
set lockup_total 0
foreach items [trace_chains] {
    set lines {}
    set flops 0
    set lockups 0
    set root ""
    foreach item $items {
        lassign $item kind inst
        if {$kind eq "latch"} {
            lappend lines "  [plain_name [$inst getName]] lockup $root"
            incr lockups
            continue
        }
        set base [lindex [split [[$inst getMaster] getName] _] 0]
        set falling [expr {[string match SDFL* $base] || [string match DFFL* $base]}]
        lassign [clock_root [[$inst findITerm CLK] getNet] [expr {!$falling}]] root rising
        lappend lines "  [plain_name [$inst getName]] $root [expr {$rising ? "rise" : "fall"}]"
        incr flops
    }
    puts $order "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops lockups $lockups"
    puts $order [join $lines \n]
    incr lockup_total $lockups
    incr chain
}
close $order

puts [format "scan leaf order: %d runs ordered, %d kept, %d of %d links moved, leaf steps %d -> %d, far steps %d -> %d, scan length %.0f -> %.0f um, %d buffers removed, %d lockup latches" \
    [dict get $counts runs] [dict get $counts kept] [dict get $counts moved] [dict get $counts links] \
    [dict get $counts steps_before] [dict get $counts steps_after] \
    [dict get $counts far_before] [dict get $counts far_after] \
    [dict get $counts length_before] [dict get $counts length_after] $removed_buffers $lockup_total]

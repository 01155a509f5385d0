# CLOCK UNIT BALANCE
# A unit is the registers of one leaf buffer of the core_clk tree, the clock pins of one macro,
# or the registers of one clock gate, which drives them directly. Whole units arrive up to 60 ps
# apart, while the registers inside a unit lie within a few ps. Each unit that arrives early gets one delay cell ahead of its leaf
# buffer or gate, so that its mean arrival at SS meets a common target. The cell is the one of a
# ladder whose delay, measured in place, is nearest to the unit's gap. The target is a high
# quantile of the units' arrivals, which leaves the few latest units as they are rather than
# delaying every other one to them. A unit that already has its delay cell gets it resized or
# taken out, so the step runs again on the routed wires.

namespace eval clock_balance {
    variable count 0
}

proc clock_balance::pin {iterm} {
    return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc clock_balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_balance::is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc clock_balance::is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(BUF|HB)} $master] && ![regexp {^clock_macro_} [$inst getName]]}]
}

proc clock_balance::registers_below {net} {
    set registers {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[is_gate $inst]} {
            lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {![regexp {^clock_macro_} [$inst getName]]} {
            lappend registers $iterm
        }
    }
    return $registers
}

# Units as {kind input registers ?gates?}: the input is the leaf or macro buffer's A or the gate's
# CLK, and gates are those that hang on a leaf's net beside its registers.
proc clock_balance::units {root_net} {
    set units {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers {}
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                set below [registers_below [[$inst findITerm GCLK] getNet]]
                if {[llength $below]} {
                    lappend units [list gate $iterm $below]
                }
            } elseif {[is_repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^clock_macro_} [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    set pins [lmap load [$output getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
                    lappend units [list leaf [$inst findITerm A] $pins]
                }
            } else {
                lappend registers $iterm
            }
        }
        set driver [driver $net]
        if {[llength $registers] && $driver ne "" && [is_repeater [$driver getInst]]} {
            set gates [lmap load [$net getITerms] {expr {[$load isInputSignal] && [is_gate [$load getInst]] ? $load : [continue]}}]
            lappend units [list leaf [[$driver getInst] findITerm A] $registers $gates]
        }
    }
    return $units
}

proc clock_balance::mean_arrival {registers} {
    set sum 0.0
    set count 0
    foreach iterm $registers {
        set arrival [get_property [pin $iterm] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

proc clock_balance::move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The delay cell that feeds a unit's input alone, or "".
proc clock_balance::delay_cell {input} {
    set net [$input getNet]
    set driver [driver $net]
    if {$driver eq "" || [$net getITermCount] != 2 || ![regexp {^clock_balance_} [[$driver getInst] getName]]} {
        return ""
    }
    return [$driver getInst]
}

proc clock_balance::insert {input cell_name} {
    global block
    variable count
    set name clock_balance_$count
    incr count
    # The command appends a number to the names that it is given.
    set buffer [insert_buffer -buffer_cell $cell_name -load_pins [pin $input] -buffer_name $name \
        -net_name ${name}_out]
    return [$block findInst [get_full_name $buffer]]
}

proc clock_balance::remove {input cell} {
    set output [[$cell findITerm Y] getNet]
    move $input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
}

# The delay that each cell of the ladder adds ahead of one unit, measured in place, as
# {cell delay} sorted by delay. A cell's delay depends on the pin that it drives and on its
# input slew, so the light-load figures of the Liberty tables order the ladder wrongly.
proc clock_balance::measure {unit ladder} {
    lassign $unit kind input registers
    set base [mean_arrival $registers]
    set cell [insert $input [lindex $ladder 0]]
    set table {}
    foreach cell_name $ladder {
        replace_cell [$cell getName] $cell_name
        lappend table [list $cell_name [expr {[mean_arrival $registers] - $base}]]
    }
    remove $input $cell
    return [lsort -real -index 1 $table]
}

# Leaves are balanced first and gates after, since a gate may hang on a leaf that was delayed.
proc balance_clock_units {stage} {
    global block clock_balance_cells clock_balance_quantile clock_balance_tolerance clock_balance_passes
    set root_net [[$block findBTerm core_clk] getNet]
    set units [clock_balance::units $root_net]
    set means [lsort -real [lmap unit $units {clock_balance::mean_arrival [lindex $unit 2]}]]
    set target [lindex $means [expr {int($clock_balance_quantile * ([llength $means] - 1))}]]
    set before "[format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]]"

    # One table for the units behind a leaf or macro buffer and one for the gates, each measured
    # on a unit that has no delay cell yet. Where every unit of a kind has one, as can happen at
    # the ECO stage, one unit's cell is taken out for the measurement and put back.
    foreach kind {leaf gate} {
        set free ""
        set held ""
        foreach unit $units {
            if {[lindex $unit 0] ne $kind || [llength [lindex $unit 3]]} {
                continue
            }
            if {[clock_balance::delay_cell [lindex $unit 1]] eq ""} {
                set free $unit
                break
            }
            if {$held eq ""} {
                set held $unit
            }
        }
        if {$free ne ""} {
            set table($kind) [clock_balance::measure $free $clock_balance_cells]
        } elseif {$held ne ""} {
            set input [lindex $held 1]
            set cell [clock_balance::delay_cell $input]
            set master [[$cell getMaster] getName]
            clock_balance::remove $input $cell
            set table($kind) [clock_balance::measure $held $clock_balance_cells]
            clock_balance::insert $input $master
        } else {
            set table($kind) [lmap cell $clock_balance_cells {list $cell 0.0}]
        }
        puts "clock balance $stage: $kind delays [join [lmap entry $table($kind) {format {%s %.1f} {*}$entry}] {, }]"
    }

    # A delay cell unloads its leaf's parent net, which speeds up the units measured before it,
    # so the balance is repeated with the cells of the first pass resized.
    set added 0
    set resized 0
    set moved 0
    for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
        foreach kind {leaf gate} {
            set delays $table($kind)
            foreach unit [clock_balance::units $root_net] {
                lassign $unit unit_kind input registers gates
                if {$unit_kind ne $kind} {
                    continue
                }
                set mean [clock_balance::mean_arrival $registers]
                set cell [clock_balance::delay_cell $input]
                set present 0.0
                if {$cell ne ""} {
                    foreach entry $delays {
                        if {[lindex $entry 0] eq [[$cell getMaster] getName]} {
                            set present [lindex $entry 1]
                        }
                    }
                }
                # A leaf's delay also delays the gates on its net. A gate that would hold back the
                # leaf's registers moves up onto the leaf's input, a leaf buffer earlier, and is
                # balanced with the other gates. No other gate is pushed past the target.
                set unit_target $target
                foreach gate $gates {
                    set below [clock_balance::registers_below [[[$gate getInst] findITerm GCLK] getNet]]
                    if {![llength $below]} {
                        continue
                    }
                    set room [expr {$target - [clock_balance::mean_arrival $below]}]
                    if {$cell eq "" && $room < $target - $mean - $clock_balance_tolerance} {
                        clock_balance::move $gate [$input getNet]
                        incr moved
                        continue
                    }
                    set unit_target [expr {min($unit_target, $mean + $room)}]
                }

                # The delay wanted ahead of the unit, with the present cell taken out.
                set wanted [expr {$unit_target - $mean + $present}]
                set choice ""
                set error [expr {abs($wanted)}]
                foreach entry $delays {
                    lassign $entry cell_name delay
                    if {abs($wanted - $delay) < $error} {
                        set choice $cell_name
                        set error [expr {abs($wanted - $delay)}]
                    }
                }
                if {$cell eq "" && $choice ne ""} {
                    clock_balance::insert $input $choice
                    incr added
                } elseif {$cell ne "" && $choice eq ""} {
                    clock_balance::remove $input $cell
                    incr resized
                } elseif {$cell ne "" && $choice ne [[$cell getMaster] getName]} {
                    replace_cell [$cell getName] $choice
                    incr resized
                }
            }
        }
    }
    set means [lsort -real [lmap unit [clock_balance::units $root_net] {
        clock_balance::mean_arrival [lindex $unit 2]}]]
    set count [llength $means]
    set line [format "clock balance %s: %d units from %s ps to %.1f to %.1f ps (5%% %.1f, 95%% %.1f), target %.1f ps, %d cells added, %d changed, %d gates moved up" \
        $stage $count $before [lindex $means 0] [lindex $means end] [lindex $means [expr {$count / 20}]] \
        [lindex $means [expr {$count * 19 / 20}]] $target $added $resized $moved]
    puts $line
    return $line
}

# CLOCK TREE TRIM
# The delay cells come in steps of 3 to 12 ps above a first step of 17 ps, so units within about
# 8 ps of the target keep their gap, and units later than the target keep it too. The buffers of
# the tree itself give finer steps: at SS a leaf buffer of twelve registers arrives 8 ps earlier
# as BUFx6f than as BUFx12f (which loads its parent with a larger input), and 5 to 13 ps later
# in LVT or RVT; BUFx4, BUFx8 and BUFx12 in RVT arrive up to 16 ps later again, and a clock
# gate's size and threshold move all its registers. A group is the registers on one net of the
# tree. The trim works in two phases. For speed, every buffer, gate and delay cell of the core_clk
# tree takes the size that makes its latest group earliest, from the root down. The unit balance
# runs between the two phases, on those sizes. Toward the target, the latest group's mean
# arrival, each buffer and gate then takes, from the root down, the size that brings the mean
# arrival of its registers nearest the target without taking any group past it, neither below
# the cell nor below the cell that drives it, whose other loads a new input load moves too: a
# branch is slowed only as far as its latest group allows, and the groups below it are brought
# up to the target by their own cells. Sizes are measured in place. No size is taken that raises
# the slew at a cell's loads above clock_trim_max_slew or above its present slew, whichever is
# higher.

proc clock_balance::tree_buffers {root_net} {
    # {inst groups siblings} for every buffer and clock gate of the tree, root first, where groups
    # holds the clock pins (as the timer's pins) of the registers of each net below the cell that
    # has registers on it, and siblings the groups below the cell that drives it, whose arrivals
    # a new size moves through the load that it puts on that cell. Every group of the tree is
    # kept in all_groups.
    variable all_groups {}
    set buffers {}
    set groups_of {}
    set parent_of {}
    set order {}
    set pending [list [list $root_net {}]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net owners
        if {$net eq "NULL"} {
            continue
        }
        set direct {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_gate $inst]} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[is_repeater $inst] || [regexp {^clock_macro_} [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
            } else {
                lappend direct [pin $iterm]
                continue
            }
            if {$output ne "NULL"} {
                lappend order $inst
                dict set groups_of $inst {}
                dict set parent_of $inst [lindex $owners end]
                lappend pending [list $output [concat $owners [list $inst]]]
            }
        }
        if {[llength $direct]} {
            lappend all_groups $direct
            foreach owner $owners {
                dict lappend groups_of $owner $direct
            }
        }
    }
    foreach inst $order {
        set groups [dict get $groups_of $inst]
        if {[llength $groups]} {
            set parent [dict get $parent_of $inst]
            set siblings [expr {$parent eq "" ? $all_groups : [dict get $groups_of $parent]}]
            lappend buffers [list $inst $groups $siblings]
        }
    }
    return $buffers
}

proc clock_balance::load_slew {loads} {
    set slew 0.0
    foreach load $loads {
        set value [get_property $load slew_max]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

# The latest mean arrival of the groups, and the mean arrival of all their pins.
proc clock_balance::group_arrivals {groups} {
    set latest 0.0
    set total 0.0
    set count 0
    foreach group $groups {
        set sum 0.0
        set n 0
        foreach load $group {
            set arrival [get_property $load arrival_max_rise]
            if {[string is double -strict $arrival]} {
                set sum [expr {$sum + $arrival}]
                incr n
            }
        }
        if {$n} {
            set latest [expr {max($latest, $sum / $n)}]
            set total [expr {$total + $sum}]
            incr count $n
        }
    }
    return [list $latest [expr {$count ? $total / $count : 0.0}]]
}

# The score of a buffer's present size: with no target, its latest group's arrival; with one,
# any lateness of a group past the target first, then the distance of the mean from it.
# The score of a cell's present size: with no target, its latest group's arrival; with one,
# any lateness past the target of a group below the cell or below the cell that drives it first,
# then the distance of the mean of the cell's own registers from the target.
proc clock_balance::trim_score {groups siblings target} {
    lassign [group_arrivals $groups] latest mean
    if {$target eq ""} {
        return [list 0.0 $latest]
    }
    set latest [lindex [group_arrivals $siblings] 0]
    return [list [expr {max(0.0, $latest - $target)}] [expr {abs($mean - $target)}]]
}

proc clock_balance::better {score best} {
    lassign $score over distance
    lassign $best best_over best_distance
    # Sizes within a tenth of a ps of the best are not worth a change.
    if {$over < $best_over - 0.1} {
        return 1
    }
    return [expr {$over <= $best_over + 0.1 && $distance < $best_distance - 0.1}]
}

# Sizes each buffer, root first, and returns the number of buffers that changed size.
proc clock_balance::trim_pass {buffers target} {
    global clock_trim_cells clock_trim_gates clock_balance_cells clock_trim_max_slew
    set changed 0
    foreach entry $buffers {
        lassign $entry inst groups siblings
        set present [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {[lsearch -exact $clock_trim_cells $present] >= 0} {
            set sizes $clock_trim_cells
        } elseif {[lsearch -exact $clock_balance_cells $present] >= 0} {
            set sizes $clock_balance_cells
        } elseif {[lsearch -exact $clock_trim_gates $present] >= 0} {
            set sizes $clock_trim_gates
            set output [$inst findITerm GCLK]
        } else {
            continue
        }
        set loads [lmap load [[$output getNet] getITerms] {
            expr {[$load isInputSignal] ? [pin $load] : [continue]}}]
        set slew_limit [expr {max($clock_trim_max_slew, [load_slew $loads])}]
        set best $present
        set best_score [trim_score $groups $siblings $target]
        foreach size $sizes {
            if {$size eq $present} {
                continue
            }
            replace_cell [$inst getName] $size
            if {[load_slew $loads] > $slew_limit} {
                continue
            }
            set score [trim_score $groups $siblings $target]
            if {[better $score $best_score]} {
                set best $size
                set best_score $score
            }
        }
        if {[[$inst getMaster] getName] ne $best} {
            replace_cell [$inst getName] $best
        }
        if {$best ne $present} {
            incr changed
        }
    }
    return $changed
}

# The phases are "speed" (every buffer and delay cell sized for speed alone), "target" (the
# passes toward the latest group's present mean arrival, or toward the target given) or "both".
proc trim_clock_tree {stage {phases both} {given_target ""}} {
    global block clock_trim_passes
    set buffers [clock_balance::tree_buffers [[$block findBTerm core_clk] getNet]]
    set start [clock seconds]
    set fastest 0
    if {$phases in {speed both}} {
        set fastest [clock_balance::trim_pass $buffers ""]
        puts "clock trim $stage: sizes for speed in [expr {[clock seconds] - $start}] s"
    }
    set target [lindex [clock_balance::group_arrivals $clock_balance::all_groups] 0]
    if {$given_target ne ""} {
        set target $given_target
    }
    set changed 0
    if {$phases in {target both}} {
        for {set pass 1} {$pass <= $clock_trim_passes} {incr pass} {
            incr changed [clock_balance::trim_pass $buffers $target]
            puts "clock trim $stage: pass $pass done at [expr {[clock seconds] - $start}] s"
        }
    }
    set means [lsort -real [lmap group $clock_balance::all_groups {
        lindex [clock_balance::group_arrivals [list $group]] 1}]]
    set line [format "clock trim %s %s: %d buffers, %d sized for speed, then %d sized for a target of %.1f ps; %d register groups from %.1f to %.1f ps" \
        $stage $phases [llength $buffers] $fastest $changed $target [llength $means] [lindex $means 0] [lindex $means end]]
    puts $line
    return $line
}

# The trim tries some fifty thousand sizes. With the four modes at two corners loaded, the timer
# took about 100 ms to answer for each, against under 1 ms with the functional mode at SS alone,
# the corner and mode at which the tree is balanced. It therefore runs in a session of its own
# (flow/clock_trim.tcl) on a copy of the database, with the same wires, and the sizes that it
# chose are applied here.
proc trim_clock_tree_apart {stage {spef ""} {phases both} {target ""}} {
    global layout_dir flow_dir
    set base $layout_dir/clock_trim_${stage}_$phases
    write_db $base.odb
    set ::env(CLOCK_TRIM_STAGE) $stage
    set ::env(CLOCK_TRIM_DB) $base.odb
    set ::env(CLOCK_TRIM_SPEF) $spef
    set ::env(CLOCK_TRIM_OUT) $base.tcl
    set ::env(CLOCK_TRIM_PHASES) $phases
    set ::env(CLOCK_TRIM_TARGET) $target
    file delete $base.tcl
    hook_child_session $flow_dir/clock_trim.tcl $base.log
    file delete $base.odb
    set sizes [open $base.tcl]
    set lines [split [read $sizes] "\n"]
    close $sizes
    if {[lindex $lines 0] ne "# clock trim $stage"} {
        error "clock trim $stage: no sizes from $base.log"
    }
    set summary ""
    set count 0
    foreach line $lines {
        if {[regexp {^# (clock trim .*buffers.*)$} $line -> summary]} {
            continue
        }
        if {[llength $line] == 2} {
            lassign $line name master
            replace_cell $name $master
            incr count
        }
    }
    if {$summary eq ""} {
        error "clock trim $stage: the sizes in $base.tcl end early"
    }
    puts $summary
    return "$summary; $count buffers resized"
}

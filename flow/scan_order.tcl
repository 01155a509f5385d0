# The database keeps no driver of a net edited by the placer, so it is looked up.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The placer may have put buffers or inverter pairs between a scan mux and its flop.
proc scan_mux_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match scan_mux_* [$inst getName]]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# CLOCK ROOTS
# A register's clock is traced back through clock gates, buffers and inverters to its port.
# The result is the port and whether the register takes its rising edge there.
proc clock_root {net rising} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $rising]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $rising]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return [list "" $rising]
        }
        if {[string match INV* [$master getName]] || [string match CKINV* [$master getName]]} {
            set rising [expr {!$rising}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $rising]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc find_port {name} {
    global block
    foreach bterm [$block getBTerms] {
        if {[plain_name [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "no port $name"
}

proc distance {a b} {
    global node_x node_y
    return [expr {abs($node_x($a) - $node_x($b)) + abs($node_y($a) - $node_y($b))}]
}

# A step between two groups (clock branches when stitching, clock leaves after the tree) is
# charged extra, so that a chain changes group as seldom as its registers' places allow.
proc step_length {a b} {
    global node_branch scan_step_penalty
    set length [distance $a $b]
    if {$node_branch($a) ne "" && $node_branch($b) ne "" && $node_branch($a) ne $node_branch($b)} {
        set length [expr {$length + $scan_step_penalty}]
    }
    return $length
}

proc sort_by {coordinate names {order -increasing}} {
    upvar #0 node_$coordinate position
    return [lmap entry [lsort $order -real -index 0 [lmap name $names {list $position($name) $name}]] {
        lindex $entry 1
    }]
}

proc nearest {node names} {
    return [lindex [lsort -real -index 0 [lmap name $names {list [distance $node $name] $name}]] 0 1]
}

# The search runs through the nodes sorted by y, and stops where a node is further off in y
# than the worst of those kept.
proc nearest_nodes {nodes count} {
    global node_y
    set sorted [sort_by y $nodes]
    set size [llength $sorted]
    set result {}
    for {set index 0} {$index < $size} {incr index} {
        set node [lindex $sorted $index]
        set found {}
        set bound Inf
        foreach direction {-1 1} {
            for {set other [expr {$index + $direction}]} {$other >= 0 && $other < $size} {incr other $direction} {
                set neighbour [lindex $sorted $other]
                if {abs($node_y($neighbour) - $node_y($node)) > $bound} {
                    break
                }
                lappend found [list [step_length $node $neighbour] $neighbour]
                if {[llength $found] >= 2 * $count} {
                    set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
                    set bound [lindex $found end 0]
                }
            }
        }
        dict set result $node [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
    }
    return $result
}

# Local moves are tried around each node in a queue, near nodes first, and every node that a
# move touches goes back into the queue. The first and last nodes stay in place.
proc shorten_path {path} {
    global scan_neighbours
    set size [llength $path]
    set neighbours [nearest_nodes $path $scan_neighbours]
    set index 0
    foreach node $path {
        set position($node) $index
        incr index
    }
    set queue [lrange $path 1 end-1]
    foreach node $queue {
        set waiting($node) 1
    }
    while {[llength $queue]} {
        set node [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set waiting($node) 0
        set moved {}

        # 2-opt: the steps after (or before) the node and after (or before) a near node give way
        # to a step between the two and one between their followers.
        foreach step {1 -1} {
            set at $position($node)
            set next_at [expr {$at + $step}]
            if {$next_at < 0 || $next_at >= $size} {
                continue
            }
            set next [lindex $path $next_at]
            set old [step_length $node $next]
            foreach entry [dict get $neighbours $node] {
                lassign $entry length other
                set gain [expr {$old - $length}]
                if {$gain <= 1e-9} {
                    break
                }
                set other_at $position($other)
                set follower_at [expr {$other_at + $step}]
                if {$follower_at < 0 || $follower_at >= $size || $other eq $next} {
                    continue
                }
                set follower [lindex $path $follower_at]
                if {$follower eq $node} {
                    continue
                }
                set gain [expr {$gain + [step_length $other $follower] - [step_length $next $follower]}]
                if {$gain > 1e-9} {
                    if {$step == 1} {
                        set first [expr {min($at, $other_at) + 1}]
                        set last [expr {max($at, $other_at)}]
                    } else {
                        set first [expr {min($at, $other_at)}]
                        set last [expr {max($at, $other_at) - 1}]
                    }
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    for {set index $first} {$index <= $last} {incr index} {
                        set position([lindex $path $index]) $index
                    }
                    set moved [list $node $next $other $follower]
                    break
                }
            }
            if {[llength $moved]} {
                break
            }
        }

        # Or-opt: a run of one to three nodes that starts or ends at the node moves in between
        # a near node and its neighbour, either way round.
        foreach run {1 2 3} {
            if {[llength $moved]} {
                break
            }
            foreach step {1 -1} {
                if {[llength $moved]} {
                    break
                }
                set at $position($node)
                set first [expr {min($at, $at + ($run - 1) * $step)}]
                set last [expr {max($at, $at + ($run - 1) * $step)}]
                if {$first < 1 || $last > $size - 2} {
                    continue
                }
                set before [lindex $path [expr {$first - 1}]]
                set after [lindex $path [expr {$last + 1}]]
                set head [lindex $path $first]
                set tail [lindex $path $last]
                set removal [expr {[step_length $before $head] + [step_length $tail $after] -
                                   [step_length $before $after]}]
                foreach end [list $head $tail] {
                    if {[llength $moved]} {
                        break
                    }
                    set other_end [expr {$end eq $head ? $tail : $head}]
                    foreach entry [dict get $neighbours $end] {
                        lassign $entry length other
                        if {$length >= $removal - 1e-9 || [llength $moved]} {
                            break
                        }
                        set other_at $position($other)
                        if {$other_at >= $first && $other_at <= $last} {
                            continue
                        }
                        foreach side {1 -1} {
                            set beside_at [expr {$other_at + $side}]
                            if {$beside_at < 0 || $beside_at >= $size || ($beside_at >= $first && $beside_at <= $last)} {
                                continue
                            }
                            set beside [lindex $path $beside_at]
                            set gain [expr {$removal - $length - [step_length $other_end $beside] +
                                            [step_length $other $beside]}]
                            if {$gain <= 1e-9} {
                                continue
                            }
                            set segment [lrange $path $first $last]
                            if {($side == 1) == ($end ne $head)} {
                                set segment [lreverse $segment]
                            }
                            set rest [lreplace $path $first $last]
                            set insert_at [lsearch -exact $rest $other]
                            if {$side == 1} {
                                incr insert_at
                            }
                            set path [linsert $rest $insert_at {*}$segment]
                            set low [expr {min($first, $other_at, $beside_at)}]
                            set high [expr {max($last, $other_at, $beside_at)}]
                            for {set index $low} {$index <= $high} {incr index} {
                                set position([lindex $path $index]) $index
                            }
                            set moved [list $node $before $after $other $beside {*}$segment]
                            break
                        }
                    }
                }
            }
        }

        foreach touched $moved {
            if {[info exists waiting($touched)] && !$waiting($touched)} {
                set waiting($touched) 1
                lappend queue $touched
            }
        }
    }
    return $path
}

# STITCHING
proc output_net {inst} {
    global block
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $output connect $net
    }
    return $net
}

# The scan muxes stay out of the repairs, which would otherwise rebuild them into other gates
# under the same names. That also bars new connections, so the mark is lifted for the stitch.
proc connect_scan_in {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
}

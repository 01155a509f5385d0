# Results go to the caller's own check proc where constraint_report names one. Otherwise they
# are printed, and a failure stops the run.
proc constraint_result {name ok detail} {
    if {[info exists ::constraint_report]} {
        $::constraint_report $name $ok $detail
    } elseif {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        error "constraint check $name failed"
    }
}

proc first_names {names} {
    if {![llength $names]} {
        return none
    }
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# READING
# The reader only warns about a name that matches nothing, or an exception left with nothing to
# act on, so any warning while a mode's constraints are read fails the check.
proc read_constraints {mode file} {
    if {[catch {with_output_to_variable text [list read_sdc -mode $mode $file]} message]} {
        constraint_result sdc_read/$mode 0 "[file tail $file] stops with: $message"
        return
    }
    set warnings {}
    foreach line [split $text "\n"] {
        if {$line ne ""} {
            puts $line
        }
        if {[regexp -nocase {warning|error} $line]} {
            lappend warnings [string trim $line]
        }
    }
    if {[llength $warnings]} {
        constraint_result sdc_read/$mode 0 "[file tail $file], [llength $warnings] warnings: [first_names $warnings]"
    } else {
        constraint_result sdc_read/$mode 1 "[file tail $file], no warning"
    }
}

# GAPS
# The timer's setup check lists the gaps of the mode of commands, by kind. A line that fits no
# kind is kept as unparsed, and fails.
proc constraint_gaps {} {
    with_output_to_variable text {
        check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops \
            -generated_clocks
    }
    set gaps {}
    set counts {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count words]} {
            set kind unparsed
            foreach {pattern name} {
                {input port}             input_delay
                {output port}            output_delay
                {unclocked}              clock
                {unconstrained endpoint} endpoints
                {loop}                   loops
                {generated clock}        generated_clocks
            } {
                if {[string first $pattern $words] >= 0} {
                    set kind $name
                    break
                }
            }
            if {$kind eq "unparsed"} {
                dict lappend gaps unparsed [string trim $line]
            } else {
                dict set gaps $kind {}
                dict set counts $kind $count
            }
        } elseif {$kind ne "" && [string index $line 0] in {" " "\t"}} {
            dict lappend gaps $kind [string trim $line]
        } else {
            dict lappend gaps unparsed [string trim $line]
        }
    }

    # A list shorter than its count was not read whole.
    dict for {kind count} $counts {
        set listed [llength [dict get $gaps $kind]]
        if {$listed != $count} {
            dict lappend gaps unparsed "$kind: $count announced, $listed listed"
        }
    }
    return $gaps
}

# Before the chains are stitched, the scan input pin of a flop and a scan output port have no
# driver yet. No other pin is let through.
proc unstitched {name} {
    set block [ord::get_db_block]
    if {![string match */SI $name] && ![string match {scan_out\[*\]} $name]} {
        return 0
    }
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            return 0
        }
        set net [$bterm getNet]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            return 0
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 0
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 0
        }
    }
    return 1
}

# OpenROAD takes the mode of commands from the scene of commands, not from set_mode.
proc command_mode {mode} {
    set_mode $mode
    sta::set_cmd_scene [sta::find_scene ${mode}_ss]
}

# A port without a delay passes when a set_max_delay bounds every path through it, as on rst_n.
# The timer then reports no unconstrained group for the port. Each mode is timed in its scene
# at the slow corner, which alone is searched.
proc bounded {mode side port} {
    with_output_to_variable text [list report_checks $side [get_ports $port] -scenes ${mode}_ss \
        -path_delay max -unconstrained -format end]
    return [expr {[regexp {\((MET|VIOLATED)\)} $text] && ![regexp {group unconstrained} $text]}]
}

# OpenROAD's setup check still counts an output delay that unset_output_delay took away, so
# every output is also asked for a path that no check bounds.
proc free_outputs {mode} {
    set free {}
    foreach port [get_ports -filter "direction == output"] {
        with_output_to_variable text [list report_checks -to $port -scenes ${mode}_ss -path_delay max \
            -unconstrained -format end]
        if {[regexp {group unconstrained} $text]} {
            lappend free [get_full_name $port]
        }
    }
    return $free
}

# CHECK
# Port delays, clocks, loops and generated clocks must be whole in every mode. An endpoint
# needs a check in one mode only, since case analysis can leave it without an arrival in
# another. The flow checks before the chains are stitched, so it lets through scan pins that no
# driver reaches yet, and counts them.
proc check_constraints {modes {stitching stitched}} {
    set untimed {}
    foreach mode $modes {
        command_mode $mode
        set gaps [constraint_gaps]
        foreach name [free_outputs $mode] {
            if {![dict exists $gaps output_delay] || $name ni [dict get $gaps output_delay]} {
                dict lappend gaps output_delay $name
            }
        }
        set faults {}
        set bounded_ports {}
        foreach kind {input_delay output_delay clock loops generated_clocks unparsed} {
            if {![dict exists $gaps $kind]} {
                continue
            }
            set names [dict get $gaps $kind]
            if {$kind in {input_delay output_delay}} {
                set side [expr {$kind eq "input_delay" ? "-from" : "-to"}]
                set open {}
                foreach port $names {
                    if {[bounded $mode $side $port]} {
                        lappend bounded_ports $port
                    } else {
                        lappend open $port
                    }
                }
                set names $open
            }
            if {[llength $names]} {
                lappend faults "$kind [llength $names] ([first_names $names])"
            }
        }
        set ends [expr {[dict exists $gaps endpoints] ? [dict get $gaps endpoints] : {}}]
        foreach name $ends {
            dict incr untimed $name
        }
        set detail [expr {[llength $faults] ? [join $faults "; "] : "no gap"}]
        constraint_result sdc_gaps/$mode [expr {![llength $faults]}] \
            "$detail; without a port delay but bounded: [first_names $bounded_ports];\
            [llength $ends] endpoints unconstrained in this mode"
    }
    command_mode [lindex $modes 0]

    set open {}
    set loose {}
    dict for {name count} $untimed {
        if {$count < [llength $modes]} {
            continue
        }
        if {$stitching eq "unstitched" && [unstitched $name]} {
            lappend loose $name
        } else {
            lappend open $name
        }
    }
    set detail "[llength $open] unconstrained in every mode: [first_names $open]"
    if {$stitching eq "unstitched"} {
        append detail "; [llength $loose] scan pins without a driver before stitching: [first_names $loose]"
    }
    constraint_result sdc_endpoints [expr {![llength $open]}] $detail
}

# STANDALONE RUN
# Run as a script on a database, with the constraints of each mode given as MODE=FILE in
# CHECK_SDC.
if {[info exists ::env(CHECK_SDC)]} {
    source [file join [file dirname [info script]] settings.tcl]
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_db $::env(CHECK_DB)
    set checked_modes {}
    foreach pair $::env(CHECK_SDC) {
        lassign [split $pair =] mode file
        set_mode $mode
        define_scene ${mode}_ss -mode $mode -liberty $slow_libs
        read_constraints $mode $file
        lappend checked_modes $mode
    }
    set stitching [expr {[info exists ::env(CHECK_STITCHING)] ? $::env(CHECK_STITCHING) : "stitched"}]
    check_constraints $checked_modes $stitching
}

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set layout_def $layout_dir/wcb.def
if {[info exists ::env(LAYOUT_DEF)]} {
    set layout_def [file normalize $::env(LAYOUT_DEF)]
}
set report_file $layout_dir/worst_paths.rpt
set spef_file $layout_dir/worst_paths.spef
if {[info exists ::env(SPEF)]} {
    set spef_file [file normalize $::env(SPEF)]
}
set script [file normalize [info script]]
set path_count 5

# LAYOUT
# The router writes its database in a newer schema than the timer reads, so the layout comes in
# as DEF.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib [concat $slow_libs [lrange $fast_libs 0 end-1]] {
    read_liberty $lib
}
read_def $layout_def

# One openroad session times one mode: with several modes' constraints read into one session,
# the clocks of the last file replaced the others' and the earlier modes had no paths.
if {[info exists ::env(WORST_PATHS_MODE)]} {
    set mode $::env(WORST_PATHS_MODE)
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc -mode $mode $mode_sdc($mode)
    set_propagated_clock [all_clocks]

    # PATH SPLIT
    # The timer's own report of each path, with the clock network expanded, is split up: cell
    # delays (arcs to an output pin, clock to output included) and wire delays from the
    # startpoint on, the launch and capture latencies as the times at the clock pins less the
    # clock edge, and the skew term as capture less launch latency plus the reconvergence
    # credit. A path from or to a port counts the clock latency of its reference register. The
    # path end's own latency queries crashed this timer.
    proc split_paths {text} {
        global mode
        set rows {}
        set starts {}
        foreach block [regexp -all -inline -indices {Startpoint: } $text] {
            lappend starts [lindex $block 0]
        }
        lappend starts [string length $text]
        for {set index 0} {$index < [llength $starts] - 1} {incr index} {
            set lines [split [string range $text [lindex $starts $index] [lindex $starts $index+1]-1] \n]
            regexp {^Startpoint: (\S+)} [lindex $lines 0] -> start
            set end ""
            set section launch
            set edge 0.0
            set launch ""
            set capture ""
            set credit 0.0
            set cell 0.0
            set wire 0.0
            set slack ""
            set started 0
            foreach line $lines {
                regexp {^Endpoint: (\S+)} $line -> end
                if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
                    set edge $time
                    continue
                }
                if {[string match "*data arrival time*" $line]} {
                    set section capture
                    set edge 0.0
                    continue
                }
                if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
                    set credit $delay
                    continue
                }
                if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
                    if {$section eq "capture"} {
                        set capture $delay
                    } else {
                        set launch $delay
                    }
                    continue
                }
                if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?input external delay} $line -> delay time]} {
                    set launch [expr {$time - $delay - $edge}]
                    continue
                }
                if {$section eq "capture" && [regexp {^\s+(-?[0-9.]+)\s+[v^]\s+\S+} $line -> time]} {
                    set capture [expr {$time - $edge}]
                    continue
                }
                if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
                    set slack $value
                    continue
                }
                if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
                    continue
                }
                if {$section eq "capture"} {
                    set capture [expr {$time - $edge}]
                    continue
                }
                if {!$started} {
                    if {$pin eq $start || [string first $start/ $pin] == 0} {
                        set started 1
                        if {$launch eq ""} {
                            set launch [expr {$time - $edge}]
                        }
                    }
                    continue
                }
                set object [sta::find_pin $pin]
                if {$object ne "NULL" && $object ne "" && [sta::pin_direction $object] eq "output"} {
                    set cell [expr {$cell + $delay}]
                } else {
                    set wire [expr {$wire + $delay}]
                }
            }
            set skew [expr {$capture eq "" || $launch eq "" ? "--" : [format %.1f [expr {$capture - $launch + $credit}]]}]
            lappend rows [list $start $end $mode $slack [format %.1f $cell] [format %.1f $wire] \
                [expr {$launch eq "" ? "--" : [format %.1f $launch]}] \
                [expr {$capture eq "" ? "--" : [format %.1f $capture]}] $skew]
        }
        return $rows
    }

    set rows {}
    foreach {kind scene delay} [list setup ${mode}_ss max hold ${mode}_ff min] {
        if {$kind eq "setup" && $mode ne [lindex $modes 0]} {
            continue
        }
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene \
            -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {input_pins} -digits 1]
        set stream [open $layout_dir/worst_paths_${mode}_$kind.txt w]
        puts -nonewline $stream $text
        close $stream
        dict set rows $kind [split_paths $text]
    }
    set stream [open $layout_dir/worst_paths_$mode.tcl w]
    puts $stream [list set result $rows]
    close $stream
    exit
}

# PARASITICS
# Extracted as the ECO stage does. SPEF names a finished extraction of the same wires instead.
if {![info exists ::env(SPEF)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}

# MODES
# Setup at SS in func, hold at FF in all four modes.
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set setup_rows {}
set hold_rows {}
foreach mode $modes {
    set ::env(WORST_PATHS_MODE) $mode
    set ::env(LAYOUT_DEF) $layout_def
    set ::env(LAYOUT_DIR) $layout_dir
    set ::env(SPEF) $spef_file
    exec $openroad -no_init -threads $threads -exit $script > $layout_dir/worst_paths_$mode.log 2>@1
    source $layout_dir/worst_paths_$mode.tcl
    if {[dict exists $result setup]} {
        lappend setup_rows {*}[dict get $result setup]
    }
    if {[dict exists $result hold]} {
        lappend hold_rows {*}[dict get $result hold]
    }
}

# One hold row for each start and end pair: modes that time it alike are listed together.
set unique {}
foreach row $hold_rows {
    set key [lrange $row 0 1]
    if {[dict exists $unique $key]} {
        set previous [dict get $unique $key]
        if {[lindex $previous 3] == [lindex $row 3]} {
            lset previous 2 "[lindex $previous 2],[lindex $row 2]"
            dict set unique $key $previous
            continue
        }
        if {[lindex $previous 3] < [lindex $row 3]} {
            continue
        }
    }
    dict set unique $key $row
}
set setup_rows [lrange [lsort -real -index 3 $setup_rows] 0 $path_count-1]
set hold_rows [lrange [lsort -real -index 3 [dict values $unique]] 0 $path_count-1]

# TABLES
# reStructuredText simple tables, times in ps.
proc rst_table {title rows} {
    set header {startpoint endpoint mode slack cells wires launch capture skew}
    set widths {}
    for {set index 0} {$index < [llength $header]} {incr index} {
        set width [string length [lindex $header $index]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $index]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set formats [lmap width $widths {format "%%-%ds" $width}]
    set lines [list $title "" $rule]
    lappend lines [string trimright [join [lmap format $formats value $header {format $format $value}] " "]] $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap format $formats value $row {format $format $value}] " "]]
    }
    lappend lines $rule ""
    return [join $lines \n]
}

set text [rst_table "Worst setup paths, func at SS (ps)" $setup_rows]
append text \n [rst_table "Worst hold paths at FF, all four modes (ps)" $hold_rows]
set stream [open $report_file w]
puts -nonewline $stream $text
close $stream
puts $text

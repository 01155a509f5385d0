source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set layout_def $layout_dir/wcb.def
if {[info exists ::env(LAYOUT_DEF)]} {
    set layout_def [file normalize $::env(LAYOUT_DEF)]
}
set report_file $layout_dir/hold_cells.rpt
set spef_file $layout_dir/hold_cells.spef
set endpoint_file $layout_dir/hold_cells_endpoints.txt
if {[info exists ::env(SPEF)]} {
    set spef_file [file normalize $::env(SPEF)]
}
set script [file normalize [info script]]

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
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# HOLD CELLS
# Hold repair names what it inserts hold<N>, and setup repair may later resize one to a plain
# buffer. A delay cell under another name is a port or repair buffer that hold repair resized,
# or an input's port buffer made a delay cell. The clock balance's delay cells belong to the tree.
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_balance_} $name]} {
        continue
    }
    set master [$inst getMaster]
    set named [regexp {^hold[0-9]+$} $name]
    set delay_cell [string match HB*xp67_* [$master getName]]
    if {$named || $delay_cell} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set hold_cells [string map {\\ {}} $name] [list $inst $area $named $delay_cell]
    }
}

# One openroad session times one mode: with several modes' constraints read into one session,
# the clocks of the last file replaced the others' and the earlier modes had no paths.
if {[info exists ::env(HOLD_CELLS_MODE)]} {
    set mode $::env(HOLD_CELLS_MODE)
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    read_spef $spef_file
    set ::clock_tree_built 1
    read_sdc -mode $mode $mode_sdc($mode)
    set_propagated_clock [all_clocks]

    # The path ends are read into lists at once, since a later query of the timer frees them. A
    # path's pins run back from its endpoint to its startpoint, the launching clock pin or a port.
    # The delay of the hold cells on a path, taken off its slack, estimates the slack with the
    # chains bypassed. Each cell's delay is its earliest output arrival less its input's.
    proc read_paths {path_ends} {
        set paths {}
        foreach path_end $path_ends {
            set path [$path_end path]
            set names {}
            foreach pin [$path pins] {
                lappend names [get_full_name $pin]
                if {[sta::is_clock $pin]} {
                    break
                }
            }
            set start_clock ""
            regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> start_clock
            set end_clock [$path_end target_clk]
            set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}]
            lappend paths [list [lindex $names 0] [expr {[$path_end slack] * 1e12}] [lindex $names end] \
                $start_clock $end_clock $names]
        }
        return $paths
    }
    proc earliest {name} {
        set pin [sta::find_pin $name]
        return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
    proc hold_cell_delay {names} {
        global hold_cells
        set delay 0.0
        foreach name $names {
            set instance_name [file dirname $name]
            if {[dict exists $hold_cells $instance_name] && [file tail $name] eq "Y"} {
                set delay [expr {$delay + [earliest $name] - [earliest $instance_name/A]}]
            }
        }
        return $delay
    }
    proc find_pins {names} {
        set pins {}
        foreach name $names {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                set pin [get_ports $name]
            }
            lappend pins $pin
        }
        return $pins
    }

    # HOLD AT THE ENDPOINTS
    set stream [open $endpoint_file]
    set endpoints [split [string trim [read $stream]] \n]
    close $stream
    set pins [find_pins $endpoints]
    set hold {}
    foreach path [read_paths [find_timing_paths -path_delay min -to $pins -scenes ${mode}_ff \
        -group_path_count [llength $pins] -endpoint_path_count 1]] {
        lassign $path endpoint slack start start_clock end_clock names
        if {[dict exists $hold $endpoint] && [lindex [dict get $hold $endpoint] 0] <= $slack} {
            continue
        }
        dict set hold $endpoint [list [format %.2f $slack] $start_clock $end_clock \
            [expr {[string first / $start] < 0}] [format %.2f [hold_cell_delay $names]]]
    }

    # MACRO CLOCK MARGINS
    # Hold at the macro inputs with the chains bypassed, at FF, and setup at SS of the paths that
    # start at the macros' clocks and of those that end at the macro inputs.
    set macro_inputs {}
    set macro_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$pin_name in $macro_clock_pins} {
                lappend macro_clocks [sta::find_pin [$inst getName]/$pin_name]
            } else {
                lappend macro_inputs [sta::find_pin [$inst getName]/$pin_name]
            }
        }
    }
    set macro_hold {}
    foreach path [read_paths [find_timing_paths -path_delay min -to $macro_inputs -scenes ${mode}_ff \
        -group_path_count [llength $macro_inputs] -endpoint_path_count 1]] {
        lassign $path endpoint slack start start_clock end_clock names
        lappend macro_hold [list $endpoint [format %.2f $slack] [format %.2f [expr {$slack - [hold_cell_delay $names]}]]]
    }
    set macro_setup {}
    set launched [read_paths [find_timing_paths -path_delay max -from $macro_clocks -scenes ${mode}_ss \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]]
    set captured [read_paths [find_timing_paths -path_delay max -to $macro_inputs -scenes ${mode}_ss \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]]
    foreach {label paths} [list launched $launched captured $captured] {
        foreach path $paths {
            lassign $path endpoint slack start
            dict lappend macro_setup $label [list [format %.2f $slack] $start $endpoint]
        }
    }

    set stream [open $layout_dir/hold_cells_$mode.tcl w]
    puts $stream [list set result [dict create hold $hold macro_hold $macro_hold macro_setup $macro_setup]]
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

# ENDPOINTS
# Each hold cell's output is followed through combinational cells to register and macro inputs
# and output ports. The scan leg of a scan mux (B1), the scan input of a flop and the lockup
# latches count as scan.
set register_masters {}
foreach cell [all_registers -cells] {
    dict set register_masters [get_property $cell ref_name] 1
}

# The DEF escapes brackets in names, and the timer's names have none.
proc timer_name {name} {
    return [string map {\\ {}} $name]
}

proc endpoints_of {net} {
    global endpoint_memo register_masters
    set name [$net getName]
    if {[info exists endpoint_memo($name)]} {
        return $endpoint_memo($name)
    }
    set endpoint_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list [timer_name [$bterm getName]] port]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend found [list [timer_name [$inst getName]]/$pin macro]
            continue
        }
        if {[dict exists $register_masters [$master getName]]} {
            set kind [expr {$pin eq "SI" || [string match lockup_* [$inst getName]] ? "scan" : "register"}]
            lappend found [list [timer_name [$inst getName]]/$pin $kind]
            continue
        }
        set scan_leg [expr {[string match scan_mux_* [$inst getName]] && $pin eq "B1"}]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach endpoint [endpoints_of [$output getNet]] {
                if {$scan_leg} {
                    lset endpoint 1 scan
                }
                lappend found $endpoint
            }
        }
    }
    set found [lsort -unique $found]
    set endpoint_memo($name) $found
    return $found
}

set endpoint_kind {}
set cell_endpoints {}
dict for {name entry} $hold_cells {
    set output [[lindex $entry 0] findITerm Y]
    set endpoints {}
    if {[$output getNet] ne "NULL"} {
        set endpoints [endpoints_of [$output getNet]]
    }
    foreach endpoint $endpoints {
        dict set endpoint_kind {*}$endpoint
    }
    dict set cell_endpoints $name [lmap endpoint $endpoints {lindex $endpoint 0}]
}
set stream [open $endpoint_file w]
puts $stream [join [dict keys $endpoint_kind] \n]
close $stream

# MODES
# HOLD_CELLS_REUSE keeps the modes' results of an earlier run on the same layout.
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach mode $modes {
    set ::env(HOLD_CELLS_MODE) $mode
    set ::env(LAYOUT_DEF) $layout_def
    set ::env(LAYOUT_DIR) $layout_dir
    if {![info exists ::env(HOLD_CELLS_REUSE)] || ![file exists $layout_dir/hold_cells_$mode.tcl]} {
        exec $openroad -no_init -threads $threads -exit $script > $layout_dir/hold_cells_$mode.log 2>@1
    }
    source $layout_dir/hold_cells_$mode.tcl
    set mode_result($mode) $result
}
unset ::env(HOLD_CELLS_MODE)

# CLASSES
# Macro inputs first, then crossings between tck and core_clk (shift and capture), scan paths,
# port inputs, port outputs and the rest. An endpoint takes the class of its binding path, the
# one with the least hold slack over the four modes at FF.
set classes {macro crossing scan port_in port_out other unconstrained}
set class_title {
    macro         "macro inputs"
    crossing      "tck-core_clk crossings"
    scan          "scan paths"
    port_in       "port inputs"
    port_out      "port outputs"
    other         "other functional paths"
    unconstrained "no hold check"
}
set endpoint_class {}
dict for {endpoint kind} $endpoint_kind {
    set binding ""
    set slack inf
    foreach mode $modes {
        set hold [dict get $mode_result($mode) hold]
        if {[dict exists $hold $endpoint] && ($binding eq "" || [lindex [dict get $hold $endpoint] 0] < $slack)} {
            set binding $mode
            set slack [lindex [dict get $hold $endpoint] 0]
        }
    }
    if {$binding eq ""} {
        set class unconstrained
    } else {
        lassign [dict get $mode_result($binding) hold $endpoint] slack start_clock end_clock from_port
        if {$kind eq "macro"} {
            set class macro
        } elseif {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
            set class crossing
        } elseif {$kind eq "scan"} {
            set class scan
        } elseif {$from_port} {
            set class port_in
        } elseif {$kind eq "port"} {
            set class port_out
        } else {
            set class other
        }
    }
    dict set endpoint_class $endpoint [list $class $slack]
}

# A hold cell that serves several endpoints is counted once, in the class of the endpoint with
# the least slack.
set shared 0
foreach class $classes {
    dict set class_cells $class 0
    dict set class_delay_cells $class 0
    dict set class_area $class 0.0
    dict set class_endpoints $class 0
}
dict for {endpoint entry} $endpoint_class {
    dict incr class_endpoints [lindex $entry 0]
}
set cell_class {}
dict for {name entry} $hold_cells {
    set best unconstrained
    set best_slack inf
    set seen {}
    foreach endpoint [dict get $cell_endpoints $name] {
        lassign [dict get $endpoint_class $endpoint] class slack
        dict set seen $class 1
        if {$slack ne "inf" && ($best_slack eq "inf" || $slack < $best_slack)} {
            set best $class
            set best_slack $slack
        }
    }
    if {[dict size $seen] > 1} {
        incr shared
    }
    dict incr class_cells $best
    dict incr class_delay_cells $best [lindex $entry 3]
    dict set class_area $best [expr {[dict get $class_area $best] + [lindex $entry 1]}]
    dict set cell_class $name $best
}

# REPORT
set named 0
set named_buffers 0
foreach entry [dict values $hold_cells] {
    lassign $entry inst area is_named is_delay_cell
    incr named $is_named
    incr named_buffers [expr {$is_named && !$is_delay_cell}]
}
set lines {}
lappend lines "layout $layout_def"
lappend lines [format "hold cells %d: %d named hold<N> by the repair (%d of them resized to plain buffers), %d delay cells under other names" \
    [dict size $hold_cells] $named $named_buffers [expr {[dict size $hold_cells] - $named}]]
lappend lines "cells serving endpoints of more than one class: $shared"
lappend lines ""
set header [format "%-24s %9s %6s %6s %9s" class endpoints cells HB* "area um2"]
foreach mode $modes {
    append header [format " %10s" ${mode}_ff]
}
append header [format " %-8s %9s" binding bypassed]
lappend lines $header
set total_cells 0
set total_area 0.0
set binding_endpoint {}
foreach class $classes {
    set line [format "%-24s %9d %6d %6d %9.1f" [dict get $class_title $class] [dict get $class_endpoints $class] \
        [dict get $class_cells $class] [dict get $class_delay_cells $class] [dict get $class_area $class]]
    set binding ""
    foreach mode $modes {
        set worst ""
        set hold [dict get $mode_result($mode) hold]
        dict for {endpoint entry} $endpoint_class {
            if {[lindex $entry 0] eq $class && [dict exists $hold $endpoint]} {
                set slack [lindex [dict get $hold $endpoint] 0]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack $endpoint]
                }
            }
        }
        if {$worst eq ""} {
            append line [format " %10s" --]
            continue
        }
        append line [format " %10.1f" [lindex $worst 0]]
        if {$binding eq "" || [lindex $worst 0] < [lindex $binding 1]} {
            set binding [list $mode {*}$worst]
        }
    }
    if {$binding eq ""} {
        append line [format " %-8s %9s" -- --]
    } else {
        lassign $binding mode slack endpoint
        set delay [lindex [dict get $mode_result($mode) hold $endpoint] 4]
        append line [format " %-8s %9.1f" $mode [expr {$slack - $delay}]]
        dict set binding_endpoint $class $binding
    }
    lappend lines $line
    incr total_cells [dict get $class_cells $class]
    set total_area [expr {$total_area + [dict get $class_area $class]}]
}
lappend lines [format "%-24s %9d %6d %6s %9.1f" total [dict size $endpoint_class] $total_cells "" $total_area]
lappend lines ""
lappend lines "Slacks in ps: the worst hold slack over each class's endpoints in each mode at FF, with the cells."
lappend lines "bypassed: the binding path's slack less the delay of its hold cells, an estimate."
dict for {class binding} $binding_endpoint {
    lappend lines [format "binding %-12s %-8s %7.1f ps at %s" $class {*}$binding]
}

lappend lines ""
foreach mode $modes {
    set macro_hold [dict get $mode_result($mode) macro_hold]
    if {![llength $macro_hold]} {
        continue
    }
    set with [lindex [lsort -real -index 1 $macro_hold] 0]
    set without [lsort -real -index 2 $macro_hold]
    set needed 0
    foreach entry $without {
        if {[lindex $entry 2] < $hold_margin} {
            incr needed
        }
    }
    lappend lines [format "macro inputs %s_ff: %d timed, worst %.1f ps with the cells, %.1f ps bypassed (%s), %d under the %s ps margin bypassed" \
        $mode [llength $macro_hold] [lindex $with 1] [lindex $without 0 2] [lindex $without 0 0] $needed $hold_margin]
}
foreach mode $modes {
    dict for {label paths} [dict get $mode_result($mode) macro_setup] {
        set worst [lindex [lsort -real -index 0 $paths] 0]
        lappend lines [format "macro setup %s_ss %s: %.1f ps (%s to %s)" $mode $label {*}$worst]
    }
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

# Per-cell classes, for the record of the run.
set stream [open [file rootname $report_file].cells w]
dict for {name class} $cell_class {
    puts $stream "$name [[[lindex [dict get $hold_cells $name] 0] getMaster] getName] $class"
}
close $stream

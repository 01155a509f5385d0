source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

if {![info exists ::env(LAYOUT_DEF)] || ![file exists $::env(LAYOUT_DEF)]} {
    puts "FAIL clock_tree: no layout given in LAYOUT_DEF"
    exit 1
}
set layout $::env(LAYOUT_DEF)
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : [file dirname $layout]}]

# TARGETS
# The plan's clock tree section: core_clk skew and insertion at the slow corner, and the tck
# tree's insertion matched to core_clk's.
set skew_limit 20.0
set insertion_limit 200.0
set tck_match_limit 50.0

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $layout
read_sdc $mode_sdc(func)
source $rc_script

set failed 0
proc check {name ok detail} {
    global failed
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failed
    }
}

# TREE
# Without a tree the clock port drives the registers directly, and skew and insertion are not
# figures of the design yet.
set block [ord::get_db_block]
set unbuffered {}
foreach clock {core_clk tck} {
    set net [[$block findBTerm $clock] getNet]
    if {[$net getITermCount] > 64} {
        lappend unbuffered "$clock drives [$net getITermCount] pins"
    }
}
if {[llength $unbuffered]} {
    check clock_tree 0 "no tree in $layout: [join $unbuffered {, }]"
    exit 1
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The timer takes the extraction only through a SPEF.
    set spef [file join $checks_dir clock_figures.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set source "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set source "estimated from placement"
}
set_propagated_clock [all_clocks]

# ARRIVALS
# The late arrival at every register and macro clock pin, at the slow corner with the derates
# of the constraints. A falling-edge register's pin rises half a period after the clock, and
# that half period is not insertion delay.
proc arrivals {clock} {
    global unclocked
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {$arrival >= $half} {
            set arrival [expr {$arrival - $half}]
        }
        lappend values $arrival
    }
    return $values
}

set unclocked {}
foreach clock {core_clk tck} {
    set values [arrivals $clock]
    if {![llength $values]} {
        check ${clock}_tree 0 "no register clock pin with an arrival"
        continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set insertion($clock) $high
    set detail [format "%d sinks, insertion %.1f ps, skew %.1f ps, parasitics %s" \
        [llength $values] $high [expr {$high - $low}] $source]
    if {$clock eq "core_clk"} {
        check core_clk_skew [expr {$high - $low <= $skew_limit}] "$detail, limit $skew_limit ps"
        check core_clk_insertion [expr {$high <= $insertion_limit}] "$detail, limit $insertion_limit ps"
    } else {
        puts "tck: $detail"
    }
}
if {[info exists insertion(core_clk)] && [info exists insertion(tck)]} {
    set difference [expr {abs($insertion(tck) - $insertion(core_clk))}]
    check tck_insertion_match [expr {$difference <= $tck_match_limit}] \
        [format "tck %.1f ps against core_clk %.1f ps, difference %.1f ps, limit %.0f ps" \
            $insertion(tck) $insertion(core_clk) $difference $tck_match_limit]
}
check clock_arrivals [expr {![llength $unclocked]}] \
    "[llength $unclocked] register clock pins without an arrival [lrange $unclocked 0 3]"
exit [expr {$failed ? 1 : 0}]

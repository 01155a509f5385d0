source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/4_place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

source [file join [file dirname [info script]] scan_order.tcl]

# SCAN ELEMENTS
# Each scan flop is a scan element. So is a flop with an asynchronous reset behind its scan
# mux, whose scan input is the mux's B1 pin.
set elements {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set base [lindex [split [$master getName] _] 0]
    set scan_in ""
    set data_net ""
    if {[string match SDF* $base]} {
        set scan_in [$inst findITerm SI]
        set data_net [[$inst findITerm D] getNet]
    } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        set mux [scan_mux_of [[$inst findITerm D] getNet]]
        if {$mux eq ""} {
            error "[$inst getName] has an asynchronous reset and no scan mux"
        }
        set scan_in [$mux findITerm B1]
        set data_net [[$mux findITerm A1] getNet]
    } else {
        continue
    }
    set falling [expr {[string match SDFL* $base] || [string match DFFL* $base]}]
    lassign [clock_root [[$inst findITerm CLK] getNet] [expr {!$falling}]] root rising
    if {$root eq ""} {
        error "no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set elements [$inst getName] [dict create inst $inst scan_in $scan_in data $data_net \
        root $root rising $rising x $x y $y]
}

# FIRST STAGES OF SYNCHRONIZERS
# By name, and by structure: a register whose data comes straight from a register of another
# clock or from a tie cell, as in the reset synchronizer.
dict for {name element} $elements {
    set first [string match $sync_first_stage_pattern [plain_name $name]]
    set data_net [dict get $element data]
    if {!$first && $data_net ne "NULL"} {
        set driver [driver_of $data_net]
        if {$driver ne ""} {
            set driver_inst [$driver getInst]
            set driver_name [$driver_inst getName]
            if {[string match TIE* [[$driver_inst getMaster] getName]]} {
                set first 1
            } elseif {[dict exists $elements $driver_name] &&
                      [dict get $elements $driver_name root] ne [dict get $element root]} {
                set first 1
            }
        }
    }
    dict set elements $name first $first
}

# BRANCHES
# The core_clk registers fall into the top branches of the tree. Other clocks form one branch
# each.
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set main_clock core_clk
dict for {name element} $elements {
    set x [dict get $element x]
    set y [dict get $element y]
    if {[dict get $element root] ne $main_clock} {
        dict set elements $name branch [dict get $element root]
        continue
    }
    set index 0
    foreach branch $clock_branches {
        lassign $branch x0 y0 x1 y1
        if {$x >= $core_llx + $x0 * $core_width && $x <= $core_llx + $x1 * $core_width &&
            $y >= $core_lly + $y0 * $core_height && $y <= $core_lly + $y1 * $core_height} {
            break
        }
        incr index
    }
    dict set elements $name branch $index
}

# ORDER
# Chain c takes the c-th vertical strip of core_clk registers from the west, so that it starts
# and ends beside its own ports on the south edge. Within its strip the chain first runs north
# through one half and back south through the other, and 2-opt and Or-opt moves then shorten it.
# The registers of other clocks end the chain whose scan output is nearest to them.
set scan_step_penalty $scan_crossing_penalty

set core_names {}
set tail_groups {}
dict for {name element} $elements {
    set node_x($name) [dict get $element x]
    set node_y($name) [dict get $element y]
    set node_branch($name) [dict get $element branch]
    if {[dict get $element root] ne $main_clock} {
        dict lappend tail_groups [dict get $element root] $name
    } elseif {[dict get $element rising]} {
        lappend core_names $name
    } else {
        error "falling-edge $main_clock register $name has no place in the chain order"
    }
}
set scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        set box [[lindex [[find_port $port] getBPins] 0] getBBox]
        set node_x($port) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set node_y($port) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set node_branch($port) ""
    }
    lappend scan_outputs scan_out\[$chain\]
}

# TAIL
# Rising-edge registers come first, and the falling-edge ones take their data half a cycle late
# at the very end. The lockup latch on the way in holds the data for the first of them. The tdo
# register ends the tail.
set tail {}
set tail_chain -1
if {[dict size $tail_groups]} {
    set names [concat {*}[dict values $tail_groups]]
    set node_x(tail) [expr {[tcl::mathop::+ {*}[lmap name $names {set node_x($name)}]] / [llength $names]}]
    set node_y(tail) [expr {[tcl::mathop::+ {*}[lmap name $names {set node_y($name)}]] / [llength $names]}]
    set exit [nearest tail $scan_outputs]
    set tail_chain [lsearch -exact $scan_outputs $exit]
    set entry $exit
    foreach root [lsort [dict keys $tail_groups]] {
        foreach rising {1 0} {
            set names [lmap name [dict get $tail_groups $root] {
                expr {[dict get $elements $name rising] == $rising ? $name : [continue]}
            }]
            if {![llength $names]} {
                continue
            }
            set ends [lmap name $names {expr {[string match $chain_last_pattern [plain_name $name]] ? $name : [continue]}}]
            if {[llength $ends] == 1 && [llength $names] > 1} {
                set last [lindex $ends 0]
                set names [lsearch -all -inline -exact -not $names $last]
                set start [nearest $entry $names]
                set path [shorten_path [list $start {*}[sort_by y [lsearch -all -inline -exact -not $names $start]] $last]]
                lappend tail {*}$path
            } else {
                set start [nearest $entry $names]
                set path [shorten_path [list $start {*}[sort_by y [lsearch -all -inline -exact -not $names $start]] $exit]]
                lappend tail {*}[lrange $path 0 end-1]
            }
            set entry [lindex $tail end]
        }
    }
    set edges [join [lmap name $tail {expr {[dict get $elements $name rising] ? "r" : "f"}}] ""]
    if {[string first fr $edges] >= 0} {
        error "a falling-edge register of [join [dict keys $tail_groups] {, }] comes before a rising-edge one"
    }
}

# CHAINS
# Equal shares of the registers, within one flop. No chain ends on a synchronizer's first stage:
# the nearest register before it of the same branch and edge that is not one moves to the end.
set total [dict size $elements]
set core_order [sort_by x $core_names]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set chain_tail {}
    set end_node scan_out\[$chain\]
    if {$chain == $tail_chain} {
        set chain_tail $tail
        set end_node [lindex $tail 0]
        incr length -[llength $tail]
    }
    set members [lrange $core_order $start [expr {$start + $length - 1}]]
    incr start $length

    set middle [expr {[llength $members] / 2}]
    set north [sort_by y [lrange $members 0 [expr {$middle - 1}]]]
    set south [sort_by y [lrange $members $middle end] -decreasing]
    set path [shorten_path [list scan_in\[$chain\] {*}$north {*}$south $end_node]]
    set members [concat [lrange $path 1 end-1] $chain_tail]

    set last [lindex $members end]
    if {[dict get $elements $last first]} {
        for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
            set name [lindex $members $index]
            if {![dict get $elements $name first] &&
                [dict get $elements $name branch] eq [dict get $elements $last branch] &&
                [dict get $elements $name rising] == [dict get $elements $last rising]} {
                set members [linsert [lreplace $members $index $index] end $name]
                break
            }
        }
        if {$index < 0} {
            error "chain $chain ends on the synchronizer stage $last"
        }
    }
    lappend chains $members
}
set sequence [concat {*}$chains]
if {[llength [lsort -unique $sequence]] != $total || [llength $sequence] != $total} {
    error "the chains hold [llength $sequence] registers, not the $total scan elements"
}

# STITCHING
set lockups 0
set order [open $layout_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in_port [find_port "scan_in\[$chain\]"]
    set scan_out_port [find_port "scan_out\[$chain\]"]
    set lines {}
    set chain_lockups 0

    set first [lindex $members 0]
    connect_scan_in [dict get $elements $first scan_in] [$scan_in_port getNet]
    set previous ""
    foreach name $members {
        set element [dict get $elements $name]
        if {$previous ne ""} {
            set previous_element [dict get $elements $previous]
            set link [output_net [dict get $previous_element inst]]
            if {[dict get $previous_element branch] ne [dict get $element branch]} {
                # A lockup latch holds the data over the launching clock's high phase, so the
                # capturing branch may be late by up to half a period.
                set latch_name lockup_${chain}_$chain_lockups
                set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $latch_name]
                set latch_net [odb::dbNet_create $block ${latch_name}_q]
                [$latch findITerm D] connect $link
                [$latch findITerm CLK] connect [[[dict get $previous_element inst] findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                set origin [[dict get $previous_element inst] getLocation]
                $latch setLocation [lindex $origin 0] [lindex $origin 1]
                $latch setPlacementStatus PLACED
                set link $latch_net
                lappend lines "  $latch_name lockup [dict get $previous_element root]"
                incr chain_lockups
            }
            connect_scan_in [dict get $element scan_in] $link
        }
        set edge [expr {[dict get $element rising] ? "rise" : "fall"}]
        lappend lines "  [plain_name $name] [dict get $element root] $edge"
        set previous $name
    }

    # The scan output's tie cell from the netlist gives way to the last flop.
    set tied [$scan_out_port getNet]
    $scan_out_port disconnect
    $scan_out_port connect [output_net [dict get $elements $previous inst]]
    if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
        set driver [driver_of $tied]
        if {$driver ne "" && [$tied getITermCount] == 1} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {[$tied getITermCount] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    puts $order "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members] lockups $chain_lockups"
    puts $order [join $lines \n]
    incr lockups $chain_lockups
}
close $order
global_connect

# REPORT
set lengths [lmap members $chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set report [open $layout_dir/scan_stitch.rpt w]
puts $report "scan_elements $total"
puts $report "chain_lengths $lengths"
puts $report "lockup_latches $lockups"
puts $report "synchronizer_first_stages [llength [lmap name $sequence {
    expr {[dict get $elements $name first] ? 1 : [continue]}
}]]"
foreach root [lsort -unique [lmap name $sequence {dict get $elements $name root}]] {
    puts $report "clock_$root [llength [lmap name $sequence {
        expr {[dict get $elements $name root] eq $root ? 1 : [continue]}
    }]]"
}
close $report
puts [exec cat $layout_dir/scan_stitch.rpt]
if {$longest - $shortest > $chain_tolerance} {
    error "chain lengths differ by [expr {$longest - $shortest}] flops"
}

write_db $layout_dir/5_scan_stitch.odb
write_def $layout_dir/5_scan_stitch.def
write_verilog $layout_dir/5_scan_stitch.v

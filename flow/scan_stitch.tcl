source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/4_place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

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
# each, after them.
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
# Each branch is swept in vertical strips, up one strip and down the next, and the sweep turns
# round from branch to branch. Falling-edge registers end the sequence, where they can take
# their data half a cycle late.
proc sweep {names elements reverse} {
    global scan_strip_width
    set keyed {}
    foreach name $names {
        set x [dict get $elements $name x]
        set y [dict get $elements $name y]
        set strip [expr {int(floor($x / $scan_strip_width))}]
        if {$reverse} {
            set strip [expr {-$strip}]
        }
        set height [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $height $name]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
        lindex $entry 2
    }]
}
set groups {}
dict for {name element} $elements {
    dict lappend groups [dict get $element branch] $name
}
set sequence {}
set reverse 0
for {set index 0} {$index < [llength $clock_branches]} {incr index} {
    if {[dict exists $groups $index]} {
        lappend sequence {*}[sweep [dict get $groups $index] $elements $reverse]
    }
    set reverse [expr {!$reverse}]
}
foreach root [lsort [dict keys $groups]] {
    if {[string is integer $root]} {
        continue
    }
    set rising {}
    set falling {}
    foreach name [dict get $groups $root] {
        if {[dict get $elements $name rising]} {
            lappend rising $name
        } else {
            lappend falling $name
        }
    }
    lappend sequence {*}[sweep $rising $elements 0] {*}[sweep $falling $elements 0]
}
set falling_core [llength [lmap name $sequence {
    expr {[dict get $elements $name root] eq $main_clock && ![dict get $elements $name rising] ? 1 : [continue]}
}]]
if {$falling_core} {
    error "$falling_core falling-edge core_clk registers have no place in the chain order"
}

# CHAINS
# Equal shares of the sequence, within one flop. No chain ends on a synchronizer's first
# stage: such a last flop trades places with the nearest one before it that is not.
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set members [lrange $sequence $start [expr {$start + $length - 1}]]
    set last [expr {$length - 1}]
    if {[dict get $elements [lindex $members $last] first]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {![dict get $elements [lindex $members $index] first]} {
                set swapped [lindex $members $index]
                lset members $index [lindex $members $last]
                lset members $last $swapped
                break
            }
        }
    }
    lappend chains $members
    incr start $length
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

proc find_port {name} {
    global block
    foreach bterm [$block getBTerms] {
        if {[plain_name [$bterm getName]] eq $name} {
            return $bterm
        }
    }
    error "no port $name"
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
                set latch_net [odb::dbNet_create $block $latch_name]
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

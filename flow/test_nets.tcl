# TEST CONTROL NETS
# scan_mode is held by case analysis in every mode and scan_en in every mode but shift. The wire
# estimate leaves a net that is constant in every mode without wires, so the repairs cannot be
# trusted with these trees, which are built here to limits of their own. The case analysis of the
# first mode is lifted while they are built and measured, and put back from its constraints.

namespace eval test_nets {
    variable count 0
    variable functions
}

# Buffers and inverters are known by their Liberty function. The scan_en inverter may have
# been resized to a clock inverter by then.
proc test_nets::function {inst} {
    variable functions
    set name [[$inst getMaster] getName]
    if {![info exists functions($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set functions($name) [expr {$cell eq "" ? "other" : [get_property $cell is_buffer] ? "buffer" :
            [get_property $cell is_inverter] ? "inverter" : "other"}]
    }
    return $functions($name)
}

proc test_nets::is_repeater {inst} {
    return [expr {![$inst isDoNotTouch] && [function $inst] ne "other"}]
}

proc test_nets::is_inverter {inst} {
    return [expr {[function $inst] eq "inverter"}]
}

proc test_nets::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc test_nets::driven {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc test_nets::loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc test_nets::location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan muxes are kept from the repairs, so their mark is lifted while a pin moves.
proc test_nets::move {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $kept
}

# Each tree is walked from its port through buffers and inverters. A tree entry is a net with its
# polarity from the port, 1 where an odd number of inverters lies between them.
proc test_nets::trees {} {
    global test_ports
    set block [ord::get_db_block]
    set trees {}
    foreach port $test_ports {
        set root [[$block findBTerm $port] getNet]
        set nets {}
        set pending [list [list $root 0]]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lappend nets $entry
            lassign $entry net polarity
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    set output [driven $inst]
                    if {$output ne "NULL"} {
                        lappend pending [list $output [expr {$polarity ^ [is_inverter $inst]}]]
                    }
                }
            }
        }
        dict set trees $port $nets
    }
    return $trees
}

# CASE ANALYSIS
proc test_nets::lift {} {
    global modes test_ports
    set_mode [lindex $modes 0]
    foreach port $test_ports {
        unset_case_analysis [get_ports $port]
    }
}

proc test_nets::restore {} {
    global modes mode_sdc test_ports
    set mode [lindex $modes 0]
    set file [open $mode_sdc($mode)]
    set text [read $file]
    close $file
    set_mode $mode
    set pattern {set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]}
    foreach {line value port} [regexp -all -inline $pattern $text] {
        if {$port in $test_ports} {
            set_case_analysis $value [get_ports $port]
        }
    }
}

# MEASURE
# Slew is the worst over the net's pins and over the scenes, which is the slow corner's. Fanout
# counts input pins.
proc test_nets::measure {} {
    set figures {}
    dict for {port nets} [trees] {
        foreach entry $nets {
            lassign $entry net polarity
            set name [$net getName]
            set worst 0.0
            foreach pin [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} $name]]] {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
            set driver [driver $net]
            set master [expr {$driver eq "" ? "port" : [[[$driver getInst] getMaster] getName]}]
            dict set figures $name [dict create port $port net $net polarity $polarity driver $master \
                fanout [llength [loads $net]] slew $worst]
        }
    }
    return $figures
}

proc test_nets::broken {figures} {
    global test_max_fanout test_max_slew
    set names {}
    dict for {name figure} $figures {
        if {[dict get $figure fanout] > $test_max_fanout || [dict get $figure slew] > $test_max_slew} {
            lappend names $name
        }
    }
    return $names
}

proc test_nets::report {stage label figures} {
    global layout_dir test_max_fanout test_max_slew
    set file [open $layout_dir/test_nets_$stage.rpt a]
    set summary {}
    dict for {name figure} $figures {
        set port [dict get $figure port]
        set leaves 0
        foreach iterm [loads [dict get $figure net]] {
            if {![is_repeater [$iterm getInst]]} {
                incr leaves
            }
        }
        dict with figure {
            puts $file [format "%s net %s port %s driver %s fanout %d sinks %d slew_ps %.1f" \
                $label $name $port $driver $fanout $leaves $slew]
        }
        dict update summary $port entry {
            if {![info exists entry]} {
                set entry {nets 0 sinks 0 fanout 0 slew 0.0}
            }
            dict incr entry nets
            dict incr entry sinks $leaves
            dict set entry fanout [expr {max([dict get $entry fanout], [dict get $figure fanout])}]
            dict set entry slew [expr {max([dict get $entry slew], [dict get $figure slew])}]
        }
    }
    dict for {port entry} $summary {
        set line [format "%s %s nets %d sinks %d largest_fanout %d worst_slew_ps %.1f (limits %d, %.0f ps)" \
            $label $port [dict get $entry nets] [dict get $entry sinks] [dict get $entry fanout] \
            [dict get $entry slew] $test_max_fanout $test_max_slew]
        puts $file $line
        puts "test nets: $line"
    }
    close $file
}

# CLUSTERS
# Items are {x y object}. A set is cut across its longer side into two parts sized in whole
# fanouts until each part has at most the fanout and, with a span given, fits within it.
proc test_nets::cluster {items fanout span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $fanout && ($span <= 0 || $width + $height <= $span))} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set cut [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
        [cluster [lrange $sorted $cut end] $fanout $span]]
}

proc test_nets::centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# A new repeater is placed at a point inside the core and legalized later with the other cells.
proc test_nets::add_repeater {master_name x y input_net} {
    variable count
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $master_name]
    while {[$block findInst test_buffer_$count] ne "NULL" || [$block findNet test_net_$count] ne "NULL"} {
        incr count
    }
    set inst [odb::dbInst_create $block $master test_buffer_$count]
    set output [odb::dbNet_create $block test_net_$count]
    incr count
    if {$input_net ne "NULL"} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm Y] connect $output
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# Loads of a net move onto one new buffer per cluster. For a fanout the buffer goes to the
# cluster's centre, and for a slew halfway between the driver and that centre, since a long
# wire is slow whatever drives it.
proc test_nets::split {net fanout span {halfway 0}} {
    global test_buffers
    set items [lmap iterm [loads $net] {list {*}[location $iterm] $iterm}]
    set driver [driver $net]
    set source [location [expr {$driver eq "" ? [lindex [$net getBTerms] 0] : $driver}]]
    set added 0
    foreach group [cluster $items $fanout $span] {
        lassign [centre $group] x y
        if {$halfway} {
            set x [expr {([lindex $source 0] + $x) / 2}]
            set y [expr {([lindex $source 1] + $y) / 2}]
        }
        set output [add_repeater [lindex $test_buffers 0] $x $y $net]
        foreach item $group {
            move [lindex $item 2] $output
        }
        incr added
    }
    return $added
}

# Stronger cell of the same kind, from the ladders in the settings, or "" at the top.
proc test_nets::stronger {master_name} {
    global test_buffers test_inverters
    set ladder [expr {[string match INV* $master_name] ? $test_inverters : $test_buffers}]
    if {[string match HB* $master_name]} {
        return ""
    }
    set index [lsearch -exact $ladder $master_name]
    if {$index < 0} {
        regexp {x([0-9]+)} $master_name -> size
        foreach candidate $ladder {
            regexp {x([0-9]+)} $candidate -> candidate_size
            if {$candidate_size > $size} {
                return $candidate
            }
        }
        return ""
    }
    return [lindex $ladder [expr {$index + 1}]]
}

# REBUILD
# Every repeater of a tree is taken out, and each sink goes back onto a tree of buffers built
# level by level from clusters of nearby sinks. Above the leaves a buffer drives fewer loads,
# because those lie far apart and their wire sets the slew. The scan_en inverter of the scan
# muxes is kept, or a new one is added, for the sinks of inverted polarity. The root buffer sits
# at the port, which the constraints drive with a weak cell.
proc test_nets::rebuild {} {
    global test_max_fanout test_trunk_fanout test_cluster_span test_buffers test_inverters scan_en_inverter
    set block [ord::get_db_block]
    set span_limit [expr {round($test_cluster_span * [$block getDefUnits])}]
    set rebuilt 0
    dict for {port nets} [trees] {
        set root [lindex $nets 0 0]
        set sinks {0 {} 1 {}}
        set kept_inverter ""
        foreach entry $nets {
            lassign $entry net polarity
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[$inst getName] eq "scan_en_inverter" && $polarity == 0} {
                    set kept_inverter $inst
                    move $iterm NULL
                } elseif {![is_repeater $inst]} {
                    dict lappend sinks $polarity $iterm
                }
            }
        }
        foreach entry [lrange $nets 1 end] {
            set net [lindex $entry 0]
            set driver [driver $net]
            if {$kept_inverter ne "" && $driver ne "" && [$driver getInst] eq $kept_inverter} {
                continue
            }
            if {$driver ne ""} {
                odb::dbInst_destroy [$driver getInst]
            }
        }
        foreach polarity {0 1} {
            foreach iterm [dict get $sinks $polarity] {
                move $iterm NULL
            }
        }
        foreach entry [lrange $nets 1 end] {
            set net [lindex $entry 0]
            if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }

        lassign [location [lindex [$root getBTerms] 0]] port_x port_y
        set top [add_repeater [lindex $test_buffers end] $port_x $port_y $root]
        foreach polarity {0 1} {
            set items [lmap iterm [dict get $sinks $polarity] {list {*}[location $iterm] $iterm}]
            if {![llength $items]} {
                continue
            }
            if {$polarity == 0} {
                set driver_net $top
            } elseif {$kept_inverter ne ""} {
                set driver_net [driven $kept_inverter]
                move [$kept_inverter findITerm A] $top
                $kept_inverter swapMaster [[ord::get_db] findMaster $scan_en_inverter]
            } else {
                lassign [centre $items] x y
                set driver_net [add_repeater [lindex $test_inverters 0] $x $y $top]
            }
            set span $span_limit
            set fanout $test_max_fanout
            while {[llength $items] > $fanout || $span > 0} {
                set groups [cluster $items $fanout $span]
                if {[llength $groups] == 1 && [llength $items] <= $fanout} {
                    break
                }
                set next {}
                foreach group $groups {
                    lassign [centre $group] x y
                    set output [add_repeater [lindex $test_buffers 0] $x $y NULL]
                    foreach item $group {
                        move [lindex $item 2] $output
                    }
                    lappend next [list $x $y [[[driver $output] getInst] findITerm A]]
                }
                set items $next
                set span 0
                set fanout $test_trunk_fanout
            }
            if {[llength $items] > 1} {
                lassign [centre $items] x y
                set trunk [add_repeater [lindex $test_buffers end] $x $y NULL]
                foreach item $items {
                    move [lindex $item 2] $trunk
                }
                set items [list [list $x $y [[[driver $trunk] getInst] findITerm A]]]
            }
            foreach item $items {
                move [lindex $item 2] $driver_net
            }
            if {$polarity == 1 && $kept_inverter ne ""} {
                lassign [centre $items] x y
                $kept_inverter setLocation $x $y
            }
        }
        incr rebuilt
    }
    return $rebuilt
}

# REPAIR
# A net over the fanout is cut into clusters of nearby loads. A net over the slew gets a stronger
# driver where one exists. Otherwise a port gets the strongest buffer beside it, and the loads of
# another driver are cut in two by location, each half behind a buffer halfway along its wire.
proc test_nets::repair {figures names} {
    global test_max_fanout test_cluster_span test_buffers
    set block [ord::get_db_block]
    set span [expr {round($test_cluster_span * [$block getDefUnits])}]
    set edits 0
    foreach name $names {
        set figure [dict get $figures $name]
        set net [dict get $figure net]
        set fanout [dict get $figure fanout]
        if {$fanout > $test_max_fanout} {
            incr edits [split $net $test_max_fanout $span]
            continue
        }
        set driver [driver $net]
        if {$driver eq ""} {
            set loads [loads $net]
            lassign [location [lindex [$net getBTerms] 0]] x y
            set output [add_repeater [lindex $test_buffers end] $x $y $net]
            foreach iterm $loads {
                move $iterm $output
            }
            incr edits
            continue
        }
        set master [stronger [[[$driver getInst] getMaster] getName]]
        if {$master ne ""} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster $master]
            incr edits
        } else {
            incr edits [split $net [expr {max(1, ($fanout + 1) / 2)}] 0 1]
        }
    }
    return $edits
}

# STAGE
# build_test_nets STAGE ?-rebuild? ?-legalize? ?-estimate OPTION?
#   -rebuild   take the trees out and build them anew (before routing)
#   -legalize  legalize the whole placement after each edit
#   -estimate  estimate_parasitics option for the first measurement, which otherwise takes the
#              annotated parasitics. A new net has no route yet, so the placement estimate
#              serves after an edit.
# The stage fails when a net still breaks a limit.
proc test_nets::options {arguments} {
    set estimate ""
    if {[set index [lsearch -exact $arguments -estimate]] >= 0} {
        set estimate [lindex $arguments [expr {$index + 1}]]
    }
    return $estimate
}

proc build_test_nets {stage args} {
    global layout_dir test_repair_rounds
    set estimate [test_nets::options $args]
    set legalize [expr {"-legalize" in $args}]
    file delete $layout_dir/test_nets_$stage.rpt

    test_nets::lift
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    set figures [test_nets::measure]
    test_nets::report $stage before $figures
    set edits 0
    if {"-rebuild" in $args} {
        test_nets::rebuild
        if {$legalize} {
            detailed_placement
        }
        set edits 1
    }
    for {set round 1} {$round <= $test_repair_rounds} {incr round} {
        if {$edits} {
            estimate_parasitics -placement
            set figures [test_nets::measure]
        }
        set names [test_nets::broken $figures]
        puts "test nets, round $round: [llength $names] nets over a limit"
        if {![llength $names]} {
            break
        }
        set edits [test_nets::repair $figures $names]
        if {$legalize} {
            detailed_placement
        }
    }
    if {[llength $names]} {
        estimate_parasitics -placement
        set figures [test_nets::measure]
    }
    test_nets::report $stage after $figures
    test_nets::restore
    set names [test_nets::broken $figures]
    if {[llength $names]} {
        error "test nets over a limit after $stage: [join [lrange $names 0 9]]"
    }
}

# check_test_nets STAGE ?-estimate OPTION? reports and fails only, after the stage's last edit.
proc check_test_nets {stage args} {
    set estimate [test_nets::options $args]
    test_nets::lift
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    set figures [test_nets::measure]
    test_nets::report $stage checked $figures
    test_nets::restore
    set names [test_nets::broken $figures]
    if {[llength $names]} {
        error "test nets over a limit after $stage: [join [lrange $names 0 9]]"
    }
}

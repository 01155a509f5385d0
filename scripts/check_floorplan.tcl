source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set placed_def $layout_dir/6_place_detail.def
if {[info exists ::env(PLACED_DEF)]} {
    set placed_def $::env(PLACED_DEF)
}
set scanned_def $layout_dir/3_scan_replace.def
if {[info exists ::env(SCANNED_DEF)]} {
    set scanned_def $::env(SCANNED_DEF)
}

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc load_def {path} {
    global tech_lef cell_lefs macro_lef
    set db [odb::dbDatabase_create]
    foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
        odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
    return [[$db getChip] getBlock]
}

proc area {box dbu} {
    return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# UTILIZATION
# The synthesized cells after scan replacement, with the macros, over the core.
set block [load_def $scanned_def]
set dbu [$block getDefUnits]
set filled 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
        set filled [expr {$filled + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set core [$block getCoreArea]
set utilization [expr {$filled / [area $core $dbu]}]
check utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
    [format "%.2f%% of the core after scan replacement, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# OUTLINE
set block [load_def $placed_def]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
check outline [expr {abs($aspect - $core_aspect) <= 0.01}] [format "core %.2f x %.2f um, %.3f tall to 1 wide" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_orientation [lmap inst $macros {
    expr {[$inst getOrient] in {R0 MX} ? [continue] : "[$inst getName] [$inst getOrient]"}
}]
check macro_orientation [expr {[llength $macros] == 9 && ![llength $bad_orientation]}] \
    "[llength $macros] macros, pin edges west; wrong: $bad_orientation"

set column_of {}
foreach inst $macros {
    if {[regexp {u_(data[0-7]|mask)} [$inst getName] -> tag]} {
        dict set column_of $tag [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
}
set order_faults {}
if {[dict size $column_of] != 9} {
    lappend order_faults "found [dict size $column_of] of u_data0..7 and u_mask"
} else {
    set west [tcl::mathfunc::min {*}[lmap {tag position} $column_of {lindex $position 0}]]
    if {[lindex [dict get $column_of mask] 0] != $west} {
        lappend order_faults "mask macro not in the west column"
    }
    for {set lane 0} {$lane < 7} {incr lane} {
        set next [expr {$lane + 1}]
        if {[lindex [dict get $column_of data$next] 1] < [lindex [dict get $column_of data$lane] 1]} {
            lappend order_faults "u_data$next south of u_data$lane"
        }
    }
}
check macro_order [expr {![llength $order_faults]}] [expr {[llength $order_faults] ? [join $order_faults ", "] : "byte order south to north, mask in the west column"}]

# KEEP-OUTS
# Every macro has a channel blockage on its west side, and no cell stands in a blockage or a halo.
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set channel [expr {round($pin_channel * $dbu)}]
set missing_channels {}
foreach inst $macros {
    set box [$inst getBBox]
    set found 0
    foreach blockage $blockages {
        if {[$blockage xMax] == [$box xMin] && [$blockage getDX] >= $channel &&
            [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
            set found 1
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] && [$other_box xMax] > [$box xMin] - $channel &&
            [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            set found 0
        }
    }
    if {!$found} {
        lappend missing_channels [$inst getName]
    }
}
check pin_channels [expr {![llength $missing_channels]}] "[llength $blockages] blockages; macros without one: $missing_channels"

set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage $blockages {
        if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] &&
            [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
            lappend intruders [$inst getName]
        }
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
check keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells in channels or halos [lrange $intruders 0 4]"

# PINS
set pin_faults {}
set lane_faults {}
foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        in_*    {set side west; set layers $side_pin_layers}
        eg_*    -
        rs_*    {set side east; set layers $side_pin_layers}
        default {set side south; set layers [list $south_pin_layer]}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set on_edge [switch $side {
                west  {expr {[$box xMin] == [$die xMin]}}
                east  {expr {[$box xMax] == [$die xMax]}}
                south {expr {[$box yMin] == [$die yMin]}}
            }]
            if {!$on_edge || $layer ni $layers} {
                lappend pin_faults "$name $layer"
            }
            # Byte lane k of the data buses enters beside data macro k.
            if {[regexp {^(in_data|eg_dat_data)\[([0-9]+)\]$} $name -> bus bit]} {
                set lane [expr {$bit / 64}]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set macro_y [lindex [dict get $column_of data$lane] 1]
                set reach [expr {round(($macro_gap_max + 28.0) * $dbu)}]
                if {abs($centre - $macro_y - 14 * $dbu) > $reach} {
                    lappend lane_faults $name
                }
            }
        }
    }
}
check pins [expr {![llength $pin_faults]}] "[llength [$block getBTerms]] ports; off their edge or layer: [lrange $pin_faults 0 4]"
check pin_lanes [expr {![llength $lane_faults]}] "data pins away from their lane's macro: [lrange $lane_faults 0 4]"

# ROUTING LAYERS
# Signals on M1 to M7. The band holds a third of the M7 tracks over the outline and no metal
# of ours.
set tech [[$block getDb] getTech]
set top_signal [$tech findLayer [lindex [split $signal_layers -] 1]]
check routing_layers [expr {[$top_signal getName] eq "M7"}] "signal layers $signal_layers"

set band ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        set band $box
    }
}
if {$band eq ""} {
    check m7_band 0 "no M7 obstruction"
} else {
    set m7 [$tech findLayer M7]
    set half_width [expr {[$m7 getWidth] / 2}]
    set grid [$block findTrackGrid $m7]
    set outline_tracks [expr {$grid eq "NULL" ? 0 : [llength [$grid getGridX]]}]
    set band_tracks 0
    if {$outline_tracks} {
        foreach x [$grid getGridX] {
            if {$x - $half_width >= [$band xMin] && $x + $half_width <= [$band xMax]} {
                incr band_tracks
            }
        }
    }
    set over_macros [lmap inst $macros {
        set box [$inst getBBox]
        expr {[$box xMax] > [$band xMin] && [$box xMin] < [$band xMax] ? [$inst getName] : [continue]}
    }]
    set metal {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] <= [$band xMin] || [$sbox xMin] >= [$band xMax]} {
                    continue
                }
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$sbox getTechLayer] getName]]
                }
                if {"M7" in $layers} {
                    lappend metal [$net getName]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7" && [$box xMax] > [$band xMin] && [$box xMin] < [$band xMax]} {
                    lappend metal [$bterm getName]
                }
            }
        }
    }
    check m7_band [expr {$outline_tracks > 0 && $band_tracks >= $m7_band_share * $outline_tracks &&
        [$band yMin] <= [$core yMin] && [$band yMax] >= [$core yMax] && ![llength $over_macros] && ![llength $metal]}] \
        [format "%d of the %d M7 tracks over the outline (%.1f%%) at x %.3f to %.3f um, over macros: %s, our M7 metal: %d shapes" \
            $band_tracks $outline_tracks [expr {$outline_tracks ? 100.0 * $band_tracks / $outline_tracks : 0}] \
            [expr {double([$band xMin]) / $dbu}] [expr {double([$band xMax]) / $dbu}] \
            $over_macros [llength $metal]]
}

# The placed design has no signal wires yet, so the layers of its signal pins and the router's
# settings are what can hold signals off M8 and M9.
set clock_top [lindex [split $clock_layers -] 1]
set upper_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend upper_pins [plain_name [$bterm getName]]
            }
        }
    }
}
check power_only_above_m7 [expr {$clock_top eq "M7" && ![llength $upper_pins]}] \
    "clock layers $clock_layers, signal pins above M7: [lrange $upper_pins 0 4]"

# SCAN CHAINS
# Each chain is traced from its scan input port to its scan output port, through buffers,
# scan muxes and lockup latches. The timing repair may put a clock inverter (CKINVDC) on a
# chain that shares a net with functional logic, so those are buffers here too.
proc scan_load {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain_name [$bterm getName]]]} {
                return [list port [plain_name [$bterm getName]]]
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
                return [list flop $inst]
            }
            if {$pin eq "B1" && [string match scan_mux_* [$inst getName]]} {
                set flop [scan_load_flop [[$inst findITerm Y] getNet]]
                return [list flop $flop]
            }
            if {$pin eq "D" && [string match lockup_* [$inst getName]]} {
                return [list latch $inst]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

proc scan_load_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [scan_load_flop [[$inst getFirstOutput] getNet]]
        }
    }
    error "scan mux output [$net getName] reaches no flop"
}

set lengths {}
set chain_faults {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "no scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set found [scan_load $net]
        if {![llength $found]} {
            break
        }
        lassign $found kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "latch"} {
            incr lockups
            set net [[$object findITerm Q] getNet]
        } else {
            incr length
            set last [plain_name [$object getName]]
            set net [[$object findITerm QN] getNet]
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$end' after $length flops"
    }
    if {[string match $sync_first_stage_pattern $last]} {
        lappend chain_faults "chain $chain ends on $last"
    }
    lappend lengths $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check scan_chains [expr {[llength $lengths] == $chain_count && $spread <= $chain_tolerance && ![llength $chain_faults]}] \
    "lengths $lengths, spread $spread, $lockups lockup latches [lrange $chain_faults 0 3]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}

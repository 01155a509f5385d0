source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# AREA AFTER SCAN REPLACEMENT
# Plain flops are counted as their scan twins, and each flop with an asynchronous reset or set
# as itself plus the scan mux put in front of it.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set async_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix
    if {[dict exists $scan_flop_map $base]} {
        set area [master_area [dict get $scan_flop_map $base]_$suffix]
    } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        set area [expr {$area + [master_area $scan_mux_master]}]
        incr async_flops
    }
    set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area + [master_area $scan_en_inverter]}]
set filled_area [expr {$cell_area + $macro_area}]

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# M7 BAND
# One track more than a third of the outline's tracks, so that the band holds a third of them on
# any alignment of the die's track grid.
set m7 [[$db getTech] findLayer M7]
set m7_pitch [expr {double([$m7 getPitch]) / $dbu}]
set outline_tracks [llength [[$block findTrackGrid $m7] getGridX]]
set band_tracks [expr {int(ceil($outline_tracks * $m7_band_share)) + 1}]
set band_urx [expr {$core_urx - $m7_band_east_margin}]
set band_llx [expr {$band_urx - $band_tracks * $m7_pitch}]
odb::dbObstruction_create $block $m7 [expr {round($band_llx * $dbu)}] 0 \
    [expr {round($band_urx * $dbu)}] [expr {round($die_height * $dbu)}]

# MACROS
# Columns stand west of the band, the east one clear of it and each west of the next by its
# pin channel. Macros face west (R0) and are spread evenly over the core height.
set macro [$db findMaster $macro_master]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set slot_count [llength [lindex $macro_columns 0]]
set macro_gap [expr {min($macro_gap_max,
    ($core_height - 2 * $macro_halo - $slot_count * $macro_height) / ($slot_count - 1))}]
if {$macro_gap < 0} {
    error "core height $core_height um cannot hold $slot_count macros in a column"
}
set column_height [expr {$slot_count * $macro_height + ($slot_count - 1) * $macro_gap}]
set column_lly [expr {$core_lly + ($core_height - $column_height) / 2.0}]
set column_count [llength $macro_columns]
set east_column_llx [expr {$band_llx - $column_clearance - $macro_width}]

set placed_macros {}
set column_x [expr {floor($east_column_llx / $macro_grid_x) * $macro_grid_x}]
for {set column [expr {$column_count - 1}]} {$column > 0} {incr column -1} {
    lappend column_x [expr {floor(([lindex $column_x end] - $pin_channel - $macro_width) / $macro_grid_x) * $macro_grid_x}]
}
set column_x [lreverse $column_x]
for {set column 0} {$column < $column_count} {incr column} {
    set x [lindex $column_x $column]
    for {set slot 0} {$slot < $slot_count} {incr slot} {
        set tag [lindex $macro_columns $column $slot]
        if {$tag eq ""} {
            continue
        }
        set matches {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${tag}(\[./\]|$)" [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "expected one macro for $tag, found [llength $matches]"
        }
        set inst [lindex $matches 0]
        set y [expr {round(($column_lly + $slot * ($macro_height + $macro_gap)) / $macro_grid_y) * $macro_grid_y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        lappend placed_macros $inst
        set macro_slot($tag) [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]

        # Pin channel beside the pin edge, over the macro's height and half of each gap.
        create_blockage -region [list [expr {$x - $pin_channel}] [expr {max($core_lly, $y - $macro_gap / 2.0)}] \
            $x [expr {min($core_ury, $y + $macro_height + $macro_gap / 2.0)}]]
    }
}
if {[llength $placed_macros] != $macro_count} {
    error "placed [llength $placed_macros] of $macro_count macros"
}

# TAPS
# Rows are cut a pin channel's width beside each macro, so that no tap or endcap stands in a
# channel's blockage.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $pin_channel -halo_width_y $macro_halo

# PINS
# Pins alternate between the edge's layers and are spread evenly over their band.
proc place_edge_pins {ports side low high layers} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / $count}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set index 0
    foreach port $ports {
        set position [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            west  {set location [list 0 $position]}
            east  {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
            south {set location [list $position 0]}
        }
        place_pin -pin_name $::port_name($port) -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Bit-blasted netlists escape the brackets of port names.
set west_ports {}
set east_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    set port_name($name) [$bterm getName]
    switch -glob $name {
        in_*    {lappend west_ports $name}
        eg_*    -
        rs_*    {lappend east_ports $name}
        default {lappend south_ports $name}
    }
}

# Byte lane k of the data and its byte enables enter beside data macro k, byte by byte. Lanes
# that share a height split the band in lane order. The other ports take the mask macro's band.
foreach side {west east} lane_ports [list $west_lane_ports $east_lane_ports] {
    set data_port [lindex $lane_ports 0]
    set mask_port [lindex $lane_ports 1]
    set side_ports [set ${side}_ports]
    set lane_pins {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set pins {}
        for {set byte 0} {$byte < 8} {incr byte} {
            set mask_bit [expr {8 * $lane + $byte}]
            lappend pins "$mask_port\[$mask_bit\]"
            for {set bit 0} {$bit < 8} {incr bit} {
                lappend pins "$data_port\[[expr {64 * $lane + 8 * $byte + $bit}]\]"
            }
        }
        lappend lane_pins $pins
        foreach pin $pins {
            set in_lane($pin) 1
        }
    }
    set other_pins {}
    foreach name [lsort -dictionary $side_ports] {
        if {![info exists in_lane($name)]} {
            lappend other_pins $name
        }
    }
    array unset in_lane

    set bands {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set box $macro_slot(u_data$lane)
        dict lappend bands [lindex $box 1] $lane
    }
    foreach low [lsort -real [dict keys $bands]] {
        set lanes [dict get $bands $low]
        set band_low [expr {max($core_lly, $low - $macro_gap / 2.0)}]
        set band_high [expr {min($core_ury, $low + $macro_height + $macro_gap / 2.0)}]
        set share [expr {($band_high - $band_low) / [llength $lanes]}]
        set index 0
        foreach lane [lsort -integer $lanes] {
            set pins [lindex $lane_pins $lane]
            place_edge_pins $pins $side [expr {$band_low + $index * $share}] \
                [expr {$band_low + ($index + 1) * $share}] $side_pin_layers
            incr index
        }
    }
    set box $macro_slot(u_mask)
    place_edge_pins $other_pins $side [expr {[lindex $box 1] - $macro_gap / 2.0}] \
        [expr {[lindex $box 3] + $macro_gap / 2.0}] $side_pin_layers
}

# South edge: scan chains 0 to 7 on the west half and 8 to 15 on the east, with the clock,
# resets, TAP and scan controls between them under the clock root.
set chain_pins_west {}
set chain_pins_east {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < $chain_count / 2} {
        lappend chain_pins_west {*}$pair
    } else {
        lappend chain_pins_east {*}$pair
    }
}
set centre_pins {scan_mode tdi tms tck trst_n core_clk rst_n tdo scan_en}
foreach name [concat $chain_pins_west $chain_pins_east $centre_pins] {
    if {[lsearch -exact $south_ports $name] < 0} {
        error "south port $name is missing from the netlist"
    }
}
if {[llength $south_ports] != [llength [concat $chain_pins_west $chain_pins_east $centre_pins]]} {
    error "unexpected south ports: [lsort $south_ports]"
}
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
place_edge_pins $chain_pins_west south [expr {$core_llx + 2.0}] [expr {$centre_x - 6.0}] $south_pin_layer
place_edge_pins $centre_pins south [expr {$centre_x - 5.0}] [expr {$centre_x + 5.0}] $south_pin_layer
place_edge_pins $chain_pins_east south [expr {$centre_x + 6.0}] [expr {$core_urx - 2.0}] $south_pin_layer

# REPORT
set report [open $layout_dir/floorplan.rpt w]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "async_flops %d" $async_flops]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_target_pct %.2f" [expr {100.0 * $filled_area / ($core_width * $core_height)}]]
puts $report [format "m7_band_um %.3f %.3f" $band_llx $band_urx]
puts $report "m7_band_tracks $band_tracks of $outline_tracks"
puts $report [format "macro_gap_um %.3f" $macro_gap]
foreach tag [lsort [array names macro_slot]] {
    puts $report [format "macro %s %.3f %.3f %.3f %.3f" $tag {*}$macro_slot($tag)]
}
close $report
puts [exec cat $layout_dir/floorplan.rpt]

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def

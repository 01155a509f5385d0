source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 PITCH FROM THE CROSSING BUDGET
# A strap blocks the M6 tracks under it and a wire's width either side. The signals that cross
# a column may take at most their share of the M6 tracks left free, which bounds the straps.
# The pitch stays at the kit's unless that bound asks for a sparser one.
set m6 [$tech findLayer M6]
set m6_track_pitch [expr {double([$m6 getPitch]) / $dbu}]
set m6_wire [expr {double([$m6 getWidth]) / $dbu}]
set m6_strap_width [dict get $m6_strap width]
set m6_strap_spacing [dict get $m6_strap spacing]
set pair_tracks [expr {2 * int(ceil(($m6_strap_width + 2 * $m6_wire) / $m6_track_pitch))}]
set core_box [$block getCoreArea]
set core_height [expr {double([$core_box dy]) / $dbu}]
set column_tracks [expr {int($core_height / $m6_track_pitch)}]
set power_tracks_allowed [expr {$column_tracks - $column_crossing_wires / $column_crossing_share}]
if {$power_tracks_allowed <= 0} {
    error "M6 over a macro column cannot carry $column_crossing_wires wires"
}
set m6_pitch_budget [expr {$core_height * $pair_tracks / $power_tracks_allowed}]
set m6_pitch [expr {max($m6_pitch_budget, [dict get $m6_strap pitch])}]
set m6_pitch [expr {ceil($m6_pitch / $row_height) * $row_height}]
set power_tracks [expr {int($core_height / $m6_pitch) * $pair_tracks}]
set crossing_share [expr {double($column_crossing_wires) / ($column_tracks - $power_tracks)}]
puts [format "M6 over a column: %d tracks, straps %.2f um apart take %d, crossing takes %.0f%% of the rest" \
    $column_tracks $m6_pitch $power_tracks [expr {100 * $crossing_share}]]

# CORE GRID
# Pins on M9, where the bumps land. The M7 straps stop at the band's obstruction, so the band's
# M6 straps are fed sideways from outside it. Stacked vias from M6 to M8 lose most of their cuts
# to pdngen's own spacing checks, hence the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_pitch -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
    -pitch [dict get $m7_strap pitch] -offset [dict get $m7_strap offset]
# The strip under the band has M6 straps alone. A VDD and a VSS strap on M7, in the 1 um between
# the band and the core's east edge, feed them from that side too.
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_east_strap width] \
    -spacing [dict get $m7_east_strap spacing] -pitch [dict get $m7_east_strap pitch] \
    -offset [dict get $m7_east_strap offset] -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
    -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]
add_pdn_stripe -grid core -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
    -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros' M4 supply stripes meet the core's M5 straps that run over them.
define_pdn_grid -name macros -macro -cells [list $macro_master] -halo [list $macro_halo] \
    -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M7 BAND
set band {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        set band [list [$box xMin] [$box xMax]]
    }
}
if {$band eq ""} {
    error "the floorplan has no M7 band"
}
set band_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox xMax] <= [lindex $band 0] || [$sbox xMin] >= [lindex $band 1]} {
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
                incr band_shapes
            }
        }
    }
}
if {$band_shapes} {
    error "$band_shapes supply shapes on M7 in the band"
}

# BUMPS
# VDD and VSS bumps alternate on a 50 um pitch, centred on the die. A bump's pad joins every M9
# strap of its net under it over the whole overlap, so the sources tile each overlap with
# squares of the strap's width. These points are the sources of the IR analysis.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int($die_width / $bump_pitch) + 1}]
set rows [expr {int($die_height / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set m9_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend m9_straps [list $net_name [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox xMax]) / $dbu}] \
                    [expr {double([$sbox yMin]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
            }
        }
    }
}
set bumps [open $layout_dir/bumps.tsv w]
puts $bumps "net\tbump_x\tbump_y\tlayer\tsource_x\tsource_y"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        foreach strap [lsort -unique $m9_straps] {
            lassign $strap strap_net strap_left strap_right strap_low strap_high
            if {$strap_net ne $net_name || $strap_left < $x - $bump_pad / 2.0 || $strap_right > $x + $bump_pad / 2.0} {
                continue
            }
            set strap_x [expr {($strap_left + $strap_right) / 2.0}]
            set strap_width [expr {$strap_right - $strap_left}]
            set low [expr {max($y - $bump_pad / 2.0, $strap_low)}]
            set high [expr {min($y + $bump_pad / 2.0, $strap_high)}]
            set count [expr {max(1, int(($high - $low) / $strap_width))}]
            set step [expr {($high - $low - $strap_width) / max(1, $count - 1)}]
            for {set index 0} {$index < $count} {incr index} {
                set source_y [expr {$low + $strap_width / 2.0 + $index * $step}]
                puts $bumps [format "%s\t%.3f\t%.3f\tM9\t%.3f\t%.3f" $net_name $x $y $strap_x $source_y]
            }
        }
    }
}
close $bumps

# CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $layout_dir/pdn_$net_name.rpt
}

write_db $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def

source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set views_dir $layout_dir/views
file mkdir $views_dir

# ABSTRACT
# The die's router may use M7 over the block only in the band kept for the fabric spine. The
# band's own obstruction kept our router out of it and would close it in the abstract too, so it
# is replaced by obstructions on either side. Every other layer up to the supply pins, and every
# implant, is closed over the whole block.
if {$view eq "abstract"} {
    read_db $layout_dir/11_finish.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]

    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            set band_west [$box xMin]
            set band_east [$box xMax]
            odb::dbObstruction_destroy $obstruction
        }
    }

    set supply_level 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }

    foreach layer [$tech getLayers] {
        set type [$layer getType]
        if {$type eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
            continue
        }
        if {$type eq "ROUTING" && [$layer getName] eq "M7"} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $band_west [$die yMax]
            odb::dbObstruction_create $block $layer $band_east [$die yMin] [$die xMax] [$die yMax]
        } elseif {$type in {ROUTING IMPLANT}} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }

    write_abstract_lef $views_dir/$design.lef
    exit
}

# HAND-OFF CONSTRAINTS
# A mode's constraints are read once the tree is built and written back from the timer, so the
# port delays carry their values and the register that they count from, and nothing is sourced.
# Both corners are loaded, each in a scene of its own, so that one register is chosen that lies
# near the mean clock arrival at both.
if {[string match sdc_* $view]} {
    set mode [string range $view 4 end]
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
    read_db $layout_dir/11_finish.odb
    foreach corner $corners {
        read_spef -name $corner $views_dir/${design}_$corner.spef
    }
    set_mode $mode
    define_scene ss -mode $mode -liberty $slow_libs -spef ss
    define_scene ff -mode $mode -liberty $fast_libs -spef ff
    set ::clock_tree_built 1
    read_sdc -mode $mode $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode -no_timestamp $views_dir/${design}_$mode.sdc
    exit
}

# LIBRARIES OF THE CORNER
# One corner a session: with both loaded, the fast model would take the slow clock-to-output.
# The functional model of a corner is named after the corner alone, the shift model after both.
set corner [lindex [split $view _] end]
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
    read_liberty $lib
}
read_db $layout_dir/11_finish.odb

# PARASITICS
# The kit's rules hold one model, which serves both corners. The technology LEF gives M8 and M9
# no resistance, so they take the values of the rules rather than a guess from their width. The
# shift model reads the parasitics that the functional session of its corner wrote.
if {$view eq $corner} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/${design}_$corner.spef
}
read_spef $views_dir/${design}_$corner.spef

# CONSTRAINTS
# The mode's constraints come from a copy without the input driving cell. Some model writers
# count that cell's delay into every arc, and the die puts its own driver in front.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib

# DELAYS FOR SIMULATION
# Arcs that the timer leaves out, from the register resets and through the held scan controls,
# are computed too, so that a simulation of any mode runs on annotated paths.
if {$view eq $corner} {
    write_sdf -no_timestamp -compute_unused_arcs $views_dir/${design}_$corner.sdf
}

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] check_constraints.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/3_scan_replace.odb
foreach mode $modes {
    read_constraints $mode $mode_sdc($mode)
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
}
set_mode [lindex $modes 0]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Legalized at once, so that the chains are stitched by the cells' final rows and the stage
# already keeps out of the channels and halos.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
detailed_placement

# An overlap, a cell off its row or in a macro's halo stops the flow here.
check_placement -report_file_name $layout_dir/place_global_placement.rpt

# A gap in the constraints of any mode stops the flow here too. The chains are stitched in the
# next stage, so scan inputs without a driver are let through.
check_constraints $modes unstitched

estimate_parasitics -placement
foreach mode $modes {
    set scene [sta::find_scene ${mode}_ss]
    puts [format "%s_ss worst slack %.1f ps, total negative slack %.1f ps" $mode \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
}

write_db $layout_dir/4_place_global.odb
write_def $layout_dir/4_place_global.def

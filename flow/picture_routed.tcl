source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $layout_dir/wcb.def

# The viewer runs the drawing in a window of its own and closes it after.
proc draw_routed {} {
    global layout_dir

    # ROUTED LAYOUT
    # Macros, cells and the signal layers M2 to M7; supply nets are hidden so that the M7
    # band shows as the strip without vertical M7 wires.
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.12 $layout_dir/routed.png
}
gui::show draw_routed false

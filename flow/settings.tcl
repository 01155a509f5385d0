# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design wcb
set layout_dir $project_dir/build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir [file normalize $::env(LAYOUT_DIR)]
}
set netlist $project_dir/build/synth/wcb.v
if {[info exists ::env(SYNTH_NETLIST)]} {
    set netlist [file normalize $::env(SYNTH_NETLIST)]
}

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lef $platform_dir/lef/fakeregfile_64x64.lef
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend slow_libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib
set rc_script $platform_dir/setRC.tcl

# MODES
# Each mode is timed in a scene of its own at the slow corner, and reported in this order.
set modes {func bist shift capture}
foreach mode $modes {
    set mode_sdc($mode) $project_dir/constraints/wcb_$mode.sdc
}

# FLOORPLAN
# The outline is fixed at RTL freeze. It was sized for the target utilization of the frozen
# netlist's cells, after scan replacement, and macros, at the target aspect, in whole sites and rows.
set core_utilization 0.52         ;# cells after scan replacement plus macros, over the core
set core_aspect 1.4               ;# height over width
set core_width 114.264            ;# um, 2116 sites
set core_height 159.840           ;# um, 592 rows
set core_margin 2.16              ;# die edge to core, eight rows
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_master fakeregfile_64x64
set macro_halo 2.0                ;# rows cut around each macro
set macro_gap_max 4.0             ;# between stacked macros, all of it halo
set macro_grid_x 0.432            ;# sites, M3 and M5 tracks together
set macro_grid_y 0.048            ;# M4 tracks, so the macro pins sit on them
set pin_channel 4.0               ;# free of cells west of each column's pin edge
set column_clearance 1.5          ;# between the east column and the M7 band

# Macro columns, south to north. The west column is nearest the entry array and holds the
# mask macro in its middle slot. Byte lanes 2j and 2j+1 sit side by side, so both columns
# step through the data in byte order and each pair enters the west edge at one height.
set macro_columns {
    {u_data0 u_data2 u_mask u_data4 u_data6}
    {u_data1 u_data3 {}     u_data5 u_data7}
}

# M7 band for the die's fabric spine: a third of the M7 tracks over the block's outline, at the
# east side over the egress, where north-south demand is lowest. It holds no metal of ours, power
# vias included.
set m7_band_share [expr {1.0 / 3.0}]
set m7_band_east_margin 1.0

# Taps follow the kit's conventions.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set side_pin_layers {M4 M6}       ;# west and east edges
set south_pin_layer M5
set west_lane_ports {in_data in_be}
set east_lane_ports {eg_dat_data eg_req_mask}

# POWER GRID
set rail_width 0.018
# The macros draw most of the current, so M5 and M7 run densely enough to reach each macro with
# several straps. M8 and M9 carry no signals and take their widest straps at the closest spacing.
set m5_strap {width 0.216 spacing 0.072 pitch 2.16 offset 0.300}
set m6_strap {width 0.416 spacing 0.096 pitch 5.4 offset 0.513}  ;# pitch at its densest
set m7_strap {width 0.544 spacing 0.48 pitch 5.4 offset 1.0}
set m7_east_strap {width 0.288 spacing 0.192 pitch 2.0 offset 113.488}  ;# VDD at x 115.648 um, VSS at 116.128 um
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set bump_pitch 50.0
set bump_pad 16.0
# Each east-west wire over a macro column has only M6. The crossing of the west column as
# first drawn is about 950 wires, and may take at most half of the M6 tracks there.
set column_crossing_wires 950
set column_crossing_share 0.5
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# SCAN
set chain_count 16
set chain_tolerance 10
set scan_flop_map {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3
}
set scan_mux_master AO22x1_ASAP7_75t_R
set scan_en_inverter INVx2_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage_pattern {*stage1_q*}
set chain_last_pattern {u_tap.tdo*}   ;# drives tdo, so its chain's scan output shares the tdo register
set scan_crossing_penalty 20.0     ;# um charged for a step between clock branches
set scan_neighbours 8
set scan_leaf_penalty 10.0         ;# um charged for a step between clock leaves, once the tree is built,
set scan_leaf_common_levels 3      ;# whose clock paths part more than this many nets above either leaf

# CLOCK TREE
# Top branches of the core_clk tree, as fractions of the core. A chain that passes from one
# branch to another takes a lockup latch.
set clock_branches {
    {0.0 0.0 0.5 0.5}
    {0.0 0.5 0.5 1.0}
    {0.5 0.5 1.0 1.0}
    {0.5 0.0 1.0 0.5}
}

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
    SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set place_density 0.62
set place_seed 1
set max_fanout 32
set signal_layers M2-M7
set clock_layers M4-M7

# TEST CONTROL
# The scan_en and scan_mode trees are built after placement and checked after every later
# stage by flow/test_nets.tcl. Their slew target keeps a quarter of the kit's 320 ps limit at SS
# for the extracted wires and for cells that later stages move.
set test_ports {scan_en scan_mode}
set test_max_slew 240             ;# ps at SS
set test_max_fanout 32
set test_trunk_fanout 8           ;# buffers below one buffer above the leaves
set test_cluster_span 40.0        ;# um, half-perimeter of the sinks of one leaf buffer
set test_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set test_inverters {INVx2_ASAP7_75t_R INVx4_ASAP7_75t_R INVx6_ASAP7_75t_R INVx8_ASAP7_75t_R}
set test_repair_rounds 6

# CORNERS
# Hold is repaired at the fast corner beside setup at the slow one. The macro has one typical
# view, which serves both corners. The kit has two releases of one fast file, and the earlier
# one matches the slow set.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib*]] 0]
    }
}
lappend fast_libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib
set corners {ss ff}

# CLOCK TREE SYNTHESIS
set port_buffer BUFx2_ASAP7_75t_R
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_branch_buffer BUFx12f_ASAP7_75t_R
set clock_macro_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_wire_layer M5
set clock_sink_cluster 24
set clock_sink_diameter 30
# A clock gate's registers are cut into groups of at most clock_sink_cluster within this
# half-perimeter, and a copy of the gate serves each group (flow/cts.tcl).
set clock_gate_span 90.0          ;# um
set macro_clock_pins {wclk rclk}
set tck_delay_cell BUFx4_ASAP7_75t_R
# Delay cells ahead of a clock unit, about 17 to 75 ps at SS on a light load and up to 145 ps in
# place; the quantile of the units' mean arrivals that they bring the units to; the gap under
# which a gate stays on its leaf; and the passes of the balance.
set clock_balance_cells {BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_SL
    BUFx2_ASAP7_75t_R HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L
    HB4xp67_ASAP7_75t_R}
set clock_balance_quantile 0.97
set clock_balance_tolerance 5.0   ;# ps
set clock_balance_passes 2
# Sizes that the tree's buffers and clock gates may take in the trim (the delay cells keep to
# their own list), the clock-pin slew at SS that no trim step may exceed unless a cell's loads
# were above it already, and the passes of the trim toward its target.
set clock_trim_cells {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx4_ASAP7_75t_R
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_trim_gates {ICGx2p67DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL
    ICGx8DC_ASAP7_75t_SL ICGx2p67DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
    ICGx8DC_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_R ICGx4DC_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R
    ICGx8DC_ASAP7_75t_R}
set clock_trim_max_slew 50.0      ;# ps
set clock_trim_passes 2
set tck_latency_gap 25.0          ;# ps, core_clk's latest arrival over tck's
set setup_margin 10               ;# ps, for the wires still to come
set hold_margin 10                ;# ps
# Repairs judge slew and load on estimated or freshly extracted wires. Sign-off's own extraction
# read 0.333 ns against the 0.32 ns limit on pins that the repair had passed, hence the margins.
set slew_margin 10                ;# percent
set capacitance_margin 10         ;# percent
# The macros' inputs need 50 ps of hold at every corner. The kit's delay cells, barred from
# placement with the other weak cells, are freed for the hold repairs after it.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Port buffers of inputs that miss hold at FF, with the delay that each adds to the plain port
# buffer there on a light load (ps, from the kit's Liberty tables), and the setup slack at SS
# that an input keeps after the change.
set input_delay_cells_by_delay {
    {HB2xp67_ASAP7_75t_R 5}
    {HB3xp67_ASAP7_75t_R 13}
    {HB4xp67_ASAP7_75t_R 21}
}
set input_delay_setup_reserve 100 ;# ps

# ROUTING
set routing_layers M2-M7
# Global route capacity held back by layer. M6 is the only east-west layer over the macro
# columns and carries the planned crossing, so less of it is held back.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.25}
set route_seed 1
set diode_master ""               ;# the kit has no diode cell and no antenna rules

# FINISH
# Each threshold voltage has its own implant, so each gets fillers of its own flavour.
set filler_masters {}
foreach vt {R L SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# HOOKS
# A command may need an option that one layout tool has beyond OpenROAD's. The scripts ask a
# hook procedure for it; these give none, and the file named by PNR_HOOKS replaces them.
proc hook_hold_repair_options {stage} {
    return {}
}
# Runs a layout script in a session of its own, with the output and errors in a log; an error in
# the script stops the caller.
proc hook_child_session {script log} {
    exec [info nameofexecutable] -exit $script >& $log
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source [file join $project_dir $::env(PNR_HOOKS)]
}

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow check_constraints.tcl]

set views_dir $layout_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir [file normalize $::env(VIEWS_DIR)]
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

# Both arguments map a pin name to its direction.
proc compare_pins {name pins ports} {
    set missing {}
    set extra {}
    set turned {}
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            lappend missing $port
        } elseif {[dict get $pins $port] ne $direction} {
            lappend turned "$port [dict get $pins $port]"
        }
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $ports $pin]} {
            lappend extra $pin
        }
    }
    check $name [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
        "[dict size $pins] pins; missing: [lrange $missing 0 4], not ports: [lrange $extra 0 4],\
        other direction: [lrange $turned 0 4]"
}

# Spans of x, in database units, where the boxes leave some height of the outline open.
proc open_spans {boxes width height} {
    set edges [list 0 $width]
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set spans {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        if {$x0 < 0 || $x1 > $width} {
            continue
        }
        set covered {}
        foreach box $boxes {
            lassign $box left bottom right top
            if {$left <= $x0 && $right >= $x1} {
                lappend covered [list $bottom $top]
            }
        }
        set reach 0
        foreach interval [lsort -integer -index 0 $covered] {
            lassign $interval bottom top
            if {$bottom > $reach} {
                break
            }
            set reach [expr {max($reach, $top)}]
        }
        if {$reach >= $height} {
            continue
        }
        if {[llength $spans] && [lindex $spans end 1] == $x0} {
            lset spans end 1 $x1
        } else {
            lappend spans [list $x0 $x1]
        }
    }
    return $spans
}

# NETLIST
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $views_dir/$design.v
link_design $design
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set block [ord::get_db_block]
check netlist [expr {[dict size $ports] > 0}] "[dict size $ports] ports, [llength [$block getInsts]] instances"

# ABSTRACT
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
odb::read_lef $lef_db $views_dir/$design.lef
set master NULL
foreach library [$lef_db getLibs] {
    if {[set found [$library findMaster $design]] ne "NULL"} {
        set master $found
    }
}
if {$master eq "NULL"} {
    check lef_read 0 "no macro $design in $views_dir/$design.lef"
} else {
    set lef_dbu [[$lef_db getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    check lef_read [expr {[$master getType] eq "BLOCK"}] [format "class %s, %.3f by %.3f um" [$master getType] \
        [expr {double($width) / $lef_dbu}] [expr {double($height) / $lef_dbu}]]

    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    compare_pins lef_pins $pins $ports
    check lef_supplies [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins: $supplies"

    # The die's router may cross the block on M7 in one band alone, which must hold a third of
    # the M7 tracks over the outline whatever the alignment of the die's track grid.
    set m7_pitch [[[$lef_db getTech] findLayer M7] getPitch]
    set outline_tracks [expr {$width / $m7_pitch}]
    set obstructions {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        dict lappend obstructions $layer \
            [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
    set open {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set spans [open_spans $boxes $width $height]
        if {[llength $spans]} {
            dict set open $layer [lmap span $spans {
                lassign $span west east
                format "%.3f-%.3f" [expr {double($west) / $lef_dbu}] [expr {double($east) / $lef_dbu}]
            }]
        }
    }
    set band_tracks 0
    if {[dict exists $open M7] && [llength [dict get $open M7]] == 1} {
        lassign [lindex [open_spans [dict get $obstructions M7] $width $height] 0] west east
        set band_tracks [expr {($east - $west) / $m7_pitch}]
    }
    check lef_m7_band [expr {[dict keys $open] eq {M7} && $band_tracks >= $m7_band_share * $outline_tracks}] \
        "open in x: [expr {[dict size $open] ? $open : {nothing}}], $band_tracks of the $outline_tracks M7 tracks over the outline"
}

# TIMING MODELS
# The functional model of each corner is named after the corner, the scan shift model after
# both. Every output must have an arc from a clock.
set models {}
foreach corner $corners {
    lappend models ${design}_$corner ${design}_shift_$corner
}
foreach library $models {
    set name [string range $library [string length ${design}_] end]
    if {[catch {read_liberty $views_dir/$library.lib} message]} {
        check lib_read_$name 0 "$library.lib does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        check lib_read_$name 0 "no cell $design in $library"
        continue
    }
    set buses {}
    set ports_iterator [$cell liberty_port_iterator]
    while {[$ports_iterator has_next]} {
        set port [$ports_iterator next]
        if {[$port is_bus]} {
            lappend buses [get_name $port]
        }
    }
    $ports_iterator finish
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {[get_name $pin] ni $buses} {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
    }

    # Clocks of the checks and arcs, by pin and role.
    set arc_sets [lindex [get_timing_edges -of_objects $cell] 0]
    set arcs {}
    foreach arc_set $arc_sets {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from in {NULL {}} || $to in {NULL {}}} {
            continue
        }
        dict lappend arcs [list [get_name $to] [$arc_set role]] [get_name $from]
    }
    set unclocked {}
    dict for {pin direction} $pins {
        if {$direction eq "output" && ![dict exists $arcs [list $pin "Reg Clk to Q"]]} {
            lappend unclocked $pin
        }
    }
    check lib_read_$name [expr {![llength $unclocked]}] \
        "[llength $arc_sets] arc sets, outputs without a clock arc: [lrange $unclocked 0 4]"
    compare_pins lib_pins_$name $pins $ports

    # A shift model must time the scan and TAP ports against their clocks: scan inputs and the
    # scan controls on core_clk, tdo on tck, and each scan output on the clock of the last flop
    # of its chain. A control that the shift constraints hold by case analysis has no arc.
    if {[string match shift_* $name]} {
        set held {}
        set shift_sdc $views_dir/${design}_shift.sdc
        if {[file exists $shift_sdc]} {
            set channel [open $shift_sdc]
            set text [read $channel]
            close $channel
            set held [regexp -all -inline -line {^set_case_analysis [01] \[get_ports \{?(scan_\w+)\}?\]} $text]
            set held [lmap {line port} $held {set port}]
        }
        set wanted {}
        foreach pin [dict keys $pins] {
            if {[regexp {^scan_in\[} $pin] || ($pin in {scan_en scan_mode} && $pin ni $held)} {
                lappend wanted $pin setup core_clk $pin hold core_clk
            } elseif {[regexp {^scan_out\[} $pin]} {
                lappend wanted $pin "Reg Clk to Q" {core_clk tck}
            } elseif {$pin eq "tdo"} {
                lappend wanted $pin "Reg Clk to Q" tck
            }
        }
        set missing {}
        set on_tck {}
        foreach {pin role clocks} $wanted {
            set found [expr {[dict exists $arcs [list $pin $role]] ? [dict get $arcs [list $pin $role]] : {}}]
            set matched {}
            foreach clock $clocks {
                if {$clock in $found} {
                    lappend matched $clock
                }
            }
            if {![llength $matched]} {
                lappend missing "$pin $role"
            } elseif {[regexp {^scan_} $pin] && "tck" in $matched} {
                lappend on_tck $pin
            }
        }
        set scan_pins [llength [lsearch -all -regexp [dict keys $pins] {^scan_}]]
        check lib_scan_$name [expr {[llength $wanted] && ![llength $missing]}] \
            "[expr {[llength $wanted] / 3}] arcs wanted on $scan_pins scan pins and tdo, held in shift:\
            [expr {[llength $held] ? $held : {none}}], scan pins on tck: [expr {[llength $on_tck] ? $on_tck : {none}}],\
            missing: [lrange $missing 0 4]"
    }
}

# PARASITICS
# Each file is read under its own name, so that one cannot stand in for the other. A driver
# whose net has no load has no wire, so no parasitics either.
foreach corner $corners {
    set spef $views_dir/${design}_$corner.spef
    if {[catch {read_spef -name $corner $spef} message]} {
        check spef_$corner 0 $message
        continue
    }
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        check spef_$corner 0 "no annotation report"
        continue
    }
    set wired {}
    set unloaded 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
            ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr unloaded
        } else {
            lappend wired $name
        }
    }
    check spef_$corner [expr {$unannotated == $unloaded && ![llength $wired]}] \
        "$unannotated unannotated drivers, $unloaded of them without a load, others: [lrange $wired 0 4]"
}

# CONSTRAINTS OF THE MODES
# Each mode's written constraints must stand alone, with nothing sourced and every port delay
# counted from a register of the tree. They are then read on the netlist and checked as the flow
# checks its own.
set ::constraint_report check
set read_modes {}
foreach mode $modes {
    set file $views_dir/${design}_$mode.sdc
    if {![file exists $file]} {
        check sdc_file/$mode 0 "no file $file"
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set sources [regexp -all -line {^\s*source\s} $text]
    set delays [regexp -all -line {^set_(?:input|output)_delay\s} $text]
    set referenced [regexp -all -line {^set_(?:input|output)_delay\s.*\s-reference_pin\s} $text]
    check sdc_file/$mode [expr {!$sources && $delays && $referenced == $delays}] \
        "$delays port delays, $referenced of them with a reference pin, $sources source commands"
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    read_constraints $mode $file
    lappend read_modes $mode
}
if {[llength $read_modes]} {
    check_constraints $read_modes
}

# CHAIN ORDER
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name [$inst getName]] 1
}
set chains 0
set elements 0
set chain_faults {}
set order [open $views_dir/chains.txt]
while {[gets $order line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
        incr chains
        foreach port [lrange $fields 2 3] {
            if {![dict exists $ports $port]} {
                lappend chain_faults "no port $port"
            }
        }
    } elseif {[llength $fields]} {
        incr elements
        if {![dict exists $instances [lindex $fields 0]]} {
            lappend chain_faults "no instance [lindex $fields 0]"
        }
    }
}
close $order
check chains [expr {$chains == $chain_count && ![llength $chain_faults]}] \
    "$chains chains, $elements elements, faults: [lrange $chain_faults 0 4]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}

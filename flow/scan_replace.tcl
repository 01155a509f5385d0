source [file join [file dirname [info script]] settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

# SCAN FLOPS
# The kit's scan flops have the plain flops' pins plus SE and SI, so each flop is made anew
# under its own name on its own nets. SI stays open until the chains are stitched.
set flops {}
set async_flops {}
set other_sequentials {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
        continue
    }
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix
    if {[dict exists $scan_flop_map $base]} {
        lappend flops [list $inst [dict get $scan_flop_map $base]_$suffix]
    } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
        lappend async_flops $inst
    } elseif {![string match ICG* $base]} {
        lappend other_sequentials "[$inst getName] ($base)"
    }
}

foreach entry $flops {
    lassign $entry inst scan_name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# SCAN MUXES
# No ASAP7 scan flop has an asynchronous reset or set, and the kit has no mux cell. These flops
# keep their cell and get an AND-OR mux on D instead: D & !scan_en | SI & scan_en. Its B1 pin
# is the flop's scan input. The mux is kept from the repairs, so that the chains can be found.
if {[llength $async_flops]} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_en_inverter] scan_en_inverter]
    set scan_enable_low [odb::dbNet_create $block scan_en_n]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_enable_low
}
set index 0
foreach inst $async_flops {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_master] scan_mux_$index]
    set mux_net [odb::dbNet_create $block scan_mux_${index}_y]
    $data disconnect
    $data connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $scan_enable_low
    [$mux findITerm B2] connect $scan_enable
    $mux setDoNotTouch 1
    incr index
}

global_connect
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "$unpowered supply pins are unconnected after scan replacement"
}

# REPORT
set report [open $layout_dir/scan_replace.rpt w]
puts $report "scan_flops [llength $flops]"
puts $report "muxed_async_flops [llength $async_flops]"
puts $report "non_scan_sequentials [llength $other_sequentials]"
foreach name $other_sequentials {
    puts $report "non_scan $name"
}
close $report
puts [exec cat $layout_dir/scan_replace.rpt]

write_db $layout_dir/3_scan_replace.odb
write_def $layout_dir/3_scan_replace.def

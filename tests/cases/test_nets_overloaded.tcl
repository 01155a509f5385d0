# Hangs forty scan-enable pins from across the core on one small buffer, which the test-net
# check must refuse. make test_nets_self_test runs it on the placed database.
source [file join [file dirname [info script]] ../../flow/settings.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/6_place_detail.odb
foreach mode $modes {
    read_sdc -mode $mode $mode_sdc($mode)
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
}
set_mode [lindex $modes 0]
source $rc_script
source $flow_dir/test_nets.tcl

# OVERLOADED NET
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {expr {[$inst findITerm SE] ne "NULL" ? $inst : [continue]}}]
set step [expr {[llength $flops] / 40}]
set first [[lindex $flops 0] findITerm SE]
set overloaded [test_nets::add_repeater BUFx2_ASAP7_75t_R {*}[test_nets::location $first] [$first getNet]]
for {set index 0} {$index < 40} {incr index} {
    test_nets::move [[lindex $flops [expr {$index * $step}]] findITerm SE] $overloaded
}

if {![catch {check_test_nets overloaded -estimate -placement} message]} {
    puts "FAIL the check passed an overloaded net"
    exit 1
}
puts "PASS the check refused it: $message"

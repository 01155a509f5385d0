# ARGUMENTS
set out [lindex $argv 0]
set_thread_count [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Slow corner only. Every cell group in three thresholds, then the macro, whose view is in ns and pF.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# CELLS
# The layout's own bar on the weakest cells, flops without a scan twin (DFFHQx4, DFFLQx4), and
# the scan flops and lockup latches that scan insertion adds later. Flops stay RVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that equivalence pairs them and the
# scan and layout scripts can find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top wcb $rtl_files
link_design wcb

# Clock gates stay as instantiated, even where an enable is always on.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/wcb_func.sdc

# SYNTHESIS
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/wcb.v

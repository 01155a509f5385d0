# CLOCKS
set core_period 1111
set tck_period 20000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# BIST runs the macros at speed from the TAP, with scan off as in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] wcb_common.sdc]

# CROSSINGS
# tck and core_clk are asynchronous here, and each path between them ends on the first stage of a
# wcb_sync synchronizer. Its setup is bounded by one core_clk period with no clock latency, and
# its hold check has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
